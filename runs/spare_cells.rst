Spare cells: trial on the placed design
=======================================

The spare clusters of the floorplan page (Spare cells) were tried on copies
of two placed databases before the placement stage takes them, two
successive builds of that stage known by the sha256 of their ``3_place.def``:
placement A (61,082 cells, 21,137 registers, ``fa6240afcdf4``) and placement
B (61,519 cells, 21,142 registers, ``36c30db923d6``). Each
trial read ``3_place.odb`` with the placement stage's libraries and
constraints, ran ``flow/spare_cells.tcl`` and the stage's constraint check,
legalized with ``detailed_placement`` and wrote a DEF, a netlist and a
database::

   spare cells: seeds, farthest register 34.2 um from its cluster
   spare cells: round 0, farthest register 31.5 um from its cluster
   spare cells: round 1, farthest register 31.2 um from its cluster
   spare cells: 44 clusters, 660 cells, 79.5 um2, farthest register 31.2 um from its cluster's seed
   place: check_setup clean in mode func

The floorplan check then ran on each DEF, the early sign-off run on each
(``signoff run signoff/collector.toml --early DEF -j 4``, and
``collector_900.toml`` on B), and the clock tree stage on copies of both
placements with and without spares.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement A
     - Placement B
   * - Clusters, cells
     - 44, 660
     - 44, 660
   * - Spare cells in the placed design
     - 1.07% of 61,742
     - 1.06% of 62,179
   * - Spare area
     - 79.5 um2
     - 79.5 um2
   * - Design area before and after
     - 38,117 and 38,197 um2
     - 38,157 and 38,236 um2
   * - Utilization of the core (68,524 um2)
     - 55.63% to 55.74%
     - 55.68% to 55.80%
   * - Farthest register from a cluster, after legalization
     - 31.4 um (limit 40)
     - 30.3 um (limit 40)
   * - Floorplan check
     - 14 passed, 0 failed
     - 14 passed, 0 failed
   * - Early sign-off run, 800 MHz
     - PARTIAL, 5 passed
     - PARTIAL, 5 passed
   * - Early sign-off run, 900 MHz
     - not run
     - PARTIAL, 5 passed

The early run judged the spares in these items, and none needed a
pending row or an exception:

* placement: every cell, spares included, within 30 um of a tap
  (``61742 of 61742 cells`` on A);
* constrained, ``views``: every spare cell has a timing view;
* constrained, ``clock`` and ``registers``: ``0 register clock pins have no
  clock`` and ``0 registers are clocked in no mode``, in both modes;
* constrained, ``endpoints``: ``0 endpoints are unconstrained``, with the
  flops' D, SI and SE on tie cells;
* exceptions: the same 11 exceptions, 526 excepted endpoints, none new.

A copy of A with one spare flop's clock pin moved onto its cluster's low
net also passed the early run (constrained 19 of 19), so the early run does
not see a spare flop without a clock. The floorplan check does
(``spare_isolation``), and ``make floorplan-check-bad`` holds it to that.

The placed netlist of A with spares was proved equal to the one without
them by the equivalence checker, with registers matched freely and
``scan_en`` held at 0, in 5 s.

Bad inputs
----------

``make floorplan-check-bad`` on B's DEF with spares edits two copies and
runs the check on each:

.. code-block:: text

   check_floorplan: monitor_halo FAILED (1 instances within 3.0 um of u_monitor, such as spare_c2_inv_0)
   check_floorplan: scan_chains FAILED (..., 1 faults, such as 1 of 21143 scan flops are on no chain)
   check_floorplan: spare_clusters FAILED (38 clusters of 568 cells, 44 wanted)
   check_floorplan: spare_kinds FAILED (2 faults, such as cluster 0 has 0 of 1 TIEHIx1_ASAP7_75t_R)
   check_floorplan: spare_reach FAILED (farthest register u_ingress0.beat_data\[2\]\[34\]$_DFFE_PP_ at 109.5 um ...)
   check_floorplan: spare_keepout FAILED (1 spares in a halo or keep-out, such as spare_c2_inv_0 within the halo of u_monitor)
   check_floorplan: spare_isolation FAILED (3 faults, such as spare_c3_tielo/L drives extra_c3_sdfh_0)
   check_floorplan: spare_isolation FAILED (1 faults, such as spare_c0_sdfh_0/CLK is reached by no clock port)
   bad input: the floorplan check failed on every case, as it must

The renamed flop (``extra_c3_sdfh_0``) shows that the chain item exempts
spares by name only.

Clock of the spare flops
------------------------

Three ways of choosing the spare flops' clock were built into trees on A,
with the tree stage of the flow (``-max_skew 30``) on copies. The first
traced the clock of the 16 nearest registers through their bank clock gates
up to the unit gate, which put flops straight on a unit net far from that
net's other direct sinks. The tree got about 97 ps later. Taking only
registers that hang straight on a unit gate, which the script now does,
cost 14 to 17 ps, and hanging each flop on its nearest register's own (bank
gated) net 20 to 26 ps.

.. list-table::
   :header-rows: 1

   * - Tree of ``clk`` on A
     - Latency (ps)
     - Skew (ps)
     - Wire (um)
     - Setup after the tree (ps)
     - Setup, hold after repair (ps)
   * - No spares
     - 432.5 to 464.7
     - 32.2
     - 44,149
     - +3.3
     - +19.1, +8.2
   * - Unit gate, traced through bank gates
     - 529.0 to 562.5
     - 33.5
     - 45,079
     - -2.5
     - not kept
   * - Unit gate of registers straight on one
     - 449.9 to 478.5
     - 28.6
     - 45,178
     - -74.7
     - +18.1, +7.0
   * - Nearest register's own net
     - 458.4 to 484.4
     - 26.0
     - 44,965
     - -14.7
     - +13.8, +7.3

The miss of -74.7 ps after the tree is not a spare path. The chain order by
the tree had linked ``u_tracker.engine_width[0]`` to a flop of the output
stage 175 um away, which loaded its output with 34 fF (2.6 fF without
spares) at the start of a long compare::

   478.88   clock network delay (propagated)
   3  33.57  253.12  732.00 v u_tracker.engine_width[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   407.94 1518.94   clock network delay (propagated)
   -70.53   slack (VIOLATED)

Every one of these trees has such links: 190, 197 and 192 scan links over
50 um, and the longest 262, 211 and 241 um, without spares, with the unit
clock and with the nearest register's net. Which link lands on a path with
little slack changes with any change of the tree, and repair mended it.

On B the clock tree stage gave:

.. list-table::
   :header-rows: 1

   * - Tree of ``clk`` on B
     - Latency (ps)
     - Skew (ps)
     - Wire (um)
     - Setup after the tree (ps)
     - Setup, hold after repair (ps)
   * - No spares
     - 472.0 to 505.6
     - 33.5
     - 41,581
     - -31.4
     - +14.3, +7.1
   * - Spares
     - 470.9 to 500.9
     - 30.0
     - 42,421
     - -54.7
     - +10.1, +7.2

On B the spares left the tree's latency as it was, but the setup miss after
the tree grew by 23 ps. In a session of each tree database the worst
endpoint is the enable of ``u_ingress3``'s clock gates from ``eng3_valid``
(-73.1 ps with spares, -49.6 ps without), a port path against the clock of a
gate, which moves with every change of the tree. Both met setup and hold
after repair. The bar of -56 ps for the tree stage held, and the tree paths
report's limit of -40 ps did not with spares.

Scan chain order
----------------

The tree stage's chain ordering maps each scan input to the cell that
drives it, and stopped on the first trial::

   scan reorder: spare_c0_tielo drives two chain elements

Both spare flops of a cluster take SI from the cluster's one tie cell. The
trees above ran with the ordering skipping every instance named
``spare_*``, which the flow needs wherever the spares are added before it.

Not checked
-----------

The trials ran only to the clock tree stage on copies. No routed layout
with spares exists yet, so routing of the tie nets, the whole sign-off
(structure, equivalence with the synthesized netlist, clocks, electrical,
slack, DRC and LVS) and the hand-off views with spares are unchecked. No
change was made through a spare.
