Release 1.2
===========

Release 1.2 is commit ``958845b``, which holds the layout of run 27 and the
records of both speed grades' sign-off on it (``runs/signoff.csv``). The 800 MHz
grade signs off at 1.25 ns and the 900 MHz grade at 1.111 ns, on the one
layout (``grade_900.rst``).

A fresh clone of the project, placed beside the locked limits, was built
from an empty build folder and an empty ``HOME``: ``make eco`` ran at
commit ``196a68a``, and the clone was then brought to ``958845b``, whose
later commits change the records, documents, report and check targets and
the sign-off target, but no input of synthesis or of any layout stage. Every
stage's key stayed the same, so make rebuilt nothing. Synthesis and the
layout flow rebuilt run 27 exactly: the netlist and the ECO stage's DEF are
the same files as in the working build that the record runs judged. On that
clone ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=12`` ran both
grades' sign-off in turn, each grade's own checks and the floorplan check.

Sign-off at the release bars, 800 MHz grade
-------------------------------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1852 s
   PASS  slack        36 of 36 items passed, 1861 s
   PASS  drc          3 of 3 items passed, 2735 s
   PASS  ir           2 of 2 items passed, 2831 s
   PASS  clocks       16 of 16 items passed, 3813 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off at the release bars, 900 MHz grade
-------------------------------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1281 s
   PASS  slack        36 of 36 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 2042 s
   PASS  ir           2 of 2 items passed, 2306 s
   PASS  clocks       16 of 16 items passed, 2934 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS collector_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the locked limits of the grade and the locked
testbench. The record check compared each run's figures with its grade's
rows in ``runs/signoff.csv``, so the README's targets tables, which take
their figures from the record runs, also give these runs'. The 800 MHz run
took 64 minutes and the 900 MHz run 45.

Project checks
--------------

::

   slvt share: 4.41% of the standard cells are SLVT, limit 25%
   idle power: idle is 5.34% of full load, limit 15%
   xreset: 256 clk samples over 32 pclk cycles after release, 0 outputs ever unknown
   checks: all passed for collector, clk at 1.25 ns
   idle power: idle is 4.96% of full load, limit 15%
   xreset: 288 clk samples over 32 pclk cycles after release, 0 outputs ever unknown
   checks: all passed for collector_900, clk at 1.111 ns
   9 passed, 0 failed
   signoff: every grade's sign-off run and checks, and the floorplan check, passed

The drop at the monitor (0.55% and 0.57% at 800 MHz, 0.56% and 0.58% at
900 MHz) and the scan shift (8 chains, 0 mismatches) passed for each grade
too. The ``9 passed`` line is the floorplan check's. The target took 124
minutes after the flow, and ended with exit status 0.


Runs outside the release target
-------------------------------

These ran on the working build of run 27, whose netlist and DEF are the
same files as the clone's.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/collector_900.toml --only drc --seed 2``
     - PASS, 143 other windows, no marker beyond stock
   * - ``signoff run signoff/collector_900.toml --only drc --seed 3``
     - PASS, 143 other windows, no marker beyond stock
   * - ``make views-check``, ``make views-check GRADE=900``
     - 6 of 6 checks passed for each grade, the models within 1.7 ps of flat timing (``block_views.rst``)
   * - ``make port-timing``, ``make port-timing GRADE=900``
     - every port group met at SS, TT and FF (``doc/integration.rst``)
   * - ``make ci-early``
     - the early run of each grade on the placement passed
   * - ``make hold-breakdown``, ``make worst-paths GRADE=900``
     - ``hold_buffers.rst``, ``worst_paths.rst``

Not run on this release: ``make bench-long``, ``make bench-4state``, the
protocol models (``make model``, ``make model-wrap``), ``make checks-bad``
and ``make reports-bad``. The RTL, the bench and the models are those of
release 1.1, where all of these passed. CI (``.ci/run``) was not run on the
release commit.
