Project checks
==============

The sign-off command judges timing, the layout, the power grid and the drop
on each rail, but some targets of the specification are the project's own to
measure. Five short checks cover them. Each one reads its input, prints what
it read and its figure, and ends with a line ``NAME: PASS`` or ``NAME: FAIL``
and a matching exit status. A check that cannot run fails: a missing file, an
unreadable line, a failed simulation or a missing figure is never a pass.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Check
     - Limit
     - Input (default)
     - Make target
   * - SLVT share
     - At most 25% of the standard cells are SLVT
     - Final layout (``FINAL_DEF`` of the Makefile, ``build/flow/7_eco.def``)
     - ``make slvt-share``
   * - Drop at the monitor
     - Static drop at most 1.5% of the supply on each rail at ``u_monitor``
     - IR results of the grade's sign-off run (``ir`` in the run's folder)
     - ``make monitor-drop``
   * - Idle power
     - Idle standard-cell power at most 15% of full load
     - Netlist and SS parasitics of the final layout, as the grade's sign-off run wrote them (``layout/final.v``, ``parasitics/SS.spef``)
     - ``make idle-power``
   * - Scan shift
     - Every one of the 8 chains shifts a pattern unchanged, apart from its own polarity
     - Netlist of the final layout (``build/flow/7_eco.v``)
     - ``make scan-shift``
   * - Reset from unknown state
     - No control output is unknown after both resets
     - Netlist of the final layout
     - ``make xreset``

``make checks`` runs all five for one speed grade. Both grades judge the
same layout, and ``GRADE`` picks the one that a check runs for:

.. list-table::
   :header-rows: 1

   * - ``GRADE``
     - Core clock
     - Functional constraints
     - Sign-off run
     - Results
   * - ``800`` (default)
     - 1.25 ns
     - ``constraints/func.sdc``
     - ``build/signoff/collector``
     - ``build/checks``
   * - ``900``
     - 1.111 ns
     - ``constraints/func_900.sdc``
     - ``build/signoff/collector_900``
     - ``build/checks_900``

For example, ``make checks GRADE=900`` checks the 900 MHz grade. Each check
prints the grade and the clock that it ran at. The SLVT share and the scan
shift do not depend on the core clock, so they give the same result in both
grades. Each input can be given on the command line (``SLVT_INPUT``, ``MONITOR_DROP_RUN``,
``MONITOR_DROP_LAYOUT``, ``IDLE_POWER_NETLIST``, ``IDLE_POWER_PARASITICS``,
``SCAN_NETLIST``, ``XRESET_NETLIST``), so you can run a check on an earlier
stage before the final layout exists::

   make slvt-share SLVT_INPUT=build/synth/collector.v
   make scan-shift SCAN_NETLIST=build/flow/3_place.v
   make idle-power IDLE_POWER_NETLIST=build/flow/3_place.v IDLE_POWER_PARASITICS=build/flow/3_place.def

The sign-off inputs come from the grade's sign-off run, where ``make
signoff`` puts them. For a sign-off run with another output folder, give that
folder as ``SIGNOFF_OUT`` (``make monitor-drop SIGNOFF_OUT=build/signoff/final``).
Both checks that read the sign-off run fail unless the layout that the run
exported (``layout/final.def``) is the final layout, byte for byte. Dates do
not serve, because the flow may write the same layout again.

The simulations use cell models built from the slow-corner Liberty of the kit
(``make checks-models``). Clock gates, whose Liberty has no function, get a
latch model, and taps, fill and decap get empty ones. The SRAM model is the
kit's, with its write corrected, because the kit's model ORs the new word into
the old one.

SLVT share
----------

The script counts the instances of a flat netlist or of the components of a
DEF by the threshold-voltage suffix of their cell (``_ASAP7_75t_SL`` for SLVT).
Taps, fill and decap have no function and are left out, and so are the macros.
The share is SLVT cells over all remaining standard cells. A netlist with more
than one module fails, because its instances cannot be counted flat.

Drop at the monitor
-------------------

The sign-off IR check solves each supply net at the power corner of the
limits, which is SS, and writes the voltage at the supply pin of every
instance to ``ir/NET.voltage.csv``, one row an instance. The script takes the
supply from the ``nom_voltage`` of the SS Liberty (0.63 V, so the limit is
9.45 mV), reads each file by its header, and takes the rows of ``u_monitor``.
The drop on ``VDD`` is the supply less the node voltage, and on ``VSS`` the
node voltage itself. Each rail is held to the limit on its own, as the
specification does for the 3% limit of each rail.

The check fails when a file is missing, a row does not parse, the instance has
no node, or a power node lies above the supply (a file solved for another
corner). Run it after the sign-off run that measured the final layout.

Idle power
----------

The workload run of the testbench has a busy window, from the first beat of
the first CTU of row 1 to the first beat of the last CTU, and an idle window
with the engine ports quiet and the clocks running. The testbench prints both
as ``FIGURE busy_start_ns``, ``busy_end_ns``, ``idle_start_ns`` and
``idle_end_ns``. Because the testbench writes no files, ``idle_power_harness``
wraps it and dumps the ports of every cell of the netlist for one window.

``make idle-power`` runs these steps:

#. It runs the workload on the netlist in the four-state simulator, from registers at 0, with ``clk`` at the grade's period (the testbench's ``+period_ns``), and reads the windows from the log. The run must end with ``BENCH PASS``, and its first line must give the grade's period (``run workload: clk 1.111 ns`` for the 900 MHz grade).
#. It runs the workload twice more, side by side, each dumping one window and ending at its end. The idle window's run must repeat the busy window's figures of the first run, which shows that the windows fall where the first run put them.
#. OpenROAD reads the SS Liberty, the netlist, the grade's functional constraints, the parasitics and each dump. Every net with a load must have parasitics, and at least 95% of the standard-cell pins must take their activity from the dump.
#. It sums the power of the whole design and of the macros (the SRAMs and the monitor). Standard-cell power is the difference, leakage included.
#. It compares the idle standard-cell power with the busy one.

Given a DEF instead of a SPEF, the check reads the netlist from the DEF and
estimates the wires from placement, and says so. Such a figure is an estimate.
The dumps are deleted once their power is known, since the busy one of the
placed design takes about 2 GB.

Scan shift
----------

OpenROAD reads the netlist and follows each chain back from ``scan_out[N]``
through buffers, inverters, lockup latches, the scan input of every flop and
the AND gate that passes the chain to the port while ``scan_en`` is high,
until it reaches ``scan_in[N]``. The gate's other input must come
from ``scan_en`` through buffers and an even number of inverters, and each chain must pass exactly one
such gate. It counts the flops and the inversions: a
flop's ``QN`` inverts what it shifts, so a chain inverts when its flops and
inverters are odd in number. The trace fails on any other cell in the path,
on a chain that starts at the wrong port, on a scan flop that is on no chain,
and on a flop without a scan input.

The testbench then holds ``test_mode`` and ``scan_en`` high, drives ``clk``
and ``pclk`` from one 100 MHz clock as the tester does, and shifts a
different 96-bit pseudo-random pattern into each chain. After as many edges
as the chain has flops, every bit must appear at ``scan_out`` with the
chain's polarity. A chain that is one flop short or long, or two chains that
are swapped, cannot match.

Reset from unknown state
------------------------

The four-state simulator starts the netlist with every register and SRAM
word unknown. Both clocks run from the start at their functional periods,
``clk`` at the grade's period (the testbench's ``+period_ns``, 1.25 ns unless
given), both resets are held low for 8 ``pclk`` cycles and then released, and every
other input is held idle (``test_mode`` and ``scan_en`` low). From the release
on, for 32 ``pclk`` cycles, every ``clk`` edge samples ``eng0_ready`` to
``eng3_ready``, ``flt_valid``, ``mon_alert`` and ``scan_out``, and every
``pclk`` edge samples ``apb_pready`` and ``apb_pslverr``. One unknown bit
fails the check. A chain ends on whatever flop lies last in place, and most
flops have no reset, so the stitching gates each ``scan_out`` with
``scan_en``: with ``scan_en`` low, ``scan_out`` is 0.

Floorplan check
---------------

``make floorplan-check`` holds the placed design and the layout settings to
the floorplan and scan targets, and ``make signoff`` and CI run it too. Each
item prints ``check_floorplan: ITEM passed`` or ``FAILED`` with its figure,
and the floorplan page gives the target of each. Five items judge the spare
cells, which are named ``spare_cN_*`` by cluster:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - What passes
   * - ``spare_clusters``
     - The number of clusters is that of the settings
   * - ``spare_kinds``
     - Every cluster holds each kind of spare in the count of the settings
   * - ``spare_reach``
     - Every register lies within the settings' reach of a cluster's centre, by wire
   * - ``spare_keepout``
     - No spare lies in a macro's halo or the monitor's keep-out
   * - ``spare_isolation``
     - Every spare input is on a tie cell of its own cluster, a spare flip-flop's clock comes from a clock port, and no spare output reaches a port or a cell outside its cluster

The other items are ``utilization``, ``aspect``, ``monitor_centre``,
``monitor_halo``, ``monitor_obstruction``, ``pin_sides``,
``macro_orientation``, ``scan_chains`` (which exempts the spare flip-flops
by name and fails any other scan flip-flop off a chain) and
``routing_layers``. ``make floorplan-check-bad`` shows the spare items
failing (see Bad inputs).

Hand-off views
--------------

``make views-check`` checks each view that ``make block-views`` writes, as
the integrator of the decoder core will use it. It builds the views first if
the layout has changed, runs seven checks one after the other, goes on when one
fails, and ends with ``views check: N of 7 checks passed``.

Each speed grade has views of its own, written from the final layout of
the judged change with the grade's functional constraints, and ``GRADE`` and
``ECO`` pick them as for the other checks. The views of the release at
800 MHz go to ``build/flow/views`` and their logs and figures to
``build/checks/views``. Those of the 900 MHz grade go to
``build/flow/views_900`` and ``build/checks_900/views``. A change named with
``ECO=NAME`` writes its views beside its own layout, in
``build/NAME/flow/views`` and ``views_900``, and its logs to
``build/checks_NAME/views`` and ``build/checks_900_NAME/views``. The views'
parasitics are extracted in OpenROAD from the
final DEF with the same rules and via resistances as sign-off's extraction
(``scripts/views_parasitics.tcl``). Both grades must pass::

   make views-check
   make views-check GRADE=900

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Target
     - What passes
     - Read by
   * - ``views-lef``
     - The abstract is the size of the die of the final DEF and has a pin for every port of the views' netlist. Engine pins are on the west edge, engine 0 northmost, filter pins on the east edge, the rest on the south edge, on M4 (west and east) and M5 (south). ``VDD`` and ``VSS`` are M9 straps over at least 90% of the height. The obstructions and pins together cover M1 to M7 over the whole block, and OpenROAD's router finds an access point on every signal pin with the block placed on the track lattice of a test top
     - OpenROAD
   * - ``views-timing``
     - Each corner's model, in a top that gives the block the budgets, drivers and loads of the constraints at the grade's clock, agrees with flat timing of the views' netlist and parasitics under the grade's functional constraints to within 3 ps, port by port. Ports with a known cause are listed apart with it, and an entry of that list that explains no difference at any corner fails the check
     - OpenROAD, Tcl
   * - ``views-netlist``
     - The views' netlist is proved equal to the judged change's RTL (the patched RTL of an ECO) with ``scan_en`` held low, taps left out
     - the equivalence checker
   * - ``views-sdc``
     - Both modes' SDC files read onto the views' netlist at SS, TT and FF without a warning, with both clocks and the mode's ``clk`` period (the grade's period in the functional mode, 10 ns in scan shift)
     - OpenROAD
   * - ``views-spef``
     - Each corner's SPEF reads onto the netlist without a warning, and every driver without parasitics drives nothing
     - OpenROAD
   * - ``views-extraction``
     - Each corner's SPEF has the nets of the grade's sign-off run on the same final DEF (``VIEWS_SIGNOFF_RUN``, by default the grade's sign-off folder), and its total capacitance and resistance lie within 0.1% of that run's ``parasitics/CORNER.spef``. A line of a form that the extractor does not write, a missing file or a run of another layout fails
     - Tcl
   * - ``views-monitor``
     - The monitor's views hold the power team's figures in every corner (below)
     - OpenROAD

The timing check compares these figures for every port, each for a rising
and a falling pin, with times from the clock edge at the clock port:

* the setup requirement, the period less the latest arrival at the input that its checks allow,
* the hold requirement, the earliest arrival that they allow,
* the latest and the earliest arrival at each output,
* the capacitance that each clock port drives.

The flat side reads the constraints as sign-off does, with each budget
referred to the register nearest the mean clock arrival. The top times the
model with the uncertainty and the 5% derate of the constraints, and takes
each budget from the mean clock arrival that the flat side measured, which the
check prints. Both sides must run ``clk`` at the grade's period, and the
check fails when either does not. The port budgets are the same in both
grades, while the period and the bound on ``rst_n`` follow the grade. The differences whose cause is known are listed in
``scripts/views_timing_compare.tcl`` with the cause, and the integration notes
explain them.

The monitor check reads ``views/droop_monitor.lef`` and each corner's Liberty
and times a top that holds only the monitor, clocked at the grade's period. The specification gives one set
of figures for every corner, and each corner's view must hold all of them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Specified
   * - Size
     - 14 x 10 um
   * - Pins
     - ``clk``, ``enable``, ``threshold[7:0]``, ``code[9:0]``, ``alert``, on M4 at the west edge, and ``VDD``, ``VSS``
   * - Obstruction
     - M1 to M4 over the whole cell
   * - Clock pin
     - a clock pin of 4 fF
   * - Setup and hold of ``enable`` and ``threshold``
     - 100 ps and 30 ps
   * - Clock to output of ``code`` and ``alert``
     - 240 ps
   * - Power from the core supply
     - 0.4 mW

Bad inputs
----------

Every check has been seen to fail. The inputs are in ``tests/cases``, and
``make checks-bad`` runs each check on them and succeeds only when every one
fails. The views checks need the views, so ``make views-check-bad`` runs
them apart, on edits of the current views that the scripts in
``tests/cases/views`` make. ``make checks-bad`` takes only the monitor's
case, which needs no layout. Both targets take ``GRADE`` and write into that
grade's folders, and each must pass for both grades.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Input
     - Failure
   * - ``slvt-share-bad``
     - ``slvt_heavy.v``, half of its cells SLVT
     - 50% of the standard cells are SLVT
   * - ``monitor-drop-bad``
     - ``monitor_drop/over``, 12.6 mV at the ``VDD`` pin of the monitor
     - 2% of the supply on ``VDD``
   * -
     - ``monitor_drop/garbled``, a row whose voltage is not a number
     - The row does not parse
   * - ``idle-power-bad``
     - ``idle_power/over``, window runs and power files with idle at 19% of full load
     - Over the 15% limit
   * -
     - ``idle_power/failed``, a workload run with an error
     - The windows are not taken from a failed run
   * - ``scan-shift-bad``
     - ``scan_broken.v``, the first flop of chain 4 shifting in a constant
     - The trace stops at the tie cell
   * -
     - ``scan_gated.v``, a clock gate whose test enable is tied low
     - Chains 2 and 7 shift nothing
   * -
     - ``scan_ungated.v``, chain 3 reaching ``scan_out`` through a buffer in place of the gate
     - The trace finds no gate with ``scan_en`` on chain 3
   * - ``xreset-bad``
     - ``xreset_unreset.v``, ``flt_valid`` from a flop without reset
     - ``flt_valid`` stays unknown
   * - ``views-lef-bad``
     - the abstract with ``eng1_valid`` moved to the east edge
     - ``eng1_valid`` is on the east edge
   * - ``views-timing-bad``
     - the SS model with the setup tables of ``eng0_valid`` raised by 50 ps
     - ``eng0_valid`` differs from flat timing by 50 ps
   * - ``views-explained-bad``
     - an explanation entry for ``flt_ready``, whose model agrees with flat timing
     - the entry explains no difference
   * - ``views-netlist-bad``
     - the views' netlist with the output buffer of ``eng0_ready`` turned into an inverter
     - The proof fails
   * - ``views-sdc-bad``
     - ``views/sdc_unknown.sdc``, a port and a register that the block lacks
     - The reader warns of both
   * - ``views-spef-bad``
     - the SS SPEF without its first net
     - A driver with loads has no parasitics
   * - ``views-parasitics-bad``
     - a copy of ``setRC.tcl`` without the V6 via resistance
     - Signal wires cross V6, which has no resistance
   * - ``views-extraction-bad``
     - the SS SPEF with a net left out, with every resistance 1% lower, and with a section that the check does not read, a sign-off run without its SPEF, and a sign-off run of another layout
     - Each case fails for its own cause
   * - ``views-monitor-bad``
     - the monitor's SS Liberty with 250 ps from clock to output
     - The clock to output is not 240 ps

``make floorplan-check-bad`` edits copies of the placed design
(``FLOORPLAN_BAD_SOURCE``, by default ``build/flow/3_place.def``) with the
scripts in ``tests/cases/floorplan`` and runs the floorplan check on each.
It succeeds only when every item named below fails on its case.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Edit
     - Items that must fail
   * - ``spares_broken``
     - the north quarter's spare clusters removed, a tie cell removed, a spare moved into the monitor's keep-out and a spare flip-flop renamed off the ``spare_*`` exemption
     - ``spare_clusters``, ``spare_kinds``, ``spare_reach``, ``spare_keepout``, ``spare_isolation``, ``monitor_halo``, ``scan_chains``
   * - ``spare_clock_tied``
     - a spare flip-flop's clock tied low, which the early sign-off run lets pass
     - ``spare_isolation``

``tests/cases/scan_small.v`` is a small stitched netlist of eight chains with
an inverter, a lockup latch and a clock gate on them and a gate with
``scan_en`` at each end, on which the scan shift
check passes (``make scan-shift SCAN_NETLIST=tests/cases/scan_small.v``).
