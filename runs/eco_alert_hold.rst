Alert hold ECO on run 27
========================

The alert hold ECO's patches, layout stage and sign-off configurations are
kept at commit ``d98b67c`` and left main in release 2.0, whose RTL holds
the alert.

The alert hold of release 1.3 is a functional ECO on release 1.2's routed
database (run 27, ``build/flow/7_eco.odb``). ``make eco-layout`` runs
``flow/eco_alert_hold.tcl``, which reads that database and writes
``build/alert_hold/flow/alert_hold.{odb,def,v,gds}``. The change itself is
described in the ECO's page (``eco/alert_hold/change.rst``).

What the stage does
-------------------

The script finds its objects by query: the monitor, the alert register
``u_monitor_ctrl.mon_alert``, the gate that loads it (an AND3 of the
monitor's alert and two reset terms), the enable register and the unit's
scan links. It adds the hold counter's five scan registers, named as
synthesis of the patched RTL names them, and 18 gates at the alert register.
The old AND3 stays; its alert input moves to an OR of the alert and the
count being non-zero. The fill of a 12 um window around the alert register is
taken out, the new cells alone are legalized with every other cell locked and
a placement blockage over the monitor and its 3 um keep-out, and every fill
cell that no new cell overlaps is put back under its own name and place. The
registers enter the chain at the link between two of the unit's registers
nearest to them, hang on the clock leaf of that link's start and on the
scan enable of its end, and the 30 nets whose pins changed are routed
incrementally. From the stage log of run 33::

   eco: alert register u_monitor_ctrl.mon_alert$_SDFF_PP0_ loads _078945_ (AND3x2_ASAP7_75t_R), reset terms net7714 _027237_, alert _023412_
   eco: 5 registers chained between u_monitor_ctrl.mon_alert$_SDFF_PP0_ and u_monitor_ctrl.draining\[1\]$_SDFF_PP0_, clock clknet_leaf_0__023432_, scan enable scan_en_buffer_0_547_out
   eco: 23 cells added, 0 removed, 0 resized, 0 moved; 132 fill cells removed and 5 added
   [INFO DRT-0199]   Number of violations = 0.

Runs
----

Runs 28 to 33 ran through ``make eco-layout`` on the same run 27 database,
each in about 50 s at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 28
     - first run, fill taken out of a 16 um window and not put back
     - stopped at ODB-0373: the scan enable nets are kept from repairs (dont_touch), so the new registers could not join one; 3,382 fill cells had been taken out
   * - 29
     - scan enable freed while the registers join it; fill put back; registers on the clock leaf of the link's end
     - routed clean; hold -3.2 ps at FF in shift mode on the link from ``mon_alert`` to the first new register, whose clock arrives 37 ps later on the other leaf
   * - 30
     - registers on the clock leaf of the link's start
     - hold +7.3 ps; sign-off's structure and frozen checks could not read the netlist, because a new cell and a new net shared a name
   * - 31
     - nets named apart from cells
     - frozen 5 of 5 (7 of 7 with the clock tree); the proof of the final netlist against the patched RTL had not ended after 12 minutes and was stopped. Bit 4 of the count took only the alert, which equals the RTL on the counts that occur (0 to 16) but not on 17 to 31
   * - 32
     - bit 4 also takes the decrement (an AO22, 23 cells)
     - both netlists proved equal to the patched RTL; a whole sign-off run at 900 MHz failed parasitics, power and drop, because the new registers' names had plain brackets and the parasitics named them as bus bits, and failed bench, coverage, mutants and gatesim on the released bench (below)
   * - 33
     - registers named with escaped brackets, as the database names every register that is no bus
     - sign-off at 900 MHz, layout and timing checks: frozen, equiv, parasitics, slack, power, routing, ir and drc passed

Before and after
----------------

Sign-off of the 900 MHz grade, release 1.2's configuration on run 27 (a
whole run, SIGNOFF PASS, in the build of this work) against the ECO's
configuration on run 33 (``--only`` the layout and timing checks, before the
bench patch had landed). The ECO's record runs later gave the same figures
for every row:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 27)
     - Alert hold ECO (run 33)
   * - Setup slack, worst mode and corner
     - +80.2 ps
     - +80.1 ps
   * - Hold slack, worst mode and corner
     - +7.2 ps
     - +6.9 ps
   * - Power at SS
     - 79.238 mW
     - 79.239 mW
   * - Static drop
     - 0.58%
     - 0.58%
   * - Signal wire
     - 1,082,782 um
     - 1,083,124 um
   * - Vias
     - 848,406
     - 848,773
   * - Cells added, removed, resized, moved (frozen check)
     -
     - 23, 0, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 44

The worst hold path of the ECO is its own first scan link, from
``u_monitor_ctrl.mon_alert`` to ``u_monitor_ctrl.hold_count[0]`` in shift
mode at FF, on one clock leaf (+6.9 ps); release 1.2's worst,
``u_tracker.engine_seq[50]`` to ``[49]``, keeps its +7.2 ps. The frozen check counts 44 rerouted nets against the
30 that the stage routes, because the detailed router also rewired 14 neighbouring nets
to make room. The flow's own
figures, on its extraction, are +76.9 ps setup before and after, and hold
+7.4 ps before and +7.3 ps after.

At 800 MHz the record runs give +219.2 ps of setup for release 1.2 (the
record of release 1.2 in ``runs/signoff.csv``) and +219.1 ps for the ECO,
+7.2 and +6.9 ps of hold, and 74.44 mW of power in both.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on the build of
commit ``8756d7f`` ended with SIGNOFF PASS for ``collector_alert_hold`` and
``collector_900_alert_hold``, 29 passed each, in 44 minutes with each
grade's checks, the floorplan check of the placed and the final layout, and
the ECO's proofs. A first such run, on the commit before, failed gatesim on
the resynthesized netlist from a random start (the bench's fault, described
in the ECO's page) and was stopped during its 900 MHz run.

