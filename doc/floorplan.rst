Floorplan
=========

The collector is laid out flat on a die 1.6 times as tall as it is wide. Its
18 SRAMs stand upright in three rows of three back-to-back pairs, the monitor
sits in the west channel of the middle row, the engine ports enter on the west
edge and the filter port leaves on the east edge. The layout scripts in
``flow/`` compute every size below from the netlist and from
``flow/settings.tcl``, so a new netlist moves the edges but keeps the
structure. The figures on this page are those of the current netlist (51,954
cells, 21,137 flops), the netlist of the RTL freeze.

.. figure:: floorplan.png
   :width: 500
   :alt: Placed design with the SRAMs, their halos, the monitor and the pin groups

   The placed design of the signed-off layout (run 21, ``7_eco.def`` of
   commit ``1b5d294``), drawn by ``make floorplan-picture`` without wires, grid,
   fill or taps. Standard cells are blue and SRAMs green. Orange marks the
   halo of each macro, where the rows are cut. The monitor is red, with its
   routing keep-out hatched, and the pin groups are named beside their edges.

Outline and rows
----------------

The core is sized from the starting utilization of 54%, defined as the
standard-cell area after the scan swap plus the area of all 19 macros, over
the core area. The die keeps a margin of 1.62 um (six rows) around the core,
and its height is 1.6 times its width. The die width *w* is the root of
(*w* - 3.24)(1.6 *w* - 3.24) = core area. The core is then rounded to whole
sites (0.054 um) and rows (0.27 um). Since the RTL freeze the core keeps the
size that this gave on the frozen netlist (``frozen_core`` in the settings),
and the stage still prints the size that the utilization would ask for.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after the scan swap
     - 11,580 um2
   * - 18 SRAMs (16.72 x 84 um) and the monitor (14 x 10 um)
     - 25,421 um2
   * - Core area at 54%
     - 68,523 um2
   * - Core
     - 206.334 x 332.100 um, 1,230 rows of 3,821 sites
   * - Die
     - 209.574 x 335.340 um, aspect 1.6001
   * - Starting utilization
     - 54.00%

The plan estimated 6,200 um2 of cells and a core of about 191 x 306 um. The
first netlist has 1.9 times that cell area, so the core is 8% wider and
taller than planned.

Macros
------

Each SRAM pair is two macros back to back, so that each macro's pin edge
faces a channel: the west macro of a pair is placed R0 (pins west), the east
one MY (pins east). The two stand 74 nm apart. Each macro's obstruction
covers M4 to its edge and its M4 supply pins end 48 nm short of it, so
abutted macros break the 72 nm spacing of wide M4. The script takes that
spacing from the technology and rounds the east macro's place up to whole
sites. The macros are found by their wrapper instance path, as
listed in ``macro_map`` of the settings.

.. list-table::
   :header-rows: 1

   * - Row (y, um)
     - Pair A (x = 27.648)
     - Pair B (x = 98.874)
     - Pair C (x = 160.488)
   * - North (248.40)
     - ``u_queue0``
     - ``u_line_store`` banks 0, 1, buffer 0
     - ``u_line_store`` banks 2, 3, buffer 0
   * - Middle (131.76)
     - ``u_queue1``
     - ``u_queue2``
     - ``u_left_store``
   * - South (15.12)
     - ``u_queue3``
     - ``u_line_store`` banks 0, 1, buffer 1
     - ``u_line_store`` banks 2, 3, buffer 1

The columns are derived from west to east:

* Pair A starts after a west strip of 26 um, which holds the four
  ``engine_ingress`` units beside their pins.
* Pair B starts 5 um east of the monitor's halo, which leaves room for the hold
  buffers of ``u_queue2``'s inputs (about five for each input). Channel AB is
  then 37.71 um wide. The script stops if it falls below 27 um.
* Pair C ends 14 um short of the core's east edge, which leaves a strip for
  the output stage and the filter port registers. Channel BC, which holds the
  readout, the lanes and the tracker, takes the rest (28.10 um). The script
  stops below 14 um.

The rows are derived from south to north. The south row starts 13.5 um above
the core, over the APB, crossing and reset logic by the south pins. The north
row ends at the core's top edge, and the middle row sits halfway between them.
The row channels are both 32.64 um high.

Every macro lies on a placement site and a row, and each M4 pin lies on an M4
track. Rows (0.27 um) and M4 tracks (0.048 um) coincide every 2.16 um, so a
macro can sit up to 1.08 um from its derived height, and the north row ends
1.32 um below the core's edge. Rows are cut 3 um around every macro. That is
the monitor's rule, and it also keeps each SRAM's pin edge free of cells.

Monitor
-------

The monitor's centre is fixed at 40% of the die width and 55% of its height,
at (83.830, 184.437) um. On the 2.16 um lattice above it lands at
(83.842, 184.280) um, with its pins on the west side (R0). No cell lies within
3 um of it, and its view blocks M1 to M4 over the whole cell, so only M5 and
above cross it. Its keep-out spans 73.8 to 93.8 um from the west edge, 13 um
east of pair A and 5 um west of pair B.

Crossbar tracks
---------------

The engines' writes to the line store and the left store run east from the
west strip. Over a macro only M5 to M7 are free, and of those only M6 runs
east-west. A macro row is 84 um high, which gives 1,312 M6 tracks, and the
supply straps take about 13% of them, leaving about 1,140. One engine's write
bus is about 140 wires (128 data, the address and the controls), so all four
engines crossing pair A in one row take about 560 tracks, half of what is free.
Each row channel adds about 700 M4 and 450 M6 tracks. A trial global route of
the placed design ended with no overflow and 15% of the routing resources in
use.

Pins
----

Pins are spread evenly on the tracks of their stretch of edge, 5 um from the
corners, on M4 (west and east) and M5 (south).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - Stretch (um)
     - Pitch (um)
   * - ``eng0_`` to ``eng3_``, engine 0 northmost
     - West
     - 4 x 134
     - one quarter of the edge each, 81.3 high
     - 0.576
   * - ``flt_``
     - East
     - 146
     - 7.6 to 327.8
     - 2.208
   * - ``apb_``
     - South
     - 81
     - 5.5 to 82.3
     - 0.960
   * - ``mon_alert``
     - South
     - 1
     - under the monitor, 83.9
     -
   * - ``pclk``, ``clk``
     - South
     - 2
     - at the middle, 103.8 and 104.8
     -
   * - ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - 20
     - 109.6 to 201.8
     - 4.848

At placement every input gets a buffer next to its pin, and
``flow/port_buffers.tcl`` adds one at the pin of any input whose first cell
timing repair has moved far from it, then keeps each net from a pin to its
buffer out of later repairs. The clock tree stage moves each clock port's
single buffer into the row next to its pin (``flow/clock_root.tcl``). So a
pin carries one short wire and one cell, as the block's timing models
assume (``runs/block_views.rst``). In run 24 the script added 5 buffers and
kept 780 port nets; ``apb_paddr[1:0]``, which drive nothing, and
``scan_en`` and ``test_mode``, which feed their own buffer trees, are left
as they stand.

Power grid
----------

The grid runs from the rails to M9, and the block's supply pins are its M9
straps. M5 straps over each SRAM and the monitor join their M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.27 (every row)
     - Rails
   * - M5
     - Vertical
     - 0.12
     - 5.4, and 2.16 over the macros
     - Straps, macro supply pins
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - Straps
   * - M8
     - Horizontal
     - 1.6
     - 21.6
     - Straps
   * - M9
     - Vertical
     - 1.6
     - 21.6
     - Straps and supply pins

Vias from M6 to M7 use a cut pitch of 0.34 x 0.08 um and vias from M8 to M9
one of 0.114 um, because the default via arrays break the cut spacing rules
there. Sign-off solves the static drop with the block fed over its M9 supply
pins, and the integration notes give its figures.

Scan
----

Every flop is swapped for its scan twin at the floorplan, and every clock
gate's test enable is joined to ``scan_en``. After global placement the flops
are cut into 8 chains of equal length (2,642 or 2,643), the ``clk`` flops
first and the ``pclk`` flops last, west to east. Each chain runs north up the
west half of its stripe and back south down the east half, so that it starts
and ends near the scan pins. The one chain that holds flops of both clocks
starts on one ``clk`` flop, passes into the ``pclk`` flops and back into the
other ``clk`` flops, so that every chain starts and ends on a ``clk`` flop,
whose clock times ``scan_in`` and ``scan_out``. Each change of clock domain
has a lockup latch. A synchronizer's first stage never
ends a chain. Each chain reaches ``scan_out`` through an AND gate with
``scan_en`` (``AND2x2``) and a buffer at the port, so that ``scan_out`` is 0
in functional use and never shows a flop that reset leaves unknown.

Once the clock tree is built, the tree stage orders the flops within each
chain by the tree (``flow/scan_reorder.tcl``). Each chain keeps its flops,
its lockup latches, its first and last flop and the flop ahead of each
lockup latch, since a synchronizer's first stage must drive no latch. The
others are grouped by their path from the clock pin, the branches with the latest clock come
first, and each leaf is walked from the flop nearest the last one taken.
The first flop keeps the net that it had from the chain's scan input, so
the input's port buffer stays at the pin; joining it to the port net
instead had let hold repair put cells up to 156 um from the pin (run 22,
``runs/block_views.rst``).
Neighbours then share a leaf on 17,218 of the 21,137 links (run 24), and a link
between two leaves runs from a later clock to an earlier one, which helps
hold and costs shift setup nothing. Order by place alone had cost 7,363
hold buffers on the scan links (``runs/hold_buffers.rst``). A link of more
than 40 um whose net also drives logic gets a ``BUFx2`` at its driver, so
that the functional net does not carry the link's wire (200 links in run
48, out of 21,214).

``scan_en`` drives a tree that the stitching builds by place. Each level
splits its loads in halves until every group has at most 24 loads within a
span (width plus height) of 60 um, and a load left alone goes up a level as it
is. The levels stop where no two loads fit one group, and the pin drives what
is left (1,199 buffers in 8 levels, 13 loads on the pin, with the eight
``scan_out`` gates among the loads). Case analysis holds ``scan_en`` constant
in both modes, and the router's repairs pass by constant nets, although
sign-off checks their slew. The span limit keeps each net of the tree within
the slew limit, and the placement stage then marks the tree's nets so that
later repairs keep them. Only the long net from the pin is buffered by the
repair, which takes the nets of ports under case analysis when told to (see
``tools/``).

Spare cells
-----------

The placed design holds 44 clusters of spare cells, so that a later logic
change can be made by changing metal alone. Each cluster has the same 15
cells, all RVT, in the smallest size that the flow's bar on ``*xp*`` and
``*x1p*`` cells leaves:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Instance names
   * - Scan flip-flop
     - ``SDFHx1``
     - 2
     - ``spare_cN_sdfh_0``, ``_1``
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - ``spare_cN_nand2_0``, ``spare_cN_nor2_0``, ...
   * - Inverter, buffer
     - ``INVx2``, ``BUFx2``
     - 2 each
     - ``spare_cN_inv_0``, ``spare_cN_buf_0``, ...
   * - AND-OR
     - ``AO21x1``, ``AO22x1``
     - 1 each
     - ``spare_cN_ao21``, ``spare_cN_ao22``
   * - Exclusive OR
     - ``XOR2x2``
     - 1
     - ``spare_cN_xor2``
   * - Tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - ``spare_cN_tiehi``, ``spare_cN_tielo``

The flip-flop is the register that synthesis uses everywhere, so a spare can
stand in for any register of the design. ``XOR2x2`` is used because it is
smaller than ``XOR2x1`` in this library. The kinds and counts, the number of
clusters and the reach below are set in ``flow/settings.tcl``.

The number of clusters comes from a budget of about 1% of the cells. The
final layout has about 65,000 cells, which gives about 650 spares, or 44
clusters of 15 (660 cells, 79.5 um2). That adds 0.12 point to the
utilization of the core. This figure and the reach that the placement
achieves below are those of the trial in ``runs/spare_cells.rst``.

The reach is the farthest that any register may lie from the centre of its
nearest cluster, measured by wire (the sum of the x and y distances), and it
is 40 um. It follows from the area that the clusters must serve. The rows
left between the macros' halos cover about 36,000 um2, and a cluster serves
at most a square turned by 45 degrees, of area 2 *d*\ :sup:`2` for a reach
*d*. So 44 clusters can never do better than 20 um, even on one open field.
The logic lies in channels and strips 10 to 32 um wide, where a cluster
serves a length of about 2 *d* minus the strip's width, and the placement
reaches about 31 um. The limit of 40 um leaves room for the registers to
move when the netlist changes. A wire of 40 um to a spare adds about 7 fF
with the placement's wire values, the load of about 13 flip-flop data
inputs, which a spare gate of size 1 or 2 drives.

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage adds the spares right after the scan chains are
stitched and before the constraints are checked and the design repaired and
legalized (``flow/spare_cells.tcl``). The script seeds the clusters on
registers, each at the register farthest from the clusters before it. It
then moves each cluster to the point that brings its farthest register
nearest, puts it back on its register nearest to that point, and keeps the
set with the shortest reach. Each cluster's cells are laid out in one row
at its point, and detailed placement puts them on free sites. The rows are
cut 3 um around every macro, so no spare can land in a macro's halo or the
monitor's keep-out.

Every logic input of a cluster is tied to the cluster's own ``TIELOx1``, on
the net ``spare_cN_low``. The outputs stay open, without a net, and the
``TIEHIx1`` output stays open too, as a logic one that a change can take.
A flip-flop's D, SI and SE are tied low like the others. Its clock pin
hangs on the gated clock of its region: of the 16 nearest registers that
hang straight on a unit clock gate, not behind a bank gate, it takes the
gate that most of them share. The clock tree stage then builds the tree to
it like any other sink, and the spare runs whenever its unit works. A tied
clock would leave the flip-flop without a clock, and a change that takes it
would need a new clock branch.

The spare gates, the tie cells and the tie nets are marked so that repair
and optimization leave them alone. The spare flip-flops are not marked,
because the tree builder stops on a sink that it may not touch, and no
repair has reason to change a flip-flop without timing paths.

No spare register can reach a port or a live register. Every spare's
outputs are open, and its inputs are tied or, for a flip-flop's clock, on a
clock of the tree, so no path leaves a spare and no value enters one.
A spare flip-flop loads only 0 and drives nothing, so the netlist with
spares is equal to the netlist without them.

The spares stay off the scan chains. Stitching runs before they exist, and
the tree stage's ordering of the chains and the floorplan check both pass
by every instance named ``spare_*``. Note that the ordering must skip them
by name, because two spare flip-flops of one cluster share a tie net on SI.

Using a spare in a change
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change takes the nearest cluster with the cells it needs. It
removes the tie wires from the spare's inputs, which the router laid on M2
and above, and routes the new nets to the spare's pins and from its outputs.
A spare flip-flop keeps its clock, or has its clock pin moved to another
clock net of the tree nearby. The base layers of every cell, from the wells
to the contacts, and all of M1 stay as they are, because M1 holds the
cells' pins and the rails and the router lays no wire on it. The change may
use V1 to reach a pin, and M2 to M7 with the vias between them, which are
the signal layers. M8 and M9 hold only the power grid and stay too.

Routing
-------

Signals may use M1 to M7, and the router takes M2 to M7 for them and M4 to M7
for clock nets. M1 holds the cells' pins, and a router wire on M1 beside a
pin's contact breaks the rule that a V0 lands on M1 of exactly its width.
Global routing takes a quarter off the capacity of every layer, which leaves
room for the detailed router, and the stage stops on any overflow. Setup,
hold, slew and capacitance are then repaired on the global routes, the changed
nets are routed again and the database is saved as ``5_1_grt.odb``. The ASAP7
technology has no antenna rules, so the antenna check finds nothing to repair.

.. list-table:: Routing of the current netlist
   :header-rows: 1

   * - Quantity
     - Value
   * - Global routing overflow
     - 0 (81 gcell edges over the reduced capacity, each with free tracks)
   * - Signal wire
     - 1,019,632 um, none on M1
   * - Vias
     - 867,555
   * - Router markers after detailed routing
     - 0

The final stage fills every row with the filler cells of each threshold
voltage, since a filler of one flavour does not fit the implant of another,
and connects the supplies of every cell that the flow added. The GDS is
streamed from the DEF with the cells' own layouts. The SRAMs and the monitor
have no layout in the PDK and stay empty cells, which sign-off reads as
black boxes.

ECO
---

The ECO stage works on the routed and filled database. It extracts the wires,
takes the fillers out, repairs slew, capacitance and setup, and repairs hold
to a margin of 5 ps. Slew and capacitance are also timed in a third mode
without constraints, because the timer passes by the nets that case analysis
holds constant, such as those behind ``test_mode``. Every cell that kept its
master is locked while the new and resized cells are legalized, the wires of
every net at a changed cell are removed, and those nets alone are routed
again. The rows are then filled again. The stage writes ``7_eco.odb``,
``.def``, ``.v`` and ``.gds``, which is the layout that sign-off reads. On the
current netlist it resized 3 drivers for slew, added 297 hold buffers and
routed 708 nets again.

A functional change to a frozen release runs as a stage of its own,
``flow/eco_NAME.tcl``, which reads ``7_eco.odb`` and writes its layout to
``build/NAME/flow/``. You select it with ``ECO=NAME``, and every target
then judges that layout. Main holds no such change. Release 1.3's alert hold
was one, and its stage, patches and sign-off configurations stay at commit
``d98b67c`` (``runs/eco_alert_hold.rst``).

Views for the next level
------------------------

``make block-views`` writes the views of the block into
``build/flow/views/`` (``views_900/`` with ``GRADE=900``) from
``7_eco.odb``, and with ``ECO=NAME`` into ``build/NAME/flow/views/`` from
that change's final database. Each timing model is written
in a session of its own with one corner's libraries, from the SDC without its
driving cells, because a driver on the clock port would be counted into every
arc of the model. The abstract closes every used layer over the whole block,
since the writer's default left gaps between shapes and blocked the router's
access to some pins. ``make views-check`` checks the views (see the checks
page).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``collector.lef``
     - abstract of the block
   * - ``collector.v``
     - netlist without filler cells
   * - ``collector_func.sdc``, ``collector_shift.sdc``
     - the constraints of each mode, with the port budgets referred to the tree
   * - ``collector_SS.lib``, ``collector_TT.lib``, ``collector_FF.lib``
     - timing models
   * - ``collector_SS.spef``, ``collector_TT.spef``, ``collector_FF.spef``
     - parasitics of each corner (ASAP7 has one set of extraction rules)
   * - ``collector.gds``
     - the layout

Running the flow
----------------

You build the layout with make, one stage at a time. Each target runs the
stages before it whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/flow/``
   * - ``make floorplan``
     - ``2_floorplan.odb`` and ``.def``: outline, macros, taps, pins, grid, scan swap
   * - ``make place``
     - ``3_place.odb``, ``.def`` and ``.v``: placement, scan chains, repair
   * - ``make cts``
     - ``4_cts.odb`` and ``.def``: clock trees, repair of setup and hold (see the clocking page)
   * - ``make route``
     - ``5_1_grt.odb`` after global routing and repair, ``5_route.odb`` and ``.def`` after detailed routing
   * - ``make final``
     - ``6_final.odb``, ``.def`` and ``.gds``: fill and supply connections
   * - ``make eco`` or ``make layout``
     - ``7_eco.odb``, ``.def``, ``.v`` and ``.gds``: the last repairs, the final layout that sign-off reads
   * - ``make eco-layout ECO=NAME``
     - ``build/NAME/flow/NAME.odb``, ``.def``, ``.v`` and ``.gds``: a functional change on ``7_eco.odb`` (none on main)
   * - ``make block-views``
     - ``views/``: the abstract, the netlist, the SDC of each mode, Liberty and SPEF at SS, TT and FF, and the GDS
   * - ``make floorplan-check``
     - the checks of this page on the placed design and the settings, and with ``ECO=NAME`` again on that change's final DEF
   * - ``make floorplan-check-bad``
     - the same checks on copies of ``3_place.def`` with broken spares, each of which must fail (``build/checks/floorplan_bad/``)
   * - ``make flow-pictures``, ``make layout-picture``
     - a picture of each stage, and ``layout.png``, a small one of the final layout
   * - ``make floorplan-picture``
     - ``floorplan.png``, the placed design with the macros' halos and names (``FLOORPLAN_PICTURE_DEF``, by default the final layout)

A stage is run again only when the content of one of its inputs changes, not
its date. A stage stops with an error on a constraint that matches nothing,
an unconstrained endpoint, an illegal macro placement or a supply shape that
is not connected. Logs are in ``build/flow/logs/``, and the tools that run
each stage are listed in ``tools/``.

The floorplan check holds the placed design and the settings to these targets:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Starting utilization
     - 54% within one point, on the floorplan
   * - Aspect
     - 1.6 within 0.5%
   * - Monitor centre
     - 40% and 55% of the die, within 1.08 um
   * - Monitor halo and view
     - no instance within 3 um, M1 to M4 blocked
   * - Pin sides
     - as in the table above, engines in order north to south
   * - SRAM orientation
     - R0 or MY, pin edge facing at least 5 um of core, back on its partner
   * - Scan chains
     - 8 chains from ``scan_in`` to ``scan_out``, lengths within 1%, every scan flop but the spares on one, no spare on any, a latch at every change of clock
   * - Spare clusters
     - 44 clusters named ``spare_cN_*``, each with every kind and count of the settings
   * - Spare reach
     - every register within 40 um of a cluster's centre, by wire
   * - Spare keep-out
     - no spare within 3 um of a macro or the monitor
   * - Spare isolation
     - every spare input on a tie cell of its own cluster, or a flip-flop's clock on a clock from a port, and no output that reaches a port or a cell outside its cluster
   * - Signal layers
     - M1 to M7
