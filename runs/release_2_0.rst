Release 2.0
===========

Release 2.0 is the re-spin with the alert hold in the RTL, the clone gates
on early branches, the data inputs' delay cells and the spare cells, on the
layout of run 39.

Record runs
-----------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran on the build
folder of commit ``d055d9d``. The flow had been rebuilt there from an empty
stage folder and gave the DEF of run 39 byte for byte (checksum of
``7_eco.def`` beginning ``98fda8c0``). It took 67 minutes::

   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS collector_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan check and the 900 MHz grade's own checks passed. The 800 MHz
grade's own checks failed at the scan trace, which counted the 88 spare
flops as scan flops on no chain::

   scan trace: FAIL, 88 scan flops lie on no chain, for example spare_c0_sdfh_0 spare_c0_sdfh_1 spare_c10_sdfh_0

The trace now exempts ``spare_*`` by name (commit ``ae11c81``), and ``make
checks GRADE=800`` then passed on the same build: SLVT share 3.93%, drop at
the monitor 0.549% and 0.573%, idle power 5.85% of full load, scan shift
through all 8 chains, no control output unknown after reset.

.. list-table:: Record figures
   :header-rows: 1

   * - Figure
     - 800 MHz
     - 900 MHz
   * - Setup at SS (ps)
     - +179.8
     - +40.8
   * - Hold at FF (ps)
     - +7.3
     - +7.3
   * - Port skew at SS (ps)
     - 44.3 (at most 62.5)
     - 44.3 (at most 55.6)
   * - Power on the workload (mW)
     - 75.05
     - 79.93
   * - IR drop, VDD and VSS
     - 0.55%, 0.57%
     - 0.56%, 0.58%
   * - Clock latency and skew (ps)
     - 547.2, 75.5
     - 547.2, 75.5
   * - Cells after synthesis, placed
     - 52,678, 64,826
     - 52,678, 64,826

Not yet recorded here at this commit: the release run on a clean clone, the
DRC draws of seeds 2 and 3, the views of both grades and the CI time.
