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
shift clocks every register.

.. list-table::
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
so a unit gate is reached about 280 ps before the last register of ``clk``.
Reports that count gate clock pins as sinks show that time as skew.

Tree
----

The tree is built from RVT buffers of drive 4, 8 and 12, with a BUFx12 at the
root. Clock nets are routed on M4 to M7, and the skew limit is 30 ps, given
with the router's own options in ``tools/``. From the tree stage on, every
wire, the clock's included, is estimated from the kit's extraction rules. The
platform's layer values put ``clk``'s tree 15 ps (placement) to 36 ps
(global routes) later at FF than extraction does, and ``pclk``'s by less, so
hold repair on them mended misses that the extracted layout never has.

The table below gives run 24 of the run table, the layout of the last
sign-off, from the tree builder's summary in its log. The insertion delay of that layout with extracted wires, at every
corner, is in the integration notes.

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
     - 977
     - path depth 9 to 11
     - 464 to 490
     - 26
     - 48
     - 40,264
   * - ``pclk``
     - 585
     - 40, and 7 at the root
     - path depth 5
     - 243 to 265, then 465 mean
     - 22
     - 39
     - 1,137

Once the tree is built, ``flow/clock_root.tcl`` moves each clock port's
single buffer, ``clk``'s root buffer and the first buffer of ``pclk``'s
delay chain, into the row next to its pin. The tree builder had put
``clk``'s root 97 um inside the block (run 21), and that wire made the
block's timing models differ from its flat timing by up to 5.5 ps
(``runs/block_views.rst``). Run 24's log::

   clock root: clkbuf_0_clk (BUFx12_ASAP7_75t_R) on clk moved from (90.34, 11.61) to (104.36, 1.62), 1.58 um from the pin
   clock root: pclk_delay_6 (BUFx4_ASAP7_75t_R) on pclk moved from (99.68, 11.61) to (103.60, 1.62), 1.58 um from the pin

With the root at the die's edge the tree starts farther from the registers,
and ``clk``'s latency at SS rose from 426 to 454 ps (run 21) to 464 to 490 ps.

Bus clock delay
---------------

In scan shift the tester drives ``clk`` and ``pclk`` from one edge, and
``pclk``'s small tree reaches its registers well before ``clk``'s. Every
path from a ``pclk`` register to a ``clk`` register (the handshakes' payload)
then misses hold by that gap, and in run 15 these took 1,609 hold buffers.
``flow/clock_balance.tcl`` puts a chain of ``BUFx4`` between the ``pclk`` pin
and the root of its tree until the mean arrival at the registers at SS
reaches ``clk``'s: in run 24, 7 buffers, 464.5 ps against 463.0 ps. The paths with the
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
on ``SE`` for those checks. ``make hold-breakdown`` classes every hold buffer
of the final layout by its endpoints, and the run record
``runs/hold_buffers.rst`` gives the causes class by class.

.. list-table:: Hold cells by stage, run 24, from the stage logs
   :header-rows: 1

   * - Stage
     - Hold cells inserted
     - Worst hold slack after the stage (ps)
   * - Clock tree
     - 2,199
     - 7.2 (estimate)
   * - Routing, on global routes
     - 754
     - 7.5 (extracted)
   * - ECO
     - 123
     - 7.4 (extracted)

Of the 65,147 cells of the final layout (fill and taps aside, as sign-off
counts them), 3,134 bear the hold repair's instance names, 1,017 the tree
builder's (``clkbuf_``), and 7 form the ``pclk`` delay (counted by name in
``7_eco.def``). Run 21 had 3,550 hold cells, which ``make hold-breakdown``
classed (``runs/hold_buffers.rst``); run 24 was not classed. Sign-off's hold
slack on run 24 is in ``runs/signoff_5.rst``.

Running it
----------

You build the tree with ``make cts``, which runs the placement first if its
inputs changed. The log ``build/flow/logs/4_cts.log`` has the tree builder's
summary for each clock (messages CTS-0901) and the worst slacks after the
tree and after repair. ``make flow-pictures`` draws the stage as
``build/flow/4_cts.png``.
