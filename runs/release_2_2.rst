Release 2.2
===========

Release 2.2 brings the 4096-wide rate back under the figure that the
specification states, which release 2.1's readout mend had raised. The
layout is run 44, built from the new RTL by ``make eco`` with release 2.1's
flow.

4096-wide rate
--------------

In a 4096-wide picture in four 8-CTU tile columns each engine's 8 CTUs of a
row are released back to back, while the engine refills its queue of 5 on
the same two single-port macros, where reads go first. After release 2.1's
mend the lanes follow the reads closely, and the readout read the next
CTU's summaries on both macros of the engine in every cycle that the record
reads left free. The engine's queue writes found no free slot until the
burst ended, and the mean interval from CTU (1,0) to (2,31) rose from 92.7
to 93.6 cycles.

A CTU that reads ahead is not needed before the CTU in the lanes retires,
so its summary reads now skip a cycle on the macro that a queue write of the
same engine wants (commit ``1c32240``). The queue itself still serves every
issued read first, and the records and the summaries of the CTU in the lanes
never yield. The bench's ``wide`` run now fails above 92.7 cycles::

   before: ERROR ... bench: wide: mean interval from CTU (1,0) to (2,31) is 93.6 cycles, above 92.7
   after:  FIGURE ctu_interval_4096_cycles 91.4

.. list-table:: Rates (cycles), every ``LANES`` from 2 to 8
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - 4096 wide, mean from CTU (1,0) to (2,31)
     - 93.6
     - 91.4
   * - 4096x1536 copy of the run, mean over rows 1 to 11
     - 93.2
     - 91.0
   * - Workload, mean interval
     - 57.4
     - 56.9
   * - Workload, largest interval where the later CTU waited
     - 59
     - 59
   * - ``idle_gap``
     - 59
     - 59
   * - Release latency
     - 7
     - 7

``make bench`` passed 14 of 14 runs at each ``LANES`` from 2 to 8, on copies
with the default changed. ``make bench-long`` (``sequence`` 952,719 cycles,
``wrap`` 3,323,551) and ``make bench-4state`` (14 of 14) passed at
``LANES`` 2. The 4096x1536 figures come from a scratch copy of the bench
with the picture's height changed, which is not part of the bench.

Interface: ready of an engine port
----------------------------------

The interface page now states when ``engN_ready`` is 1. A scratch copy of
the RTL with a check in every ingress (ready 1 while at most one beat is
held and not yet stored or dropped, 0 while three are held) ran the 14
short runs and ``sequence`` with no miss. The same check with a wrong bound
(ready 1 while two are held) fired 55 times in ``backpressure`` and 64 in
``protocol``. The check is not part of the bench.

Layout
------

Run 44 is release 2.1's flow on the new netlist (53,156 cells against
52,986), through ``make eco`` in the build folder in about 13 minutes at the
pinned thread count. The ECO stage ends at +29.2 ps setup at 1,111 ps and
+8.4 ps hold, with no overflow and no router marker.

The flow's figures before routing at SS, at 1,111 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 42
     - Run 44
   * - Placement, before its repair
     - -21.2
     - -58.0
   * - Placement, after its repair
     - +113.7
     - +101.2
   * - Tree stage, before its repair
     - -47.3
     - -77.2
   * - Tree stage, after its repair
     - not noted
     - +10.4

The tree stage misses the bar of 5% of the 900 MHz period (-55.6 ps) before
its repair again. ``make tree-paths`` on run 44 finds one endpoint under
-40 ps, the enable of ``u_ingress3.u_data_gate`` from ``eng3_valid``
(-89.3 ps on its own estimate): an ``OR5x1`` with a 247 ps output slew
before sizing, behind the engine budget of 500 ps and the early branch that
the data gate hangs on. The stage's repair started from 11 endpoints under
zero, and ended at a worst slack of +10.4 ps. At 800 MHz every path has
139 ps more. No RTL change was made for it.

Hold cells rose to 1,982 (``make hold-breakdown``): input ports 1,289, SRAM
inputs 287, register to register 275, scan links 57, crossings 74. 274 of
the register class sit between ``u_cdc_config.cfg`` and
``u_tracker.config_set`` (119 in run 42), whose branches of the tree lie
within the hold margin of each other at FF.

Record runs
-----------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` ran on the build
folder of commit ``012e07b``, with the layout of run 44, in 56 minutes::

   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS collector_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

.. list-table:: Record figures
   :header-rows: 1

   * - Figure
     - Run 42, 800 MHz
     - Run 44, 800 MHz
     - Run 42, 900 MHz
     - Run 44, 900 MHz
   * - Setup at SS (ps)
     - +186.4
     - +180.1
     - +47.4
     - +41.1
   * - Hold at FF (ps)
     - +7.1
     - +8.3
     - +7.1
     - +8.3
   * - Power on the workload at SS (mW)
     - 74.25
     - 74.10
     - 79.01
     - 78.87
   * - Clock power (mW)
     - 6.70
     - 7.05
     - 7.52
     - 7.91
   * - Static drop, worst rail
     - 0.57%
     - 0.57%
     - 0.58%
     - 0.58%
   * - Idle share of full load
     - 6.36%
     - 5.36%
     - 5.91%
     - 4.97%
   * - SLVT share
     - 6.36%
     - 3.23%
     - same
     - same
   * - Coverage, lines and branches
     - 99.4%, 99.5%
     - 99.8%, 99.8%
     - 99.8%, 99.8%
     - 99.8%, 99.8%

Coverage now reaches the readout's branch for a release accepted in the
cycle that the CTU in the lanes retires at 800 MHz too. The only line that
sign-off reports uncovered in either grade is the ``default`` of the lane
phase's ``case`` (``rtl/ctu_readout.sv``), which no state reaches. Mutants
are 28 of 30 and 19 of 20 in both grades, with the survivors of release 2.1
(10, 18 and 106) and mutant 1 set aside.

The hand-off views of run 44 pass all seven checks of ``make views-check``
in each grade (``runs/views_release_2_2.rst``); ``apb_psel``'s hold model now
agrees with flat timing within 0.09 ps, and the cause of the change was not
traced.

On the build folder of release 2.2, ``make model`` passed in 118 s (the
``messages`` model 5,186,435 states, ``cycles`` 161,618, ``cycles_deep``
328,204), and ``make checks-bad``, ``make reports-bad`` and
``make views-check-bad`` (455 s) showed every check failing on its bad
inputs. The DRC draws of seeds 2 and 3 were not rerun.

Release run
-----------

Release 2.2 is commit ``03caff7``. On a fresh clone of it beside the locked
limits, with an empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` rebuilt synthesis and the layout
to GDS, and the DEF equals run 44's byte for byte (checksum of
``7_eco.def`` beginning ``17e3e61e``). Both configurations ended with
``SIGNOFF PASS`` at the release bars, with the record check comparing every
figure against ``runs/signoff.csv`` and the pending list holding the
hold-cell row. Each grade's own checks and the floorplan check passed, in
84 minutes::

   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS collector_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

CI
--

``.ci/run`` passed on a clean checkout of ``03caff7`` with an empty
``HOME`` in 828 s, beside the release run.

