Integration notes
=================

The collector is delivered as a flat hard block with the power team's droop
and temperature monitor inside it. You place it in the decoder core with its
west edge towards the entropy engines and its east edge towards the filter
pipeline.

The block comes in two speed grades of one layout, 800 MHz and 900 MHz,
which differ only in the core clock's period and the bounds that follow it
(see the constraints page). The figures on this page are those of run 48,
the layout of release 2.3. Run 48 is built by ``make eco`` from commit
``fea7c7e``, with the RTL of release 2.2 (commit ``1c32240``) and a flow
that times the early clock gates at placement, buffers scan links longer
than 40 um at their driver, and aims each queue's macros 25 ps ahead of
their write-data registers at FF. The sign-off of run 48 is recorded with
release 2.3.

The views, their checks and the port timing of run 48 come from ``make
views-check`` and ``make port-timing`` for each grade, on the views that
``make block-views`` wrote from that layout. The clock insertion, power and
drop figures come from ``make integration-figures`` for each grade, on the
same layout and the record sign-off run of that grade on it, in the same
build. Figures that differ between the grades are given for each.

``make integration-figures`` measures the clock, power and drop figures
again on the final layout and the sign-off run of one speed grade, and
writes them to a folder of that grade. ``GRADE`` picks the grade (``800``,
the default, or ``900``). The 800 MHz grade reads ``build/signoff/collector``
and writes ``build/integration``, and ``GRADE=900`` reads
``build/signoff/collector_900`` and writes ``build/integration_900``. A
functional change named with ``ECO=NAME`` adds ``_NAME`` to each folder.
``make port-timing`` takes ``GRADE`` and ``ECO`` in the same way. You can
name another layout, sign-off run and idle-power result with ``FINAL_DEF``,
``SIGNOFF_OUT`` and ``IDLE_POWER_RESULTS``, and each target fails unless the
sign-off run measured that layout. The SRAM view is typical-only and the
monitor's views are written from the power team's figures, so the timing of
the macros, the power and the drop are estimates.

Views
-----

``make block-views`` writes every view into ``build/flow/views`` from the
final layout, with the constraints of the 800 MHz grade, and ``make
block-views GRADE=900`` into ``build/flow/views_900`` with those of the
900 MHz grade. With ``ECO=NAME`` they go to ``build/NAME/flow/`` instead. The
two grades' sets differ only in the functional constraints and the timing
models. The parasitics are extracted from the final DEF with the extraction
that sign-off uses, and each Liberty view is written in a session with one corner
loaded, from constraints without the port drivers, so that a view's arcs
hold the block's own delays only. ``make views-check`` then checks each view
as you will use it (see the checks page). On run 48's views, six of the
seven checks passed in each grade. The timing check failed at SS and TT on
the setup requirement of ``apb_psel`` (see the timing models section). The
netlist was proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Check on run 48's views, each grade
   * - Layout
     - ``collector.gds``
     - none, a copy of the final GDS
   * - Abstract
     - ``collector.lef``
     - passed, size, pins, obstruction and the router's pin access
   * - Timing, SS, TT and FF
     - ``collector_SS.lib``, ``collector_TT.lib``, ``collector_FF.lib``
     - failed at SS and TT, where the model's setup requirement of ``apb_psel`` lies up to 11.07 ps above flat timing; every other figure within 1.53 ps of flat timing at every corner, the two reset ports aside
   * - Netlist
     - ``collector.v``
     - passed, proved equal to the RTL
   * - Parasitics, per corner
     - ``collector_SS.spef``, ``collector_TT.spef``, ``collector_FF.spef``
     - passed, read onto the netlist with no loaded net left out, and equal to the sign-off run's extraction
   * - Constraints, functional and scan shift mode
     - ``collector_func.sdc``, ``collector_shift.sdc``
     - passed, read at every corner with no warning
   * - Monitor
     - ``views/droop_monitor.lef``, ``views/droop_monitor_ss.lib``, ``_tt.lib``, ``_ff.lib``, ``views/droop_monitor.sv``
     - passed against the power team's figures, behavioural model not checked

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south
edge, and the north edge has none. Within a group the pins follow the
dictionary order of their names, north to south on the west and east edges
and west to east on the south edge. The floorplan page gives the stretch of
edge and the pitch of each group, and its picture shows where they lie.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place on the edge
   * - ``eng0_`` to ``eng3_``
     - West
     - M4
     - One quarter of the edge each, engine 0 northmost
   * - ``flt_``
     - East
     - M4
     - Spread over the edge
   * - ``apb_``
     - South
     - M5
     - West of the monitor
   * - ``mon_alert``
     - South
     - M5
     - Under the monitor
   * - ``pclk``, ``clk``
     - South
     - M5
     - At the middle, ``pclk`` west of ``clk``
   * - ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - M5
     - East of the clocks, in this order
   * - ``VDD``, ``VSS``
     - Top face
     - M9
     - Vertical straps over the whole block

Signals use M1 to M7 inside the block, so M8 and M9 above it carry the grid
only. Every port has a register next to its pin, except ``mon_alert``, whose
register sits as near the south edge as the monitor allows.

Abstract and constraints
------------------------

The abstract closes every layer that the block uses, M1 to M9, over the whole
block, and the pins lie at the edge under that obstruction. OpenROAD's router
finds an access point on each of them. The constraints refer each port budget
to a register of the block's clock tree, as sign-off times the block, and
name the macros' libraries by a wildcard, so they read at every corner.

Timing models
-------------

Time each model with your own uncertainty and on-chip derate, as for any
cell. The setup and hold arcs already hold the block's 5% derate and no
uncertainty. The clock-to-output arcs are nominal and take your derate. The
models are written in the functional mode. The scan shift mode has its
constraints but no model.

Timed so, the models of run 48's views agree with flat timing of the block
within 1.53 ps at every corner, in both grades, on every figure but the two
reset ports and the setup requirement of ``apb_psel`` below. A model holds
each pin as one lumped load, so it cannot show a long wire between a pin and
its first cell. The layout keeps those nets short, and no extra port margin
is asked for.

.. list-table::
   :header-rows: 1

   * - Ports
     - Model against flat timing
     - What you must do
   * - ``rst_n``, ``presetn``
     - The model's arc is a setup check against the clock at the block's pin, and it counts the block's clock insertion. The block bounds the same path by one period from the pin with the clock latency ignored, which is tighter by about that insertion.
     - Treat ``rst_n`` and ``presetn`` as asynchronous inputs, each held low for at least 6 cycles of its clock as the interface page requires.
   * - ``apb_psel``
     - The model asks for the input up to 11.07 ps earlier than flat timing at SS, 7.14 ps at TT and 1.43 ps at FF, so it is pessimistic. In flat timing the path passes two inverters after the port buffer, and the second gives 118.4 ps of slew at SS.
     - Nothing. The model errs on the safe side, and the ``apb_*`` inputs keep more than 5 ns of setup slack in both grades.

The port budgets count from the mean clock arrival at the block's registers.
The models hold the block's clock insertion only in their clock tree path
groups, which OpenSTA does not time, so ``make views-check`` prints the mean
arrival for each clock and corner, and you add it to each budget at the top.
The views' parasitics are extracted as sign-off extracts them, with the
via resistances of the platform's ``setRC.tcl``. ``make views-check``
compares each corner's SPEF with that of the grade's sign-off run on the
same DEF, and fails unless the nets are the same and the total capacitance
and resistance lie within 0.1%. On run 48 the two agree to the digit at
every corner in both grades (67,225 nets, 173.019 pF and 35,590 kohm). The
check's flat timing gives 453.1, 326.2 and 253.8 ps for ``clk`` at SS, TT
and FF in both grades, the same as ``make clock-insertion`` with the record
runs' parasitics. The check's test top and the port timing tables use these
arrivals.

Port timing
-----------

The budget of each port group, its driver and its load are given on the
constraints page. Each budget counts from the mean arrival of the port's
clock at the block's registers (see the clock section below). ``make
port-timing`` times the views' flat netlist and SPEF, one corner a session,
under the budgets, drivers and loads of the views check's test top, and
writes the worst setup and hold slack of each port group to the grade's
folder. The Liberty views agree with these figures within 1.53 ps, except
for the resets and the setup of ``apb_psel`` at SS and TT (see the timing
models section).
Hold does not depend on the grade, and every setup slack of a ``clk`` port
is 139.0 ps smaller at 900 MHz.

.. list-table:: Port timing of run 48, 800 MHz grade, functional mode, from ``make port-timing``
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack at SS, TT, FF (ps)
     - Hold slack at SS, TT, FF (ps)
   * - ``eng*_valid``, ``eng*_type``, ``eng*_data`` in
     - ``clk``
     - +239.7, +369.2, +439.7
     - +80.6, +51.4, +32.4
   * - ``eng*_ready`` out
     - ``clk``
     - +302.5, +434.1, +509.3
     - +220.4, +149.6, +105.2
   * - ``flt_ready`` in
     - ``clk``
     - +258.3, +359.8, +414.0
     - +105.9, +78.9, +62.6
   * - ``flt_valid``, ``flt_data`` out
     - ``clk``
     - +265.8, +388.9, +456.5
     - +151.3, +94.8, +60.7
   * - ``mon_alert`` out
     - ``clk``
     - +271.7, +347.3, +392.6
     - +161.7, +110.4, +79.3
   * - ``apb_*`` in
     - ``pclk``
     - +5,130.5, +5,235.5, +5,294.5
     - +100.8, +62.2, +38.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - +5,010.1, +5,164.0, +5,249.8
     - +187.3, +123.0, +85.9
   * - ``scan_in`` in
     - ``clk``
     - +437.1, +530.9, +579.9
     - +92.7, +57.0, +33.9

.. list-table:: Port timing of run 48, 900 MHz grade, functional mode, from ``make port-timing GRADE=900``
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack at SS, TT, FF (ps)
     - Hold slack at SS, TT, FF (ps)
   * - ``eng*_valid``, ``eng*_type``, ``eng*_data`` in
     - ``clk``
     - +100.7, +230.2, +300.7
     - +80.6, +51.4, +32.4
   * - ``eng*_ready`` out
     - ``clk``
     - +163.5, +295.1, +370.3
     - +220.4, +149.6, +105.2
   * - ``flt_ready`` in
     - ``clk``
     - +119.3, +220.8, +275.0
     - +105.9, +78.9, +62.6
   * - ``flt_valid``, ``flt_data`` out
     - ``clk``
     - +126.8, +249.9, +317.5
     - +151.3, +94.8, +60.7
   * - ``mon_alert`` out
     - ``clk``
     - +132.7, +208.3, +253.6
     - +161.7, +110.4, +79.3
   * - ``apb_*`` in
     - ``pclk``
     - +5,130.5, +5,235.5, +5,294.5
     - +100.8, +62.2, +38.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - +5,010.1, +5,164.0, +5,249.8
     - +187.3, +123.0, +85.9
   * - ``scan_in`` in
     - ``clk``
     - +298.1, +391.9, +440.9
     - +92.7, +57.0, +33.9

In the functional mode
``test_mode`` and ``scan_en`` are held low and ``scan_out`` is 0, so they are
not timed, and the resets are bounded as the timing models section states.

Clock insertion delay
---------------------

``make clock-insertion`` reads the final layout with the extracted wires of
the sign-off run and the functional constraints, one corner per session, and
takes the arrival of the rising clock edge at every clock pin. Each pin's
figure lies midway between its early and late arrival, where the 5% derate
for on-chip variation cancels out, so it is the delay without derate. The
mean over the registers is the figure that the port budgets refer to, and it
matches the sign-off run's own figure within 0.1 ps at every corner. Clock
gates are not counted as sinks, and the SRAM and monitor clock pins are
listed on their own rows. Each session takes about a minute, and
``make -j2`` runs two of them at once. Both grades' record runs give the
same table.

.. list-table:: Insertion delay of run 48 from the clock port, min, mean and max (ps), both grades
   :header-rows: 1

   * - Clock pins
     - Count
     - SS
     - TT
     - FF
   * - ``clk`` registers
     - 20,710
     - 380.9, 453.1, 489.7
     - 276.4, 326.2, 352.6
     - 216.5, 253.8, 272.9
   * - ``clk`` SRAMs
     - 18
     - 375.5, 430.3, 479.7
     - 271.0, 309.9, 342.9
     - 209.6, 240.1, 263.6
   * - ``clk`` monitor
     - 1
     - 488.2
     - 350.6
     - 270.6
   * - ``pclk`` registers
     - 592
     - 486.5, 491.0, 501.1
     - 346.6, 351.9, 360.5
     - 265.7, 271.5, 278.4

The insertion delay is that of the layout, so it is the same in both grades.
``pclk`` passes a chain of buffers at its root before its own tree. The tree
stage adds buffers until the mean arrival of ``pclk`` at SS lies at least 30
ps after that of ``clk``, as it estimates them from placement. On run 48
that took six buffers, and on the routed layout ``pclk`` arrives 37.9 ps
after ``clk``. In scan shift both clocks come from one tester clock, and the
delay keeps the ``pclk`` registers from launching ahead of the ``clk``
registers that they feed. In functional use the two clocks are unrelated.

The eight reorder queue SRAMs hang on early branches of the tree (see the
clocking page) and arrive 45 to 78 ps before the registers' mean at SS
(375.5 to 408.3 ps). The ten line-store and left-store SRAMs hang on the
register tree and arrive between 7 ps before and 27 ps after that mean
(446.4 to 479.7 ps).
The SRAM view is typical-only, so its clock pin load is the same at every
corner. All three corners use one extraction, because the ASAP7 platform has
one set of extraction rules. The clock ports load the core's tree with 1.28
to 1.49 fF on ``clk`` and 0.65 to 0.72 fF on ``pclk``, from SS to FF,
because each clock's first buffer stands in the row next to its pin.

The budgets assume that the core's registers on the other side of each port
are clocked at the mean arrival of the block's registers. The core's clock
must therefore reach the block's ``clk`` pin earlier than the core's own
registers by the mean insertion delay of ``clk`` at the same corner, and the
same holds for ``pclk``. You can do this by giving the core's tree builder
the block's clock pins as sinks with that delay already inside them. Where
the core's clock reaches the block later than that, every input budget gains
the difference for setup and loses it for hold, and every output budget loses
it for setup. The block's Liberty views carry the insertion delay in their
arcs, so a core timed with them sees the same result.

Power
-----

``make block-power`` takes the full-load power from the grade's sign-off run
and the idle power from the results of the grade's ``make idle-power`` (see
the checks page). Both are at SS with the extracted wires, and the testbench
runs at the grade's clock. Full load is the busy window of the testbench's
workload run, 8,471 ns long at 800 MHz and 7,529 ns at 900 MHz. Idle is a
window after it, with the engine ports quiet and both clocks running. On run
48 the idle-power results of each grade put the idle standard-cell power at
6.64% of full load at 800 MHz (1.108 of 16.68 mW) and at 6.21% at 900 MHz
(1.158 of 18.66 mW), each against its own busy window. The limit of
the specification is 15%.

.. list-table:: Block power of run 48 at SS (mW)
   :header-rows: 1

   * - Share
     - Full load, 800 MHz
     - Idle, 800 MHz
     - Full load, 900 MHz
     - Idle, 900 MHz
   * - Standard cells
     - 16.87
     - 1.108
     - 18.90
     - 1.158
   * - 18 SRAMs and the monitor, from their Liberty views
     - 24.58
     - 2.722
     - 27.32
     - 2.722
   * - Stated power of the SRAMs and the monitor, which sign-off adds
     - 32.80
     -
     - 32.80
     -
   * - Block
     - 74.25
     - 3.830
     - 79.01
     - 3.880

Sign-off adds the stated power to each macro on top of the power that its
Liberty view gives, so the full-load figure counts the macros twice and is an
upper bound. Without the stated power the block draws 41.45 mW at full load
at 800 MHz and 46.21 mW at 900 MHz.
At idle the unit clock gates stop the SRAM clocks, so the macros draw only
the leakage of their views, and the stated power is not added. The monitor's
view gives its stated power as leakage, which is drawn at idle too. Of the
idle standard-cell power, 0.738 mW is leakage in both grades.

Static drop
-----------

The static drop adds up across the levels of the hierarchy, so the core's
grid may use only what the block leaves of each limit of the specification.
``make supply-drop`` reads the grade's sign-off run's solution of each
rail, at SS with the full-load power of the table above and the block fed
over its M9 supply pins. It takes the worst node of each rail and the
monitor's node.

.. list-table:: Static drop of run 48 at SS
   :header-rows: 1

   * - Where
     - Limit (mV)
     - Block, 800 MHz (mV, %)
     - Left for the core, 800 MHz (mV)
     - Block, 900 MHz (mV, %)
     - Left for the core, 900 MHz (mV)
   * - ``VDD``, worst node
     - 18.90
     - 4.26, 0.68
     - 14.64
     - 4.71, 0.75
     - 14.19
   * - ``VDD`` at the monitor
     - 9.45
     - 3.44, 0.55
     - 6.01
     - 3.50, 0.56
     - 5.95
   * - ``VSS``, worst node
     - 18.90
     - 3.95, 0.63
     - 14.95
     - 4.40, 0.70
     - 14.50
   * - ``VSS`` at the monitor
     - 9.45
     - 3.60, 0.57
     - 5.85
     - 3.64, 0.58
     - 5.81

On run 48 the worst node of both rails is the clock buffer
``clkbuf_leaf_81__023511_`` near the east edge, at mid-height, and not the
monitor. The monitor's limit still binds, because it leaves the core less
than the rail limit does. The core's grid must keep its own drop at the
block's M9 pins within 5.95 mV on ``VDD`` and 5.81 mV on ``VSS`` for the
900 MHz grade, and within 6.01 and 5.85 mV for the 800 MHz grade. Note
that the monitor draws its current at one node, and that the sign-off power
counts it twice (see the power section), so its drop is pessimistic.

Resets and scan
---------------

``rst_n`` and ``presetn`` are synchronized inside the block, in assertion and
release, and each must be held low for the time that the interface page
gives. A reset of one domain alone resets only that domain, as the interface
page states. In functional use the core must tie ``test_mode`` and
``scan_en`` low, as the functional constraints assume.

In scan shift, drive ``test_mode`` and ``scan_en`` high and both clocks from
one tester clock at the shift period of the constraints page. The 8 chains
start at ``scan_in[0]`` to ``scan_in[7]`` and end at ``scan_out[0]`` to
``scan_out[7]``. A chain may invert its data, because the kit's scan
flip-flop has only an inverted output. ``scan_out`` is 0 while ``scan_en`` is
low.

Monitor
-------

The monitor's place, its halo and its routing keep-out are given and shown
on the floorplan page. Its enable and threshold come from registers in
``monitor_ctrl``, and its code and alert are registered on ``clk``. Software
reads the code through ``MON_CODE``, and the alert leaves on ``mon_alert``.

From release 1.3 on, ``mon_alert`` holds the alert, so that a supply that
hovers at the threshold gives the power manager one rising edge and not one
for each crossing. Release 1.2 lacks the hold. The interface page gives the
exact rules, and the table below compares the two releases. E is the
``clk`` edge at which the core's monitor enable register loads 0.

.. list-table:: ``mon_alert`` in release 1.2 and from release 1.3 on
   :header-rows: 1

   * - Event
     - Release 1.2
     - From release 1.3
   * - The level reaches the threshold
     - ``mon_alert`` rises 2 ``clk`` cycles later
     - The same
   * - The level falls below the threshold
     - ``mon_alert`` falls 2 ``clk`` cycles later
     - ``mon_alert`` stays high until the monitor's registered alert has been low for 16 consecutive ``clk`` cycles, so it falls 16 cycles later than in release 1.2. An alert of 1 in those cycles starts the count again.
   * - The monitor is disabled
     - A high ``mon_alert`` falls at edge E+2
     - ``mon_alert`` falls at edge E+2, also when the hold keeps it high, and the hold is cleared
   * - Core reset
     - ``mon_alert`` is cleared
     - ``mon_alert`` and the hold are cleared at the edge at which release 1.2 clears ``mon_alert``

The count is 16 ``clk`` cycles in both speed grades, 20 ns at 800 MHz and
17.8 ns at 900 MHz. A settings reload with the monitor still enabled
(``COMMIT``, an ``ERROR`` clear or a threshold write) leaves the hold as it
is, so it gives no new rising edge. ``MON_CODE`` bit 16 reads ``mon_alert``
with its hold. If your power manager relied on the alert falling 2 cycles
after the level, allow for the 16 cycles of the hold.

Open items
----------

* The SRAM has a typical Liberty view only, and the monitor's views are
  written from the power team's figures. The SRAM clock pins, the power and
  the drop are estimates.
* The full-load power and the drop count the stated macro power on top of the
  macros' Liberty power, as the sign-off configuration asks. The figures are
  upper bounds until the SRAM and monitor views are replaced by measured
  ones.
* On run 48 the views check fails in both grades on the setup requirement of
  ``apb_psel`` at SS and TT, where the model is up to 11.07 ps pessimistic
  against flat timing. The cause has not been confirmed.
