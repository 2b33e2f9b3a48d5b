Integration notes
=================

The collector is delivered as a flat hard block with the power team's droop
and temperature monitor inside it. You place it in the decoder core with its
west edge towards the entropy engines and its east edge towards the filter
pipeline.

The block comes in two speed grades of one layout, 800 MHz and 900 MHz,
which differ only in the core clock's period and the bounds that follow it
(see the constraints page). Release 2.0 holds the alert in its RTL, and its
layout is built from that RTL. Until that layout is measured in full, the
figures on this page are those of run 33, the layout of release 1.3, unless
they name the rebuilt layout. Run 33 is release
1.3's alert hold ECO on run 27, the layout of release 1.2. It adds 23 cells
beside the monitor control, moves none, and changes only the behaviour of
``mon_alert`` (see the monitor section). The ECO's stage and patches stay at
commit ``d98b67c``, and ``runs/eco_alert_hold.rst`` records its runs.

The views, their checks and the port timing of run 33 come from ``make
block-views views-check port-timing`` for each grade, run with the ECO's
stage of commit ``5ddf4c1`` (``runs/views_eco.rst``). The clock insertion,
power and drop figures of run 33 come from ``make integration-figures`` for
each grade on that layout and the record sign-off run of that grade on it,
in the same build. Figures that differ between the grades are given for
each.

``make integration-figures`` measures the clock, power and drop figures
again on the final layout and the sign-off run of one speed grade, and
writes them to a folder of that grade. ``GRADE`` picks the grade (``800``,
the default, or ``900``). The 800 MHz grade reads ``build/signoff/collector``
and writes ``build/integration``, and ``GRADE=900`` reads
``build/signoff/collector_900`` and writes ``build/integration_900``. A
functional change named with ``ECO=NAME`` adds ``_NAME`` to each folder.
``make port-timing`` takes ``GRADE`` and ``ECO`` in the same way. You can name another layout, sign-off run and idle-power result
with ``FINAL_DEF``, ``SIGNOFF_OUT`` and ``IDLE_POWER_RESULTS``, and each
target fails unless the sign-off run measured that layout. The SRAM view is
typical-only and the monitor's views are written from the power team's
figures, so the timing of the macros, the power and the drop are
estimates.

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
as you will use it (see the checks page), and ``runs/block_views.rst`` and
``runs/views_eco.rst`` have the figures of the runs. All six checks passed
on run 33's views for each grade, and the netlist was proved equal to
release 1.3's RTL, which carried the hold as a patch.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Check on run 33's views, each grade
   * - Layout
     - ``collector.gds``
     - none, a copy of the final GDS
   * - Abstract
     - ``collector.lef``
     - passed, size, pins, obstruction and the router's pin access
   * - Timing, SS, TT and FF
     - ``collector_SS.lib``, ``collector_TT.lib``, ``collector_FF.lib``
     - passed, within 1.93 ps of flat timing at every corner, the two reset ports aside
   * - Netlist
     - ``collector.v``
     - passed, proved equal to the RTL
   * - Parasitics, per corner
     - ``collector_SS.spef``, ``collector_TT.spef``, ``collector_FF.spef``
     - passed, read onto the netlist with no loaded net left out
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

Timed so, the models of run 33's views agree with flat timing of the block
within 1.93 ps at every corner, in both grades, on every figure but those of
the two reset ports below. On run 21 they had differed by up to 5.5 ps, because long
wires stood between the clock and some input pins and their first cells,
which a model, holding each pin as one lumped load, cannot show. The layout
keeps those nets short (``runs/block_views.rst``), and no extra port margin
is asked for. The reset ports differ by more, for a known cause.

.. list-table::
   :header-rows: 1

   * - Ports
     - Model against flat timing
     - What you must do
   * - ``rst_n``, ``presetn``
     - The model's arc is a setup check against the clock at the block's pin, and it counts the block's clock insertion. The block bounds the same path by one period from the pin with the clock latency ignored, which is tighter by about that insertion.
     - Treat ``rst_n`` and ``presetn`` as asynchronous inputs, each held low for at least 6 cycles of its clock as the interface page requires.

On run 24 the ``apb_psel`` model had asked for 12.9 ps more setup time than
flat timing at SS. On run 27 the two agree within 0.1 ps. The cause is a gate
on that path with both inputs on one net: the router's timer, which writes
the models, adds delay there that grows with the input slew (about 3 ps at
10 ps of falling slew, 10.5 ps at 100 ps and 18.7 ps at 200 ps), where the
open timer adds none. With the inputs on separate nets the two timers agree.

The port budgets count from the mean clock arrival at the block's registers.
The models hold the block's clock insertion only in their clock tree path
groups, which OpenSTA does not time, so ``make views-check`` prints the mean
arrival for each clock and corner, and you add it to each budget at the top.
The views' parasitics are extracted as sign-off extracts them, with the
via resistances of the platform's ``setRC.tcl``. ``make views-check``
compares each corner's SPEF with that of the grade's sign-off run on the
same DEF, and fails unless the nets are the same and the total capacitance
and resistance lie within 0.1% (``runs/views_parasitics.rst``). On run 27
and on the layout rebuilt with the alert hold in the RTL, the two agree to
the digit at every corner. On the views of run 33 the check's flat timing gives
430.7, 307.9 and 237.5 ps for ``clk`` at SS, TT and FF in both grades, the
same as ``make
clock-insertion`` with the record runs' parasitics. Release 1.2's views had
taken their parasitics from the router's own extraction, which put ``clk``
at SS 6.2 ps earlier (424.5 ps on run 27). The check's test top and the
port timing tables use these arrivals.

Port timing
-----------

The budget of each port group, its driver and its load are given on the
constraints page. Each budget counts from the mean arrival of the port's
clock at the block's registers (see the clock section below). ``make
port-timing`` times the views' flat netlist and SPEF, one corner a session,
under the budgets, drivers and loads of the views check's test top, and
writes the worst setup and hold slack of each port group to the grade's
folder. The Liberty views agree with these figures within the 1.93 ps of
the views check, the resets aside (see the timing models section). Hold does
not depend on the grade, and every setup slack of a ``clk`` port is 139 ps
smaller at 900 MHz. Against run 27, the alert hold's cells of run 33 move
only ``mon_alert`` by more than 0.1 ps.

.. list-table:: Port timing of run 33, 800 MHz grade, functional mode, from ``make port-timing``
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack at SS, TT, FF (ps)
     - Hold slack at SS, TT, FF (ps)
   * - ``eng*_valid``, ``eng*_type``, ``eng*_data`` in
     - ``clk``
     - +285.6, +402.1, +461.9
     - +70.1, +54.7, +38.0
   * - ``eng*_ready`` out
     - ``clk``
     - +293.9, +424.5, +488.9
     - +179.2, +115.8, +78.6
   * - ``flt_ready`` in
     - ``clk``
     - +250.3, +354.6, +409.7
     - +105.6, +82.5, +69.2
   * - ``flt_valid``, ``flt_data`` out
     - ``clk``
     - +237.8, +374.2, +452.2
     - +128.6, +87.0, +62.0
   * - ``mon_alert`` out
     - ``clk``
     - +360.3, +404.6, +429.8
     - +82.6, +59.2, +45.8
   * - ``apb_*`` in
     - ``pclk``
     - +5,101.3, +5,216.7, +5,279.4
     - +77.7, +52.5, +35.9
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - +5,063.5, +5,197.4, +5,272.3
     - +166.2, +109.7, +76.6
   * - ``scan_in`` in
     - ``clk``
     - +426.9, +522.4, +577.1
     - +100.6, +66.9, +45.1

.. list-table:: Port timing of run 33, 900 MHz grade, functional mode, from ``make port-timing GRADE=900``
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack at SS, TT, FF (ps)
     - Hold slack at SS, TT, FF (ps)
   * - ``eng*_valid``, ``eng*_type``, ``eng*_data`` in
     - ``clk``
     - +146.6, +263.1, +322.9
     - +70.1, +54.7, +38.0
   * - ``eng*_ready`` out
     - ``clk``
     - +154.9, +285.5, +349.9
     - +179.2, +115.8, +78.6
   * - ``flt_ready`` in
     - ``clk``
     - +111.3, +215.6, +270.7
     - +105.6, +82.5, +69.2
   * - ``flt_valid``, ``flt_data`` out
     - ``clk``
     - +98.8, +235.2, +313.2
     - +128.6, +87.0, +62.0
   * - ``mon_alert`` out
     - ``clk``
     - +221.3, +265.6, +290.8
     - +82.6, +59.2, +45.8
   * - ``apb_*`` in
     - ``pclk``
     - +5,101.3, +5,216.7, +5,279.4
     - +77.7, +52.5, +35.9
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - +5,063.5, +5,197.4, +5,272.3
     - +166.2, +109.7, +76.6
   * - ``scan_in`` in
     - ``clk``
     - +287.9, +383.4, +438.1
     - +100.6, +66.9, +45.1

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
listed on their own rows. Each session takes about 3 minutes and 2 GB, and
``make -j2`` runs two of them at once. Both grades' record runs give the
same table. Run 33 keeps every cell of run 27's tree. The alert hold's five
registers join the ``clk`` registers (20,558 against 20,553 on run 27), and
no figure moves by more than 0.1 ps from run 27's.

.. list-table:: Insertion delay of run 33 from the clock port, min, mean and max (ps), both grades
   :header-rows: 1

   * - Clock pins
     - Count
     - SS
     - TT
     - FF
   * - ``clk`` registers
     - 20,558
     - 412.1, 430.7, 452.5
     - 291.6, 307.9, 329.6
     - 219.8, 237.5, 259.2
   * - ``clk`` SRAMs
     - 18
     - 420.5, 442.6, 457.6
     - 299.0, 318.0, 333.2
     - 229.3, 246.3, 261.3
   * - ``clk`` monitor
     - 1
     - 432.6
     - 305.1
     - 231.4
   * - ``pclk`` registers
     - 584
     - 455.8, 458.9, 467.1
     - 317.0, 322.7, 328.7
     - 236.8, 244.2, 248.5

The insertion delay is that of the layout, so it is the same in both grades.
``pclk`` passes a chain of six buffers at its root before its own tree, so
that its mean arrival at SS lies close to that of ``clk``. In scan shift both
clocks come from one tester clock, and the delay keeps the ``pclk`` registers
from launching far ahead of the ``clk`` registers that they feed. In
functional use the two clocks are unrelated. On run 33 the SRAMs hang on
the register tree. Their mean arrival lies 9 to 12 ps after that of the
registers, and the latest SRAM 5 ps (SS) after the latest register. The SRAM view is typical-only, so its clock pin load is the same
at every corner. All three corners use one extraction, because the ASAP7
platform has one set of extraction rules. The clock ports load the core's
tree with 1.3 to 1.5 fF on ``clk`` and 0.7 fF on ``pclk``: each clock's
first buffer stands in the row next to its pin, so the pin carries that
buffer's input and a wire of about 2 um. On run 21 the ``clk`` pin carried
11.8 fF, nearly all of it the 97 um wire to a root buffer placed inside the
block.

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

``make block-power`` takes the full-load power from the grade's sign-off
run and the idle power from the results of the grade's ``make idle-power``
(see the checks page). Both are at SS with the extracted wires, and the
testbench runs at the grade's clock. Full load is the busy window of the
testbench's workload run, 8,419 ns long at 800 MHz and 7,482 ns at 900 MHz.
Idle is a window after it, with the engine ports quiet and both clocks
running. On run 33 the idle-power check puts the idle standard-cell power
at 5.38% of full load at 800 MHz (0.858 of 15.96 mW) and at 4.96% at
900 MHz (0.888 of 17.92 mW), each against its own busy window. Run 27 had
5.34% at 800 MHz (0.858 of 16.06 mW) and the same at 900 MHz. Every figure
of the table below is the same on run 27.

.. list-table:: Block power of run 33 at SS (mW)
   :header-rows: 1

   * - Share
     - Full load, 800 MHz
     - Idle, 800 MHz
     - Full load, 900 MHz
     - Idle, 900 MHz
   * - Standard cells
     - 16.13
     - 0.858
     - 18.08
     - 0.888
   * - 18 SRAMs and the monitor, from their Liberty views
     - 25.50
     - 2.722
     - 28.35
     - 2.722
   * - Stated power of the SRAMs and the monitor, which sign-off adds
     - 32.80
     -
     - 32.80
     -
   * - Block
     - 74.44
     - 3.580
     - 79.24
     - 3.610

Sign-off adds the stated power to each macro on top of the power that its
Liberty view gives, so the full-load figure counts the macros twice and is an
upper bound. Without the stated power the block draws 41.64 mW at full load
at 800 MHz and 46.44 mW at 900 MHz.
At idle the unit clock gates stop the SRAM clocks, so the macros draw only
the leakage of their views, and the stated power is not added. The monitor's
view gives its stated power as leakage, which is drawn at idle too.

Static drop
-----------

The static drop adds up across the levels of the hierarchy, so the core's
grid may use only what the block leaves of each limit of the specification.
``make supply-drop`` reads the grade's sign-off run's solution of each
rail, at SS with the full-load power of the table above and the block fed
over its M9 supply pins. It takes the worst node of each rail and the
monitor's node.

.. list-table:: Static drop of run 33 at SS, the same as on run 27
   :header-rows: 1

   * - Where
     - Limit (mV)
     - Block, 800 MHz (mV, %)
     - Left for the core, 800 MHz (mV)
     - Block, 900 MHz (mV, %)
     - Left for the core, 900 MHz (mV)
   * - ``VDD``, worst node
     - 18.90
     - 3.45, 0.55
     - 15.45
     - 3.50, 0.56
     - 15.40
   * - ``VDD`` at the monitor
     - 9.45
     - 3.45, 0.55
     - 6.00
     - 3.50, 0.56
     - 5.95
   * - ``VSS``, worst node
     - 18.90
     - 3.59, 0.57
     - 15.31
     - 3.64, 0.58
     - 15.26
   * - ``VSS`` at the monitor
     - 9.45
     - 3.59, 0.57
     - 5.86
     - 3.64, 0.58
     - 5.81

The monitor is the worst node of both rails, so the monitor's limit binds.
The core's grid must keep its own drop at the block's M9 pins within 5.95 mV
on ``VDD`` and 5.81 mV on ``VSS`` for the 900 MHz grade, and within 6.00
and 5.86 mV for the 800 MHz grade. Note that the monitor draws its current at
one node, and that the sign-off power counts it twice (see the power
section), so its drop is pessimistic.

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
