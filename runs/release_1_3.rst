Release 1.3
===========

The alert hold ECO's patches, layout stage and sign-off configurations are
kept at commit ``d98b67c`` and left main in release 2.0, whose RTL holds
the alert.

Release 1.3 is commit ``d98b67c``: release 1.2's layout (run 27) with the
alert hold ECO (run 33), and the records of both ECO configurations'
sign-off (``runs/signoff.csv``, ``eco_alert_hold.rst``).

A fresh clone of the project at ``d98b67c`` itself, placed beside the locked
limits, was built from an empty build folder with an empty ``HOME``. On it
``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=12`` synthesized the
released RTL, built release 1.2's layout to GDS, applied the ECO's patches,
synthesized the patched RTL, ran the ECO stage, signed off both ECO
configurations in turn, and ran each grade's own checks, the floorplan
check of the placed design and of the ECO's DEF, and the ECO's equivalence
proofs. It took 51 minutes and ended with exit status 0.

The clone's products are the same files as those of the working build that
the record runs judged, byte for byte (SHA-256)::

   1b9673803ebfcbb7 build/flow/7_eco.def                  release 1.2's DEF
   90d8bfa75b9c72cd build/flow/7_eco.v                    release 1.2's netlist
   ee33986b88121781 build/flow/7_eco.odb                  release 1.2's database
   02fe65747151dcc3 build/synth/collector.v               released RTL, synthesized
   9cec779b832b3326 build/alert_hold/synth/collector.v    patched RTL, synthesized
   989ed33b88da865c build/alert_hold/flow/alert_hold.def  the ECO's DEF
   14472782dfc806d4 build/alert_hold/flow/alert_hold.v    the ECO's netlist

So ``make eco`` still rebuilds release 1.2's routed database unchanged; the
same database checksum stands in the ECO stage's key of every build here.

Sign-off at the release bars, 800 MHz grade
-------------------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 254 s
   PASS  electrical   13 of 13 items passed, 436 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  drc          3 of 3 items passed, 846 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  clocks       16 of 16 items passed, 1179 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS collector_alert_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off at the release bars, 900 MHz grade
-------------------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 316 s
   PASS  electrical   13 of 13 items passed, 564 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  drc          3 of 3 items passed, 882 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  clocks       16 of 16 items passed, 1264 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS collector_900_alert_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the locked limits of each grade, which both ECO
configurations include unchanged, and the locked testbench, which the ECO
leaves as it is. The frozen check compared the ECO's layout with release
1.2's routed DEF (ports, pins, pin order, outline, placement, clock tree),
and the goals check held the ECO's targets (23 cells added, none moved,
resized or removed). The record check compared each run's figures with its
configuration's rows in ``runs/signoff.csv``, so the README's targets
tables, which take their figures from the record runs, also give these
runs'.

Project checks
--------------

::

   slvt share: 4.41% of the standard cells are SLVT, limit 25%
   idle power: idle is 5.38% of full load, limit 15%
   xreset: 256 clk samples over 32 pclk cycles after release, 0 outputs ever unknown
   checks: all passed for collector_alert_hold, clk at 1.25 ns
   idle power: idle is 4.96% of full load, limit 15%
   xreset: 288 clk samples over 32 pclk cycles after release, 0 outputs ever unknown
   checks: all passed for collector_900_alert_hold, clk at 1.111 ns
   check_floorplan: floorplan build/flow/2_floorplan.def, placed design build/flow/3_place.def
   9 passed, 0 failed
   check_floorplan: floorplan build/flow/2_floorplan.def, placed design build/alert_hold/flow/alert_hold.def
   check_floorplan: scan_chains passed (lengths {2643 2642 2647 2642 2642 2642 2642 2642}, 0 faults)
   9 passed, 0 failed
   equivalence: the alert_hold ECO's resynthesized and final netlists are equal to its patched RTL
   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the alert_hold ECO

The drop at the monitor and the scan shift through all 8 chains, with the
new length of chain 2, passed for each grade too.

Runs outside the release target
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Result
   * - ``make views-check``, ``make views-check GRADE=900``
     - the release clone, after the release target
     - 6 of 6 checks passed for each grade on the ECO's views; the models within 1.93 ps of flat timing at every corner, the mean ``clk`` arrival 430.7 ps at SS as in sign-off, the views' netlist proved equal to the patched RTL in 18 s and 16 s
   * - ``.ci/run`` with an empty ``HOME``
     - a clean checkout of ``0b8fa68`` (this release and its records)
     - passed in 10 minutes 22 seconds
   * - ``.ci/run`` with an empty ``HOME``
     - a clean checkout of ``72a4be7``
     - failed after 5 minutes: the two grades' bench runs, side by side, wrote and moved one temporary checksum file of the patched copy at once (``mv: cannot stat 'build/alert_hold/src.sha256.new'``); the run of ``0b8fa68`` had passed by chance
   * - ``.ci/run`` with an empty ``HOME``
     - a clean checkout of ``2cb0401``, which makes the copy once before the grades' runs
     - passed in 10 minutes 35 seconds
   * - ``signoff run signoff/collector_900_alert_hold.toml --only drc --seed 2``, ``--seed 3``
     - the working build of run 33
     - PASS each, 143 other windows, no marker beyond stock
   * - ``signoff run signoff/collector_900.toml`` (release 1.2's configuration, whole)
     - the working build of run 27, before the ECO
     - SIGNOFF PASS, 29 passed, in 25 minutes
   * - ``make signoff-release-1.2 SIGNOFF_CORES=10``
     - the working build of commit ``72a4be7``, run 27
     - SIGNOFF PASS for ``collector`` and ``collector_900``, 29 passed each with the record check; each grade's checks and the floorplan check passed, in 48 minutes
   * - ``make eco-bench``, ``make eco-bench-4state``, ``make eco-bench-long``
     - the working build, with the committed patches
     - 12 of 12, 12 of 12 and 2 of 2 runs passed
   * - ``make checks-bad``, ``make reports-bad``, ``make views-check-bad``
     - the working build of run 33
     - every check failed on its bad inputs, as it must

Not run on this release: the protocol models (``make model``, ``make
model-wrap``), whose protocol the ECO does not touch, ``make tree-paths``
(the tree stage is run 27's) and ``make hold-breakdown`` (the ECO adds no
hold cell). ``make checks-bad`` ran before the bench patch landed, which
none of its cases reads.
