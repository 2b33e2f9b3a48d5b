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
``7_eco.def`` beginning ``98fda8c0``). It took about 65 minutes::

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

Release run
-----------

On a fresh clone of ``97f05fd`` itself, beside the locked limits, with an
empty build folder and an empty ``HOME``, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=10`` rebuilt synthesis and the layout
to GDS, and the DEF equals run 39's byte for byte (checksum beginning
``98fda8c0``). Both configurations ended with ``SIGNOFF PASS`` at the
release bars, with the record check comparing every figure against
``runs/signoff.csv`` and the pending list holding the hold-cell row::

   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS collector_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each grade's own checks (SLVT share, drop at the monitor, idle power, scan
shift, reset from an unknown state) and the floorplan check with the
spare-cell items (14 of 14) passed, and the target ended with exit status 0
after 71 minutes::

   signoff: every grade's sign-off run and checks, and the floorplan check, passed for the release

CI
--

``.ci/run`` on a clean checkout of ``97f05fd``, with an empty ``HOME``,
passed in 14 minutes 10 seconds, beside the release run below: the lock,
design and bench checks of both grades, mutants and coverage at 800 MHz,
the flow through global placement, the placed netlist's proof, the early
runs of both grades and the floorplan check with the spare-cell items::

   check_floorplan: spare_reach passed (farthest register u_queue0.qr_data1\[49\]$_DFFE_PP_ at 31.5 um from a cluster, at most 40.0 um)
   ci: all checks passed

DRC draws
---------

The deck judges 143 of the die's 714 windows a run. On run 39 the default
draw of each record run found no marker beyond stock. ``signoff run
signoff/collector.toml --only drc --seed 2`` on the same layout passed (3 of
3 items, 143 windows), and so did ``--seed 3`` (3 of 3 items, 143 windows). How many distinct windows the three draws
cover together was not computed.
