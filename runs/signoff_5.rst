Sign-off: the layout with short clock and port nets
===================================================

Commit ``5fc53ed`` keeps the nets behind the clock ports and the input ports
short, so that the block's timing models match its flat timing
(``block_views.rst``): each clock's first buffer stands in the row next to
its pin, the scan reorder leaves each chain's first flop on its scan input
net, and every input whose first cell stood far from the pin gets a port
buffer at the pin. The layout is run 24 of ``runs.rst``.

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` was run on a fresh
clone of ``5fc53ed`` with an empty build folder and an empty ``HOME``.
Synthesis and the layout flow rebuilt run 24 exactly (its flow figures are
those of the working build: setup +134.6 ps, hold +7.4 ps, 38,639 um2). The
target took 67 minutes, of which the sign-off command took 44::

   PASS  crossings    5 of 5 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 923 s
   PASS  electrical   13 of 13 items passed, 1142 s
   PASS  slack        36 of 36 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1896 s
   PASS  drc          3 of 3 items passed, 2114 s
   PASS  ir           2 of 2 items passed, 2344 s
   PASS  routing      5 of 5 items passed, 2604 s
   PASS  clocks       16 of 16 items passed, 2623 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS collector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slvt share: 2.93% of the standard cells are SLVT, limit 25%
   monitor drop: PASS
   idle power: idle is 4.78% of full load, limit 15%
   scan shift: 8 chains, 96 bits each, 0 mismatches
   xreset: 256 clk samples over 32 pclk cycles after release, 0 outputs ever unknown
   checks: all passed
   9 passed, 0 failed

The last line is the floorplan check's. The lock check's own line is left
out of the excerpt. No locked limits stood beside the clone, so the lock
check had nothing to compare and counted as not applicable, where run 21's record run passed it. The lock
was not compared in this run; the release run compares it. The figures are
in ``runs/signoff.csv``, written by ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (``signoff_4.rst``)
     - Run 24
   * - Setup slack, func at SS, TT, FF (ps)
     - +91.5, +268.8, +354.1
     - +145.4, +311.6, +377.8
   * - Setup slack, shift at SS (ns)
     - +4.17
     - +4.07
   * - Hold slack at FF, TT, SS (ps)
     - +7.7, +13.2, +24.2
     - +7.3, +11.6, +18.2
   * - Slew pins over the limit, worst slew at SS
     - 0, 247 ps
     - 0, 297 ps (``rebuffer11239/A``)
   * - Clock latency at SS, skew, slew at a register
     - 432 ps, 61 ps, 36 ps
     - 467 ps, 68 ps, 29 ps
   * - Port skew at SS, ``clk`` (limit 62.5 ps) and ``pclk``
     - not recorded
     - 19.0 ps, 9.3 ps
   * - Drop, VDD and VSS (at the monitor)
     - 0.55%, 0.57%
     - 0.55%, 0.57%
   * - Power at SS on the workload (mW)
     - 74.2
     - 74.5
   * - Placed cells, fill and taps aside
     - 65,741
     - 65,147
   * - Standard-cell area by sign-off's count (um2)
     - 12,792
     - 12,927
   * - Die area (um2, goal at most 70,279)
     - 70,278.5
     - 70,278.5
   * - SLVT share
     - 2.22%
     - 2.93%
   * - Idle standard-cell power against full load
     - 3.96% (0.628 mW idle, 15.86 mW busy)
     - 4.78% (0.768 mW idle, 16.06 mW busy)
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC markers beyond stock (143 of 714 windows)
     - 0
     - 0

The worst setup path at SS runs from ``u_tracker.engine_width[2]`` to
``u_tracker.bot_allowed[0]``, the tracker's compare as in run 21. The worst
hold path at FF is a scan shift path inside the tracker,
``pointer_seq[0]`` to ``pointer_seq[3]``, at +7.3 ps. The worst slew at SS
rose to 297 ps against the limit of 320 ps, on the input of a buffer that
timing repair placed. The idle share rose from 3.96 to 4.78% (idle 0.768 mW,
of which leakage 0.518 mW); which cells added it was not analysed. The
mutant survivors are the same three as in run 21 (10, 18 and 107). The SRAM
and monitor views are typical-only, so power, drop and the timing of paths
through the macros are estimates.
