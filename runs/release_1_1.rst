Release 1.1
===========

Release 1.1 is commit ``9e4307c``, which holds the layout of
run 24 and the record of its clean-checkout sign-off (``signoff_5.rst``). On
a fresh clone of that commit, placed beside the locked limits, with an
empty build folder and an empty ``HOME``, one script ran ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` and then ``make views-check``.
Synthesis and the layout flow rebuilt run 24 exactly (the ECO stage's DEF
is the same file as in the record run of ``5fc53ed``). The target took 75
minutes, the views check 9 more.

Sign-off at the release bars
----------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1240 s
   PASS  slack        36 of 36 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 2391 s
   PASS  ir           2 of 2 items passed, 2843 s
   PASS  routing      5 of 5 items passed, 2855 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt share: 2.93% of the standard cells are SLVT, limit 25%
   idle power: idle is 4.78% of full load, limit 15%
   9 passed, 0 failed

The last line is the floorplan check's; the project's other checks (drop
at the monitor, scan shift, reset from an unknown state) passed too, and the
target ended with exit status 0. The lock check compared the locked limits,
which the record run of ``5fc53ed`` could not. The record check compared the
run's figures with ``runs/signoff.csv``, so the README's targets table, which
takes its figures from the record run, also gives this run's.

Hand-off views
--------------

::

   views lef: PASS
   views timing: SS         +1.69     -1.40     +1.83     -0.71     +0.00         3     459.6     462.8  PASS
   views timing: TT         +1.77     -1.51     +0.95     -0.47     +0.00         3     328.0     328.0  PASS
   views timing: FF         +2.38     -1.52     +0.76     -0.35     +0.00         3     252.6     251.0  PASS
   views netlist: PASS, build/flow/views/collector.v proved equal to the RTL with scan_en held low, in 36 s at 4 threads
   views check: 6 of 6 checks passed

The timing columns are the largest model-less-flat difference in ps for
setup, hold, late and early output, and clock pin capacitance, then the
count of explained ports and the mean arrival of ``clk`` and ``pclk``. The
figures equal those of the working build (``block_views.rst``).

Runs outside sign-off's list
----------------------------

These ran on the record run's build of run 24 (the clone of ``5fc53ed``,
brought to ``9e4307c``, whose design sources are the same), after the
release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-long``
     - 2 passed: ``sequence`` (939,455 cycles) and ``wrap`` (66,430 CTUs, 65,612 rows, both sequence numbers wrapped), 110 s
   * - ``make bench-4state``
     - 11 passed, 0 failed, in the four-state simulator
   * - ``make model``
     - exit status 0
   * - ``make model-wrap``
     - exit status 0
   * - ``make checks-bad``
     - exit status 0: every own check failed on its bad input, as it must
   * - ``make reports-bad``
     - exit status 0: both reports failed on their bad inputs, as they must
   * - ``make views-check-bad``
     - exit status 0: every views check failed on its bad input, as it must (on run 24's views)

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of
``5fc53ed`` in 21 minutes; the commits after it change documents, the tools
page and a report target only, and CI was not run again on ``9e4307c``.

Open or limited at the release
------------------------------

* The ``apb_psel`` model difference (12.9 ps at SS, on the safe side) is
  larger than the 11 ps its stated cause covers, and the views check's
  mean ``clk`` arrival at SS lies 7.1 ps below sign-off's; neither was
  looked into (``block_views.rst``, integration notes).
* Hold cells behind input ports and on SRAM inputs remain, with their
  causes stated for run 21 in ``hold_buffers.rst``; run 24 was not classed.
* The 4096-wide rate of 92.7 cycles a CTU, a limit of the specified queue.
* Mutants 10, 18 and 107 survive sign-off's mutant check within its bars.
* The DRC deck judged 143 of the die's 714 windows.
* Power, drop and macro timing rest on typical-only views.
