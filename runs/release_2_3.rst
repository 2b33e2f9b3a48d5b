Release 2.3
===========

Release 2.3 meets the two targets that release 2.2 left open, the tree
stage's setup before its repair at 900 MHz and the count of hold cells,
with release 2.2's RTL, outline, pins, macro placement and locked limits.
Three changes of the layout flow did it, each found from the paths of the
run before. The layout is run 48.

Tree stage before its repair
----------------------------

On run 44 the tree stage's setup before its repair was -77.2 ps at 1,111
ps (the bar is 5% of the period, -55.6 ps), at the enable of engine 3's
data clock gate from ``eng3_valid``. Placement had the same path at
+286.4 ps. Between the two:

* The tree builder moved the gate from (65.7, 165.5) to (17.0, 85.6) um,
  the middle of its port registers at the west edge, and sized it up to
  ``ICGx8DC``. The ``OR5x1`` of the enable stayed beside the unit gate and
  drove 29.9 fF at 247 ps of slew.
* The early branch clocked the gate 203 ps before ``clk``'s mean arrival at
  SS, which the input budgets refer to. Placement's ideal clock has 0 there.
  The four data gates came 187 to 206 ps before the mean, the four ram
  gates 163 to 171.

``flow/early_gates_place.tcl`` now moves each early gate to the middle of
its loads before placement's repair, and gives its clock pin the setup
uncertainty of its lead (240 ps for the data gates, 205 ps for the ram
gates) and its loads that of their own early branch. The timer carries a
pin's uncertainty on to the registers behind it, which without the second
part put engine 2's port registers 47 ps under zero at placement. The
uncertainty is taken off after the repair. On run 44's placement the moves
and the uncertainty took the enable from +286.4 ps to -155.0 ps, and the
repair then sized it.

Run 45 ended the tree stage at -60.8 ps before its repair. ``make
tree-paths`` found the alert port worst at -94.6 ps: the tree stage's
scan order had joined a flop 140 um away to the alert register's output,
which then drove 39.7 fF at 496 ps of slew. The tree stage now gives every
link over 40 um that shares a functional net a ``BUFx2`` at its driver (194
links in run 46, 200 in run 48), and run 46 ended the stage at +8.9 ps
before repair (``tree-paths`` +1.4 ps).

Hold cells
----------

Run 46 had 1,784 hold cells by cause, 353 of them on the queue macros'
write data, 165 of those in queue 2. Each queue's macros hung 60 ps before
the mean at SS, but the beat registers that write them hang on their
engine's data gate, whose branch differs from engine to engine. At FF,
where the macros' hold binds, queues 0, 1 and 3 led their engine's beat
registers by 13 to 17 ps, and queue 2 trailed engine 2's by 3 ps.

``flow/clock_early.tcl`` now finds the registers that drive the macros'
``wd_in`` pins by their fan-in and picks, among the six choices nearest
90 ps before the mean at SS, the one that brings the macros 25 ps ahead of
those registers at FF. On run 47, which took run 46's placement, the hold
cells that the tree stage's repair left on the SRAM inputs fell from 295 to
14 (``make hold-trial``), and the final count from 1,784 to 1,481. Queue
2's read data, the earliest at 99 ps before the mean at SS, kept +21.0 ps
of hold at SS before repair (+99.7 ps at FF).

Trials
------

Each run went through ``make eco`` at the pinned thread count. Slacks are
the flow's at 1,111 ps. Hold cells are counted by cause on the final layout
(``make hold-breakdown``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run above
     - Tree stage before repair (ps)
     - ``tree-paths`` (ps)
     - ECO stage setup, hold (ps)
     - Hold cells
   * - 44
     - release 2.2
     - -77.2
     - -89.3
     - +29.2, +8.4
     - 1,982
   * - 45
     - early gates timed at placement
     - -60.8
     - -94.6
     - +71.9, +9.5
     - 1,734
   * - 46
     - long scan links buffered
     - +8.9
     - +1.4
     - +98.3, +7.1
     - 1,784
   * - 47
     - queue macros aimed at their write data (run 46's placement)
     - +8.9
     - +0.8
     - +87.8, +9.3
     - 1,481
   * - 48
     - the three, from the floorplan
     - -12.0
     - -15.6
     - +61.4, +7.8
     - 1,463

Placement now also reads the macros' offset of -90 ps from the early gates'
list, so run 48's placement differs from run 47's, and its figures are the
ones that count. Run 48's first try stopped in the tree stage's scan order,
because placement's repair had put a clock inverter (``CKINVDCx20``) on a
scan link, which the chain walk did not take for an inverter. The walk now
follows clock inverters too, and the stage ran through.

Layout
------

Run 48 ran in the build folder from the floorplan to the ECO stage, with
release 2.2's netlist (53,156 cells). Its global routes put up to 134 gcell
edges over their adjusted capacity, all with free tracks, and detailed
routing ended with no marker.

.. list-table:: The flow's figures at SS, at 1,111 ps
   :header-rows: 1

   * - Stage
     - Run 44
     - Run 48
   * - Placement, before its repair
     - -58.0
     - -58.0
   * - Placement, after its repair
     - +101.2
     - +53.4
   * - Tree stage, before its repair
     - -77.2
     - -12.0
   * - Tree stage, after its repair
     - +10.4
     - +17.9
   * - ECO stage, setup
     - +29.2
     - +61.4
   * - ECO stage, hold
     - +8.4
     - +7.8

.. list-table:: Hold cells by cause
   :header-rows: 1

   * - Class
     - Run 44
     - Run 48
   * - Input ports
     - 1,289
     - 986
   * - SRAM inputs
     - 287
     - 216
   * - Register to register
     - 275
     - 114
   * - Scan links
     - 57
     - 84
   * - Crossings
     - 74
     - 60
   * - Monitor
     - 0
     - 3
   * - Total (area)
     - 1,982 (178.1 um2)
     - 1,463 (131.1 um2)

In run 48 queue 2's macros came 15 ps ahead of their write data at FF, not
25, because none of the six choices tried reached further. Placement's
repair ends at +53.4 ps, against +101.2 ps on run 44, since the early gates'
enables and the macros' inputs now take part of its work. The input ports'
cells fell from 1,289 to 986 without a change aimed at them; engine 0's
data gate came only 6 ps ahead of the mean at FF (22 ps for engine 2).

Record runs
-----------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` ran on the build
folder of commit ``fea7c7e``, with the layout of run 48, in 90 minutes::

   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS collector_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

.. list-table:: Record figures
   :header-rows: 1

   * - Figure
     - Run 44, 800 MHz
     - Run 48, 800 MHz
     - Run 44, 900 MHz
     - Run 48, 900 MHz
   * - Setup at SS (ps)
     - +180.1
     - +205.8
     - +41.1
     - +66.8
   * - Setup at TT, FF (ps)
     - +313.2, +384.3
     - +335.7, +395.8
     - +174.2, +245.3
     - +196.7, +256.8
   * - Hold at FF, TT, SS (ps)
     - +8.3, +13.6, +21.3
     - +7.8, +14.1, +23.3
     - same
     - same
   * - Port skew at SS (ps)
     - 44.3
     - 50.8
     - 44.3
     - 50.8
   * - Static drop, VDD and VSS (%)
     - 0.55, 0.57
     - 0.68, 0.63
     - 0.56, 0.58
     - 0.75, 0.70
   * - Power on the workload at SS (mW)
     - 74.10
     - 74.25
     - 78.87
     - 79.02
   * - Clock power (mW)
     - 7.05
     - 6.85
     - 7.91
     - 7.69
   * - Clock latency, skew (ps)
     - 534.8, 72.5
     - 491.1, 108.8
     - same
     - same
   * - Standard-cell area (um2)
     - 12,897.4
     - 12,940.1
     - same
     - same
   * - Placed cells
     - 64,638
     - 65,034
     - same
     - same
   * - SLVT share (%)
     - 3.23
     - 6.07
     - same
     - same
   * - Idle share of full load (%)
     - 5.36
     - 6.64
     - 4.97
     - 6.21

Coverage (99.8% of lines and branches), mutants (28 of 30, 19 of 20, the
same survivors 10, 18 and 106), the bench's rates and the drop at the
monitor's pins (0.547% and 0.571% at 800 MHz, 0.556% and 0.578% at 900
MHz) did not change. DRC ran on the default draw of 143 of the 714
windows, with no marker beyond the 14 rules that stock blocks break; the
draws of other seeds were not run. The SLVT share doubled and the idle
share rose by about a point, both far inside their limits; the extra SLVT
cells come from the repairs and were not traced further. The clock skew
that sign-off reports rose from 72.5 to 108.8 ps, and its clock checks
passed. The queue macros now hang up to 83 ps before the mean at SS, against
about 60, which may account for part of the rise; this was not traced.

Release run and CI
------------------

On a fresh clone of commit ``bc2eae4`` beside the locked limits, with an
empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` synthesized the netlist and
rebuilt the layout to the DEF of run 48 (SHA-256 beginning ``dc4f0254``),
then ran both grades at the release bars, in 88 minutes::

   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS collector_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

``.ci/run`` passed on another clean checkout of ``bc2eae4`` with an empty
``HOME`` in 925 s.

Not done
--------

* The DRC draws of other seeds than the default one.
* ``make views-check-bad``. The views check itself fails on run 48 in each
  grade on the setup of ``apb_psel`` (``views_release_2_3.rst``).
* The rise of the SLVT share, of the idle leakage and of sign-off's clock
  skew was not traced.
