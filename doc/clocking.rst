Clocking
========

The collector has two clocks. ``clk`` (1.25 ns) clocks the core and ``pclk``
(10 ns) clocks the APB registers. Both enter at the middle of the south edge,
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
so a unit gate is reached about 300 ps before the last register of ``clk``.
Reports that count gate clock pins as sinks show that time as skew.

Tree
----

The tree is built from RVT buffers of drive 4, 8 and 12, with a BUFx12 at the
root, and its wires are estimated as M5 wires (19 ohm/um), the layer they are
routed on. The platform's default estimate for clock wires is 51 ohm/um, which
would make the tree deeper than it is. Clock nets are routed on M4 to M7.
The skew limit is 30 ps, given with the router's own options in ``tools/``.

The tables below give run 15 of the run table, the signed-off layout. The
insertion delay of that layout with extracted wires, at every corner, is in
the integration notes.

.. list-table:: Trees at the slow corner, on placement estimates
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
     - 20,572
     - 830
     - 8 to 10
     - 474 to 500
     - 26
     - 48
     - 45,523
   * - ``pclk``
     - 585
     - 59
     - 6 to 7
     - 342 to 352
     - 10
     - 31
     - 1,578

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
``runs/cts_sram_clocks.rst`` gives the figures.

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
functional mode does not make. Hold is repaired to a margin of 15 ps at every
corner, on top of the 10 ps of uncertainty, because global routing and
extraction move hold by up to 10 ps. The ECO stage repairs what is left to a
margin of 5 ps.

The SRAM inputs ask for 50 ps of hold, and every SRAM input has room for
about five hold buffers beside its macro. The scan inputs of the registers
are checked for hold in both modes, because the flop library states no
condition on ``SE`` for those checks.

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - Stage
     - Buffers
     - Worst hold slack after the stage (ps)
   * - Clock tree
     - 10,582
     - 14.9 (placement estimate)
   * - Routing, on global routes
     - 2,687
     - 10.6 (extracted)
   * - ECO
     - 249
     - 13.4 (extracted)

Of the 74,739 cells of the final layout (fill and taps aside, as sign-off
counts them), 13,518 are hold buffers and 889 are clock buffers. Sign-off
read +12.9 ps of hold slack at FF on it.

Running it
----------

You build the tree with ``make cts``, which runs the placement first if its
inputs changed. The log ``build/flow/logs/4_cts.log`` has the tree builder's
summary for each clock (messages CTS-0901) and the worst slacks after the
tree and after repair. ``make flow-pictures`` draws the stage as
``build/flow/4_cts.png``.
