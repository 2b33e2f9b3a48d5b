Clocking
========

The collector has two clocks. ``clk`` clocks the core, at 1.25 ns in the
800 MHz grade and 1.111 ns in the 900 MHz grade, and ``pclk`` (10 ns) clocks
the APB registers. Both grades share one clock tree. Both enter at the middle of the south edge,
``pclk`` 1 um west of ``clk``. Every unit's registers hang on a
``clock_gate`` at the root of the unit's subtree, and synthesis adds a gate
for each bank of registers that shares an enable below it. The clock tree is
built by ``flow/4_cts.tcl`` on the placed design, and every figure on this
page is from that stage unless another one is named.

Clock gates
-----------

Every gate is an ASAP7 ICG cell whose test enable is ``scan_en``, so a scan
shift clocks every register. Run 27 had 3,089 of them, counted in its
``7_eco.def``. The table below is run 27's, and the gates of run 48 were
not counted.

.. list-table:: Clock gates of run 27
   :header-rows: 1

   * - Gate
     - Clock
     - Count
     - Loads
   * - Unit gate (``clock_gate``)
     - ``clk``
     - 18
     - bank gates, SRAM clock pins and a few registers of its unit
   * - Unit and bank gates of the APB side
     - ``pclk``
     - 11
     - registers
   * - Bank gate from synthesis
     - ``clk``
     - 3,060
     - 4 to 15 registers each

The tree builder keeps each unit gate whole (an option of the router, see
``tools/``) and balances the branches behind the gates against each other,
so a unit gate is reached well before the last register of ``clk`` (300.7 ps
in run 48, by the tree builder's log). Reports that count gate clock pins as
sinks show that time as skew.

Tree
----

The tree is built from RVT buffers of drive 4, 8 and 12, with a BUFx12 at the
root. Clock nets are routed on M4 to M7, and the skew limit is 30 ps, given
with the router's own options in ``tools/``. From the tree stage on, every
wire, the clock's included, is estimated from the kit's extraction rules. On
run 15 the platform's layer values had put ``clk``'s tree 15 ps (placement)
to 36 ps (global routes) later at FF than extraction does, and ``pclk``'s by
less, so hold repair on them mended misses that the extracted layout never
has (``runs/hold_buffers.rst``).

The table below gives run 48 of the run table, the layout of release 2.3
for both speed grades, from the tree builder's summary in
``build/flow/logs/4_cts.log``. The tree was built at the 900 MHz grade's
period, and the same tree serves both grades. The builder reports 30.6 ps
of skew for ``clk`` and passes it against the limit of 30 ps, because it
keeps part of its margin back for routing. Sign-off judges the skew of the
routed tree. The insertion delay of that
layout with extracted wires, at every corner, is in the integration notes.

.. list-table:: Trees at the slow corner, on estimates from the extraction rules
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Levels
     - Latency (ps)
     - Skew (ps)
     - Largest slew at a register (ps)
     - Wire (um)
   * - ``clk``
     - 20,730
     - 811
     - path depth 8 to 10
     - 458.7 to 489.2
     - 30.6
     - 50.5
     - 43,062
   * - ``pclk``
     - 593
     - 78, and 6 at the root
     - path depth 5 to 6
     - 301.9 to 310.6, then 485.2 mean
     - 8.8
     - 31.5
     - 1,362

Once the tree is built, ``flow/clock_root.tcl`` moves each clock port's
single buffer, ``clk``'s root buffer and the first buffer of ``pclk``'s
delay chain, into the row next to its pin. The tree builder had put
``clk``'s root 97 um inside the block (run 21), and that wire made the
block's timing models differ from its flat timing by up to 5.5 ps
(``runs/block_views.rst``). Run 48's log::

   clock root: clkbuf_0_clk (BUFx12_ASAP7_75t_R) on clk moved from (87.80, 70.20) to (104.36, 1.62), 1.58 um from the pin
   clock root: pclk_delay_5 (BUFx4_ASAP7_75t_R) on pclk moved from (107.19, 3.24) to (103.60, 1.62), 1.58 um from the pin

With the root at the die's edge the tree starts farther from the registers.
``clk``'s latency at SS was 426 to 454 ps in run 21, with the root inside
the block, and 464 to 490 ps in run 24, the first run with the root at the
edge. Run 48 has 458.7 to 489.2 ps.

Bus clock delay
---------------

In scan shift the tester drives ``clk`` and ``pclk`` from one edge, and
``pclk``'s small tree reaches its registers well before ``clk``'s. Every
path from a ``pclk`` register to a ``clk`` register (the handshakes' payload)
then misses hold by that gap, and in run 15 these took 1,609 hold buffers.
``flow/clock_balance.tcl`` puts a chain of ``BUFx4`` between the ``pclk`` pin
and the root of its tree until the mean arrival at the registers at SS
lies 30 ps past ``clk``'s. In run 48 that took 6 buffers, and the tree
stage estimates the mean arrival of ``pclk`` at 485.2 ps against a target of
481.2 ps (``clk``'s mean of 451.2 ps and the 30 ps). The paths with the
least logic run from ``pclk`` to ``clk``, so the chain errs late. In
functional use the two clocks are unrelated and the delay costs nothing, and
the APB port budgets follow ``pclk``'s mean arrival as they did before.

SRAM clock pins
---------------

Each SRAM's clock pin stays on its unit's gated clock while the tree is
built, so the tree builder takes the macro as a sink of that unit's subtree
and balances it with the registers around it. Its clock pin is 25 fF, the
load of about 40 register clock pins, so it gets a leaf buffer of its own.

Taking the SRAM pins off before the tree and hanging them on a leaf of the
finished tree was tried first. With so heavy a pin at the end of a leaf, or
behind a buffer of its own, the SRAMs were clocked 60 to 190 ps after their
registers, every SRAM input then needed six to eight hold buffers, and these
ate the setup slack of the SRAM address paths. The run record
``runs/cts_sram_clocks.rst`` gives the figures. Moving each SRAM's clock pin
from its leaf to the net above, to clock it one buffer earlier, clocked it
later instead, because those nets are trunks that end far from the SRAMs
(``runs/hold_buffers.rst``).

Early branches
--------------

From release 2.0 on, two kinds of registers and macros hang on clones of
their unit gate, each with the unit's own enable, so the function is
unchanged: each engine's port and beat registers on ``u_data_gate``, and
each reorder queue's two macros on ``u_ram_gate``. Once the tree is built,
``flow/clock_early.tcl`` moves each clone onto a net of ``clk``'s top tree,
either directly where one passes within 30 um or through a buffer of its
own at that net's sink nearest the gate, so that the trunk keeps its load
and the tree builder's balance holds for every other branch. The buffers of
a clone's own subtree become BUFx12, for a sharp edge at its registers.

.. list-table:: Targets of the early branches
   :header-rows: 1

   * - Gate
     - Loads
     - Target
     - Bound
   * - ``u_ingress*.u_data_gate``
     - port registers (aimed) and beat registers
     - earliest at FF
     - every port register within 53 ps of ``clk``'s mean arrival at SS and FF
   * - ``u_queue*.u_ram_gate``
     - two macros
     - 25 ps ahead of the registers that drive their write data, at FF
     - none

Sign-off holds every register on a port path to within 5% of the period of
the mean arrival at every corner, 55.6 ps at 900 MHz, and the bound of 53
ps keeps 2.6 ps of that for the move from the tree's estimates to the
extracted layout. A branch that runs through a long wire gains about twice
as much at SS as at FF, because the wire's delay does not scale with the
corner, so the data gates take the choice that brings their port registers
earliest at FF within the bound. In run 48 they come 6 to 22 ps ahead of
the mean at FF, where the inputs need some 45 ps, so each data input also
gets an HB4 delay cell as its port buffer (``flow/3_place.tcl``).

The macros' write data comes from their engine's beat registers, whose
branch differs from engine to engine, so each queue's macros are aimed at
those registers rather than at the mean. The script finds the registers by
the fan-in of the macros' ``wd_in`` pins and tries the six choices nearest
90 ps ahead of the mean at SS. In run 46, with every queue's macros 60 ps
ahead at SS, queue 2's macros trailed engine 2's beat registers by 3 ps at
FF and 165 of its write-data pins missed hold before repair. In run 48 the
macros lead by 24 to 25 ps at FF, except queue 2's by 15 ps, and lie 45 to
83 ps ahead of the mean at SS. The macros' view has one delay for every
corner, so their read data loses hold at SS first as they move earlier. On
run 47's tree, queue 2's read data, the earliest at 99 ps, kept +21 ps of
hold at SS before repair. Moving every macro 120 ps early (a trial of
``runs/respin_hold.rst``) broke the read data registers' hold at SS.

What the branches move:

* The beat registers follow the port registers, so the path between them
  keeps its hold, and the macros that they write are earlier still.
* Setup from the port registers inward gains the branch's lead, and the
  inputs' own setup loses it. The clone gates' enables lose more, because
  a gate's own clock pin sits ahead of its loads by its subtree, some 200
  ps before the mean at SS, and the tree builder also moves the gate to the
  middle of its loads. Placement times ideal clocks and sees neither, so
  ``flow/early_gates_place.tcl`` moves each clone gate to its loads before
  placement's repair and gives its clock pin the setup uncertainty of that
  lead (240 ps for the data gates, 205 ps for the ram gates), for the
  repair only. Without it the tree stage's setup before repair missed the
  900 MHz grade's bar of -55.6 ps on a data gate's enable (-77.2 ps on run
  44). Run 48 has -12.0 ps there.
* Idle power changes only by the clone gates and their buffers, because
  each clone gates its registers exactly as the unit gate did.

A trunk of four BUFx16f repeaters from the pin to the first branch point
was also tried, and put the mean arrival 48 ps later at SS. The root stays
a single BUFx12 at the pin, as in release 1.2. ``flow/clock_balance.tcl``
delays ``pclk`` 30 ps past ``clk``'s mean at SS, because the handshakes'
payload missed hold in shift mode by up to 15 ps at FF with ``pclk`` at the
mean.

Timing after the tree
---------------------

The port budgets count from the mean clock arrival at the registers (see the
constraints page). After the tree is built, the stage sets
``::clock_tree_built`` and reads both SDC files again, and each input and
output delay then refers to the register whose clock arrives nearest the
mean.

Repair then runs in both modes (``func`` and ``shift``) at the slow (SS) and
fast (FF) corners together. The shift mode times ``clk`` and ``pclk`` as one
clock, so the crossings and the lockup latch get hold checks there that the
functional mode does not make. Hold is repaired to a margin of 7 ps at every
corner, on top of the 10 ps of uncertainty. That is the largest move of hold
slack between the tree stage and the extracted layout that one endpoint in a
hundred exceeds, measured per class of endpoint (SRAM inputs, 7.0 ps). Hold
repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
the general bar on ``*xp*`` cells keeps out of every other step. The ECO
stage first takes out the hold cells that the extracted layout does not
need, one at a time, and then repairs what is left to a margin of 5 ps.

The tree stage also orders each scan chain by the tree (see the floorplan
page), so that neighbours in a chain share a leaf. In run 15 the scan links
took 7,363 hold buffers. A link that still runs more than 40 um then gets a
``BUFx2`` of its own at its driver, where the link shares the driver's
functional net (200 links in run 48). In run 45 a 140 um link from the
alert register had put 40 fF on that register's output and cost the alert
port 80 ps before repair.

The SRAM inputs ask for 50 ps of hold. The scan inputs of the registers are
checked for hold in both modes, because the flop library states no condition
on ``SE`` for those checks. ``make hold-breakdown`` counts the hold cells of
the final layout by cause, whatever their names, and classes them by their
endpoints, and the run record ``runs/hold_buffers.rst`` gives the causes
class by class. ``make hold-trial`` gives the same count for the tree stage
of a trial in under a minute.

.. list-table:: Hold cells of run 48 by the stage that placed them, counted by cause by ``make hold-breakdown``, with the slack from the stage logs
   :header-rows: 1

   * - Stage
     - Hold cells in the final layout
     - Worst hold slack after the stage (ps)
   * - Placement
     - 600
     - not reported
   * - Clock tree
     - 325
     - 7.7 (estimate)
   * - Routing
     - 120
     - 5.2 (extracted)
   * - ECO
     - 418
     - 7.8 (extracted)

The breakdown counts the cells that remain in the final layout, so a cell
that the ECO stage took out counts in no row. On run 48 that stage took out
1,326 of 1,799 candidates and then inserted 1,234, by its log. Counted by
cause, run 48 has 1,463 hold cells (131.1 um2), within the target of 1,500.
Of them, 641 carry other names than the repair's, most of them the input
stage's port buffers (572 named ``input``), which is why the placement has
a row of its own, and 18 are the tree stage's scan link buffers. The final
layout also has 902 buffers and delay cells on the clock network, by the
same breakdown. Run 21 had 3,550 hold cells by name
(``runs/hold_buffers.rst``). Sign-off's hold slack on run 48 is +7.8
ps at FF in both grades.

Running it
----------

You build the tree with ``make cts``, which runs the placement first if its
inputs changed. The log ``build/flow/logs/4_cts.log`` has the tree builder's
summary for each clock (messages CTS-0901) and the worst slacks after the
tree and after repair. ``make flow-pictures`` draws the stage as
``build/flow/4_cts.png``.
