Release 2.1
===========

Release 2.1 mends two RTL defects found after release 2.0, states the reset
bound's true reason in the constraints, and bounds every CTU interval in the
bench instead of the mean. The layout is run 42, built from the new RTL by
``make eco`` with release 2.0's flow.

Early HEAD of picture N+2
-------------------------

An engine that has sent the last row of picture N may send a HEAD of
picture N+2 before the pointer leaves N, and the HEAD waits. The tracker
decides this three cycles after it picks the HEAD, and it set the engine
waiting when the HEAD's parity still matched the pointer's. When the pick
fell in the cycle that released the last CTU of picture N and picture N+1
was a single CTU released in the next cycle, the pointer had passed two
pictures by the decision and the parity matched again. The engine was
parked until a picture change that needed this very HEAD, so the block
hung, and with every engine past the pointer it set ``ERROR.no_supplier``.

The decision now compares the picture base captured with the pick with the
pointer's (commit ``838b7c4``). The bench's ``early_head`` run sends the
HEAD one edge after the releasing beat, with one engine and then with all
four past the pointer::

   before: ERROR ... early HEAD: 7 of 7 CTUs of picture 2 not out 3008 cycles after its set was committed (edge 1679) ...
   before: ERROR reads 00000100 (no_supplier set), no flag expected
   after:  HEAD ... taken at clk edge 1388, one after beat 162 ..., and its first beat out at edge 1775

Interval behind a CTU taken by an idle readout
----------------------------------------------

A CTU that the readout takes while idle reads its 35 records and its 64
summaries on the same engine's two queue macros at once. Its top edge was
complete about 34 cycles after acceptance and its left edge about 52, and
the lanes waited for a whole edge, so the CTU retired 73 cycles after
acceptance with ``LANES`` 2. A released CTU waiting behind it left up to 74
cycles after it. The readout now counts each source's landed reads for each
of the two CTUs in flight and feeds a lane batch as soon as its operands
have landed (commit ``a5e68de``). The ``idle_gap`` run measures the case,
and the workload and ``wide`` runs now report their largest interval where
the later CTU waited (commit ``674cdad``).

.. list-table:: Interval of ``idle_gap`` (cycles), by ``LANES``
   :header-rows: 1

   * - RTL
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Release 2.0
     - 74
     - 69
     - 66
     - 65
     - 64
     - 63
     - 62
   * - Release 2.1
     - 59
     - 59
     - 59
     - 59
     - 59
     - 59
     - 59

The queue reads now fill both macros of an engine whenever a CTU is read,
so the rates no longer depend on ``LANES``. The engine's own writes lose to
those reads, and in a 4096-wide picture the engine that refills its queue
waits longer while its five queued CTUs are read back to back:

.. list-table:: Rates (cycles), bench at ``LANES`` 2 unless named
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Workload, largest interval where the later CTU waited
     - 64
     - 59
   * - Workload, mean interval
     - 56.6
     - 57.4
   * - 4096 wide, mean from CTU (1,0) to (2,31)
     - 92.7 (93.3 to 93.6 for ``LANES`` 3 to 8)
     - 93.6 for every ``LANES`` from 2 to 8
   * - 4096 wide, largest interval where the later CTU waited
     - 74
     - 59
   * - Release latency
     - 7
     - 7

The 4096-wide mean rose by 0.9 cycles at ``LANES`` 2. A burst of one
engine's five queued CTUs now takes 50 cycles a CTU, all of it on that
engine's macros (99 reads on two single-port macros), so the engine's
writes of its sixth CTU find no free slot until the burst ends. With the
slower lanes of release 2.0, the lanes' wait for a whole edge left a few
slots free in each burst. Keeping 92.7 needs the engine's writes to take a
share of the macros during a burst, which changes the queue's arbitration
(reads first) and was not done.

Every run of ``make bench`` passed at ``LANES`` 2, 3, 4, 5, 6, 7 and 8 on
copies with the default of ``LANES`` changed (the bench cannot choose it),
and ``make bench-long`` passed at ``LANES`` 2 (``wrap`` 3,323,551 cycles,
``sequence`` 957,759).

Layout
------

Run 42 is release 2.0's flow on the new netlist (52,986 cells against
52,669). It met timing at every stage with release 2.0's settings: the ECO
stage ends at +73.2 ps setup at 1,111 ps and +7.2 ps hold, with no router
marker. The hold cells rose from 1,516 to 1,860 (``make hold-breakdown``).
Run 39 was rebuilt on this machine from commit ``97f05fd`` first, and gave
its DEF byte for byte (checksum beginning ``98fda8c0``) and 1,516 cells, so
the rise is the new layout's.

.. list-table:: Hold cells by cause
   :header-rows: 1

   * - Class
     - Run 39
     - Run 42
   * - Input ports
     - 1,249
     - 1,297
   * - SRAM inputs
     - 135
     - 286
   * - Register to register
     - 8
     - 128
   * - Scan links
     - 64
     - 81
   * - Crossings
     - 59
     - 68
   * - Monitor
     - 1
     - 0
   * - Total (area)
     - 1,516 (136.8 um2)
     - 1,860 (165.8 um2)

The tree builder gave the new netlist another top tree, and the early
branches fall elsewhere. The SRAM class follows the lead of each queue's
macros over its engine's beat registers at FF: 1.7, 15.6, 12.1 and 8.2 ps
for queues 0 to 3 in run 42 (48, 6, 72 and 135 cells), against 10.8, 10.2,
23.2 and 29.5 ps in run 39 (9, 84, 0 and 25). In run 42 the beat registers'
gates came nearer their target of -48 ps (the port skew's bound), and the
branches of queues 0 and 3 reached only -44.5 and -48.2 ps of their -60 at SS.
The register class is almost all the configuration registers of the tracker,
loaded from ``u_cdc_config.cfg`` (119 cells): their mean clock arrivals are
3.4 ps apart in both runs, and the endpoints came within 4.7 to 6.5 ps of
zero slack at FF after the tree, inside the margin.

Run 43 gave each early branch 16 tries instead of 6. Queue 0's branch then
reached -59.0 ps at SS but only -18.7 ps at FF, and the count rose to 1,990,
so it was not kept. The hold-cell target stays open in ``signoff/pending``.

Before routing, the tree stage's setup at SS before its repair improved from
-84.7 ps (run 39) to -47.3 ps at 1,111 ps, inside the bar of 5% of the
period (-55.6 ps); placement ends at +113.7 ps after its repair. Both are the
flow's own figures on estimated wires.

Record runs
-----------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on the build
folder of commit ``08d88fa``, with the layout of run 42, in
60 minutes::

   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS collector_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

.. list-table:: Record figures
   :header-rows: 1

   * - Figure
     - Run 39, 800 MHz
     - Run 42, 800 MHz
     - Run 39, 900 MHz
     - Run 42, 900 MHz
   * - Setup at SS (ps)
     - +179.8
     - +186.4
     - +40.8
     - +47.4
   * - Hold at FF (ps)
     - +7.3
     - +7.1
     - +7.3
     - +7.1
   * - Port skew at SS (ps)
     - 44.3
     - 44.5
     - 44.3
     - 44.5
   * - Power on the workload (mW)
     - 75.05
     - 74.25
     - 79.93
     - 79.01
   * - Idle share of standard-cell power
     - 5.85%
     - 6.36%
     - 5.47%
     - 5.91%
   * - IR drop, VDD and VSS
     - 0.55%, 0.57%
     - 0.55%, 0.57%
     - 0.56%, 0.58%
     - 0.56%, 0.58%
   * - Clock latency and skew (ps)
     - 547.2, 75.5
     - 549.9, 87.5
     - 547.2, 75.5
     - 549.9, 87.5
   * - Clock power (mW)
     - 7.26
     - 6.70
     - 8.15
     - 7.52
   * - Standard-cell area (um2)
     - 12,964.1
     - 12,944.5
     - 12,964.1
     - 12,944.5
   * - Cells after synthesis, placed
     - 52,678, 64,826
     - 52,995, 64,898
     - same
     - same
   * - SLVT share
     - 3.93%
     - 6.36%
     - same
     - same
   * - Mutants, control mutants
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - CTU interval (largest where the later CTU waited), mean
     - 56.6 (mean)
     - 59, 57.4
     - 56.6 (mean)
     - 59, 57.4

The floorplan check (14 of 14) and both grades' own checks passed: SLVT
share 6.36%, drop at the monitor 0.550% and 0.575% at 800 MHz, idle power
6.36% (1.048 of 16.48 mW) and 5.91% (1.088 of 18.40 mW), scan shift through
8 chains of 2,651 or 2,652 flops with no mismatch, and no control output
unknown after reset.

Release run
-----------

Release 2.1 is commit ``878289d``. On a fresh clone of it beside the locked
limits, with an empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` rebuilt synthesis and the layout
to GDS, and the DEF equals run 42's byte for byte (checksum of
``7_eco.def`` beginning ``a41b9c36``). Both configurations ended with
``SIGNOFF PASS`` at the release bars, with the record check comparing every
figure against ``runs/signoff.csv`` and the pending list holding the
hold-cell row. Each grade's own checks and the floorplan check passed, in
76 minutes::

   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS collector_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

CI
--

``.ci/run`` passed on a clean checkout of ``878289d`` with an empty
``HOME`` in 15 minutes, beside the release run.

Other runs
----------

``make bench-4state`` passed all 14 runs on ``f53bbc8``, whose RTL and bench
are the release's. ``make views-check`` passed 6 of 7 checks in each grade
(``runs/views_release_2_1.rst``). ``make views-check-bad`` first stopped at
its netlist case, because the bad-input maker looked only for an RVT buffer
at ``eng0_ready``; with that fixed (commit after ``878289d``, a test input
only), every views check failed on its bad input. Not run on release 2.1:
``make model`` and ``make model-wrap`` (the protocol models do not read the
RTL), ``make checks-bad``, ``make reports-bad``, and the DRC draws of seeds 2
and 3.
