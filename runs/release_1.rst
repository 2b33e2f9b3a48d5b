Release 1.0
===========

Release 1.0 is commit ``76c1dfc``, which holds the layout of
run 21 and the record of its clean-checkout sign-off (``signoff_4.rst``). On
a fresh clone of that commit with an empty build folder, one script ran
``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` and then
``make views-check``. Synthesis and the layout flow rebuilt run 21 exactly
(the ECO stage's DEF is the same file as in the run of ``1b5d294``), and the
sign-off run's figures equal that run's, apart from the simulator's run time.

Sign-off at the release bars
----------------------------

::

   PASS  electrical   13 of 13 items passed, 1392 s
   PASS  slack        36 of 36 items passed, 1401 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  routing      5 of 5 items passed, 2619 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slvt share: PASS
   monitor drop: PASS
   idle power: idle is 3.96% of full load, limit 15%
   scan shift: PASS
   xreset: PASS
   checks: all passed
   9 passed, 0 failed

The last line is the floorplan check's.

The record check compared the run's figures with ``runs/signoff.csv``, so
the README's targets table, which takes its figures from the run of
``1b5d294``, also gives this run's.

Hand-off views
--------------

``make views-check`` wrote the views from the release build and ran its six
checks::

   views lef: 8 passed, 0 failed
   views lef: PASS
   views timing: SS         +4.90     +4.20     +5.51     +3.67     +0.00         4     416.9     430.9  FAIL
   views timing: TT         +4.88     +3.96     +4.52     +3.40     +0.00         4     294.9     305.7  FAIL
   views timing: FF         +4.46     +3.63     +4.23     +3.23     +0.00         4     227.0     233.8  FAIL
   views netlist: PASS, build/flow/views/collector.v proved equal to the RTL with scan_en held low, in 46 s at 4 threads
   views sdc: PASS at SS
   views spef: PASS at SS
   views monitor: PASS
   views check: 5 of 6 checks passed, failed: views-timing

The timing columns are the largest model-less-flat difference in ps for
setup, hold, late and early output, and clock pin capacitance, then the
count of explained ports and the mean insertion of ``clk`` and ``pclk``.
The models miss the 3 ps tolerance by up to 2.5 ps, as on the working build
(``block_views.rst``). The release commit still listed ``scan_in[7]`` as an
explained port, whose reason no longer held; commit ``233c3b9`` removed it,
which adds two unexplained figures a corner and changes no verdict.

Runs outside sign-off's list
----------------------------

These ran on the working build of run 21 before the release run, from the
same sources.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-long``
     - 2 passed: ``sequence`` (939,455 cycles) and ``wrap`` (66,430 CTUs, 65,612 rows, both sequence numbers wrapped), 108 s
   * - ``make bench-4state``
     - 11 passed, 0 failed, in the four-state simulator
   * - ``make model``
     - PASS (messages, cycles and cycles_deep)
   * - ``make model-wrap``
     - PASS, the same models with the sequence numbers wrapping
   * - ``make checks-bad``
     - every own check failed on its bad input, as it must
   * - ``make reports-bad``
     - both reports failed on their bad inputs, as they must (on the sign-off run of ``1b5d294``)
   * - ``make views-check-bad``
     - every views check failed on its bad input, as it must

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of
``76c1dfc`` in 16 minutes 24 seconds.

Open or limited at the release
------------------------------

* The Liberty models differ from flat timing by up to 5.5 ps, beyond the
  view check's 3 ps, and its cause has not been found (``block_views.rst``).
* 1,702 hold cells behind input ports and 1,068 on SRAM inputs remain, with
  their causes stated in ``hold_buffers.rst``.
* The 4096-wide rate of 92.7 cycles a CTU, a limit of the specified queue.
* Mutants 10, 18 and 107 survive sign-off's mutant check within its bars.
* The DRC deck judged 143 of the die's 714 windows.
* Power, drop and macro timing rest on typical-only views.
