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
shift clocks every register. Run 27 has 3,089 of them, counted in its
``7_eco.def``.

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
so a unit gate is reached well before the last register of ``clk`` (328.6 ps
in run 27, by the tree builder's log). Reports that count gate clock pins as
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

The table below gives run 27 of the run table, the released layout of both
speed grades, from the tree builder's summary in ``build/flow/logs/4_cts.log``.
The tree was built at the 900 MHz grade's period, and the same tree serves
both grades. The builder reports 32.2 ps of skew for ``clk`` against the
limit of 30 ps and lets it pass, because it counts part of the limit as
kept back for legalizing and routing. The insertion delay of that layout
with extracted wires, at every corner, is in the integration notes.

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
     - 20,573
     - 852
     - path depth 8 to 10
     - 432.5 to 464.7
     - 32.2
     - 51.0
     - 44,149
   * - ``pclk``
     - 585
     - 56, and 6 at the root
     - path depth 5 to 6
     - 268.4 to 277.5, then 454.2 mean
     - 9.1
     - 38.0
     - 1,350

Once the tree is built, ``flow/clock_root.tcl`` moves each clock port's
single buffer, ``clk``'s root buffer and the first buffer of ``pclk``'s
delay chain, into the row next to its pin. The tree builder had put
``clk``'s root 97 um inside the block (run 21), and that wire made the
block's timing models differ from its flat timing by up to 5.5 ps
(``runs/block_views.rst``). Run 27's log::

   clock root: clkbuf_0_clk (BUFx12_ASAP7_75t_R) on clk moved from (100.55, 5.40) to (104.36, 1.62), 1.58 um from the pin
   clock root: pclk_delay_5 (BUFx4_ASAP7_75t_R) on pclk moved from (72.47, 64.53) to (103.60, 1.62), 1.58 um from the pin

With the root at the die's edge the tree starts farther from the registers.
``clk``'s latency at SS was 426 to 454 ps in run 21, with the root inside
the block, and 464 to 490 ps in run 24, the first run with the root at the
edge. Run 27 has 432.5 to 464.7 ps.

Bus clock delay
---------------

In scan shift the tester drives ``clk`` and ``pclk`` from one edge, and
``pclk``'s small tree reaches its registers well before ``clk``'s. Every
path from a ``pclk`` register to a ``clk`` register (the handshakes' payload)
then misses hold by that gap, and in run 15 these took 1,609 hold buffers.
``flow/clock_balance.tcl`` puts a chain of ``BUFx4`` between the ``pclk`` pin
and the root of its tree until the mean arrival at the registers at SS
reaches ``clk``'s. In run 27 that took 6 buffers, and ``pclk`` arrives at
454.2 ps against 427.2 ps for ``clk``, as the tree stage estimates them. The
paths with the least logic run from ``pclk`` to ``clk``, so the chain errs
late. In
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

.. list-table:: Targets of the early branches (offsets from ``clk``'s mean arrival at SS)
   :header-rows: 1

   * - Gate
     - Loads
     - Target
     - Bound
   * - ``u_ingress*.u_data_gate``
     - port registers (aimed) and beat registers
     - earliest at FF
     - every port register within 53 ps of the mean at SS and FF
   * - ``u_queue*.u_ram_gate``
     - two macros
     - -60 ps
     - none

Sign-off holds every register on a port path to within 5% of the period of
the mean arrival at every corner, 55.6 ps at 900 MHz, and the bound of 53
ps keeps 2.6 ps of that for the move from the tree's estimates to the
extracted layout. A branch that runs through a long wire gains about twice
as much at SS as at FF, because the wire's delay does not scale with the
corner, so the data gates take the choice that brings their port registers
earliest at FF within the bound. They come 20 to 26 ps ahead of the mean at
FF, where the inputs need some 45 ps, so each data input also gets an HB4
delay cell as its port buffer (``flow/3_place.tcl``). The macros' 60 ps
are the most that the queues' read data keeps its hold with, since the
macros' view has one delay for every corner. Moving them 120 ps early (a
trial of ``runs/respin_hold.rst``) cleared their write data and broke the
read data registers' hold at SS.

What the branches move:

* The beat registers follow the port registers, so the path between them
  keeps its hold, and the macros that they write are earlier still.
* Setup from the port registers inward gains the branch's lead, and the
  inputs' own setup loses it. The clone gates' enables lose it too, and
  placement, which times ideal clocks, does not see that: the tree stage's
  setup before repair misses -55.6 ps on some clock gate enables and a few
  SRAM write-data bits, and the stage's repair closes it.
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
stage repairs what is left to a margin of 5 ps.

The tree stage also orders each scan chain by the tree (see the floorplan
page), so that neighbours in a chain share a leaf. In run 15 the scan links
took 7,363 hold buffers.

The SRAM inputs ask for 50 ps of hold. The scan inputs of the registers are
checked for hold in both modes, because the flop library states no condition
on ``SE`` for those checks. ``make hold-breakdown`` counts the hold cells of
the final layout by cause, whatever their names, and classes them by their
endpoints, and the run record ``runs/hold_buffers.rst`` gives the causes
class by class. ``make hold-trial`` gives the same count for the tree stage
of a trial in under a minute.

.. list-table:: Hold cells by stage, run 27, counted by name in each stage's DEF, with the slack from the stage logs
   :header-rows: 1

   * - Stage
     - Hold cells inserted
     - Worst hold slack after the stage (ps)
   * - Clock tree
     - 1,814
     - 8.2 (estimate)
   * - Routing, on global routes
     - 1,058
     - 7.4 (extracted)
   * - ECO
     - 107
     - 7.4 (extracted)

In run 27 hold repair's own messages in the stage logs add up to 1,790, 1,051
and 107 cells, 2,948 in all, 31 fewer than the 2,979 cells that bear its
instance names in the DEFs. The design repair of the tree stage placed 24
of the 31 and that of the routing stage 7, where its own sizing and
buffering had made hold worse, and its log gives no count of them
(``runs/hold_buffers.rst``). Counted by cause, run 27 has 3,605 hold cells
(262.1 um2), 626 of them under other names, most of them the input stage's
port buffers. Of the 64,944 standard cells of the final layout (fill, taps
and the 19 macros aside), 908 bear the tree builder's names (``clkbuf_``)
and 6 form the ``pclk`` delay (counted by name in ``7_eco.def`` of run 27).
Run 21 had 3,550 hold cells by name (``runs/hold_buffers.rst``). Sign-off's
hold slack on run 27, +7.2 ps at FF in both grades, is in the README's
targets tables and ``runs/signoff.csv``.

Running it
----------

You build the tree with ``make cts``, which runs the placement first if its
inputs changed. The log ``build/flow/logs/4_cts.log`` has the tree builder's
summary for each clock (messages CTS-0901) and the worst slacks after the
tree and after repair. ``make flow-pictures`` draws the stage as
``build/flow/4_cts.png``.
