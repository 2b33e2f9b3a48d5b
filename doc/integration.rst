Integration notes
=================

The collector is delivered as a flat hard block with the power team's droop
and temperature monitor inside it. You place it in the decoder core with its
west edge towards the entropy engines and its east edge towards the filter
pipeline.

Every figure on this page comes from run 21, the signed-off layout of commit
``1b5d294`` (``build/flow/7_eco.def``), and from the clean-checkout run of
commit ``1b5d294`` (``runs/signoff_4.rst``).
``make integration-figures`` measures the clock, power and drop figures again
on the final layout and the sign-off run in ``build/signoff/collector``, and
writes them to ``build/integration``. You can name another layout, sign-off
run and idle-power result with ``FINAL_DEF``, ``SIGNOFF_OUT`` and
``IDLE_POWER_RESULTS``, and each target fails unless the sign-off run
measured that layout. The port timing comes from the views check of the same
layout. The SRAM view is typical-only and the monitor's views
are written from the power team's figures, so the timing of the macros, the
power and the drop are estimates.

Views
-----

``make block-views`` writes every view into ``build/flow/views`` from the
final layout. Each Liberty view is written in a session with one corner
loaded, from constraints without the port drivers, so that a view's arcs hold
the block's own delays only. ``make views-check`` then checks each view as you
will use it (see the checks page), and ``runs/block_views.rst`` has the
figures of run 21. Five of the six checks passed on run 21, and the timing
models missed their tolerance (see below).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Check on run 21
   * - Layout
     - ``collector.gds``
     - none, a copy of the final GDS
   * - Abstract
     - ``collector.lef``
     - passed, size, pins, obstruction and the router's pin access
   * - Timing, SS, TT and FF
     - ``collector_SS.lib``, ``collector_TT.lib``, ``collector_FF.lib``
     - failed, flat timing differs by more than 3 ps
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

Timed so, the models of run 21 differ from flat timing of the block by more
than the 3 ps tolerance of the views check, which failed, and the cause has
not been found. The differences fall on both sides. The models ask the
engine data inputs for less setup time than the block needs, and give the
outputs a later earliest arrival than the block's, which is optimistic for
hold at the core's registers. The port timing table gives the largest
difference of each port group. Keep a margin of 5 ps on every port path that
you time with the models, in setup and in hold, on top of your own
uncertainty. The ports below differ by more, for a known cause.

.. list-table::
   :header-rows: 1

   * - Ports
     - Model against flat timing
     - What you must do
   * - ``rst_n``, ``presetn``
     - The model's arc is a setup check against the clock at the block's pin, and it counts the block's clock insertion. The block bounds the same path by one period from the pin with the clock latency ignored, which is tighter by about that insertion.
     - Time the resets against their clock from the register that drives them, rather than with a bound that ignores clock latency.
   * - ``apb_psel``
     - The router's timer, which wrote the model, finds up to 11 ps more delay on one gate than the open timer, so the model asks for up to 11 ps more setup time.
     - Nothing, since the model is on the safe side.

The port budgets count from the mean clock arrival at the block's registers.
The models hold the block's clock insertion only in their clock tree path
groups, which OpenSTA does not time, so ``make views-check`` prints the mean
arrival for each clock and corner, and you add it to each budget at the top.

Port timing
-----------

The budget of each port group, its driver and its load are given on the
constraints page. Each budget counts from the mean arrival of the port's
clock at the block's registers (see the clock section below). The table
gives the worst slack of each group in flat timing of the views' netlist and
SPEF, with the budgets counted so, and how far the Liberty view strays from
flat timing on that group at any corner. It is worked out from the
requirement and arrival figures that ``make views-timing`` wrote for run 21
in ``build/checks/views``, with the budgets of the check's test top.

.. list-table:: Port timing of run 21, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack at SS, TT, FF (ps)
     - Hold slack at SS, TT, FF (ps)
     - Liberty view against flat, up to (ps)
   * - ``eng*_valid``, ``eng*_type``, ``eng*_data`` in
     - ``clk``
     - +161.1, +328.2, +422.2
     - +106.7, +71.4, +47.9
     - 3.4 optimistic, 4.9 pessimistic
   * - ``eng*_ready`` out
     - ``clk``
     - +191.2, +357.7, +453.0
     - +236.1, +153.8, +105.0
     - 3.2 optimistic, 5.0 pessimistic
   * - ``flt_ready`` in
     - ``clk``
     - +136.4, +286.2, +368.3
     - +114.7, +85.2, +70.5
     - 2.8 optimistic, 4.2 pessimistic
   * - ``flt_valid``, ``flt_data`` out
     - ``clk``
     - +164.8, +330.6, +423.4
     - +164.1, +106.5, +71.8
     - 3.7 optimistic, 5.5 pessimistic
   * - ``mon_alert`` out
     - ``clk``
     - +117.4, +259.0, +340.6
     - +276.4, +181.9, +124.9
     - 3.3 optimistic, 4.9 pessimistic
   * - ``apb_*`` in
     - ``pclk``
     - +5,130.5, +5,237.9, +5,297.7
     - +65.1, +43.6, +30.9
     - 0.4 optimistic, 11.4 pessimistic (``apb_psel``)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - +4,998.8, +5,156.1, +5,243.5
     - +191.4, +124.7, +86.9
     - 0.5 optimistic, 1.9 pessimistic
   * - ``scan_in`` in
     - ``clk``
     - +385.4, +501.0, +561.1
     - +131.4, +82.1, +52.1
     - 3.4 optimistic, 4.9 pessimistic

A difference is optimistic where the model asks an input for less setup or
hold time than the block needs, or gives an output a later earliest arrival
or an earlier latest arrival than the block has. In the functional mode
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
``make -j2`` runs two of them at once.

.. list-table:: Insertion delay of run 21 from the clock port, min, mean and max (ps)
   :header-rows: 1

   * - Clock pins
     - Count
     - SS
     - TT
     - FF
   * - ``clk`` registers
     - 20,553
     - 397.6, 416.3, 440.4
     - 280.0, 295.5, 318.3
     - 214.9, 228.2, 248.7
   * - ``clk`` SRAMs
     - 18
     - 404.3, 425.6, 436.6
     - 286.0, 302.0, 311.3
     - 219.5, 232.5, 244.0
   * - ``clk`` monitor
     - 1
     - 421.1
     - 295.1
     - 223.3
   * - ``pclk`` registers
     - 584
     - 430.1, 432.4, 447.5
     - 301.5, 307.7, 319.7
     - 227.9, 236.0, 245.4

``pclk`` passes a chain of six buffers at its root before its own tree, so
that its mean arrival at SS lies close to that of ``clk``. In scan shift both
clocks come from one tester clock, and the delay keeps the ``pclk`` registers
from launching far ahead of the ``clk`` registers that they feed. In
functional use the two clocks are unrelated. The SRAMs hang on the register
tree, so their spread lies within that of the registers. The SRAM view is typical-only, so its clock pin load is the same
at every corner. All three corners use one extraction, because the ASAP7
platform has one set of extraction rules. The clock ports load the core's
tree with 11.8 to 12.1 fF on ``clk`` and 3.3 fF on ``pclk``.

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

``make block-power`` takes the full-load power from the sign-off run's power
report and the idle power from the results of ``make idle-power`` (see the
checks page). Both are at SS with the extracted wires. Full load is the busy
window of the testbench's workload run, 8,419 ns long. Idle is a window of
3,000 ns after it, with the engine ports quiet and both clocks running. The
idle figures here are those of the idle-power check that followed the same
sign-off run, in ``build/checks/idle_power`` of that build. That check puts
the idle standard-cell power at 3.96% of full load, against its own busy
window of 15.86 mW.

.. list-table:: Block power of run 21 at SS (mW)
   :header-rows: 1

   * - Share
     - Full load
     - Idle
   * - Standard cells
     - 15.96
     - 0.628
   * - 18 SRAMs and the monitor, from their Liberty views
     - 25.47
     - 2.722
   * - Stated power of the SRAMs and the monitor, which sign-off adds
     - 32.80
     -
   * - Block
     - 74.23
     - 3.350

Sign-off adds the stated power to each macro on top of the power that its
Liberty view gives, so the full-load figure counts the macros twice and is an
upper bound. Without the stated power the block draws 41.43 mW at full load.
At idle the unit clock gates stop the SRAM clocks, so the macros draw only
the leakage of their views, and the stated power is not added. The monitor's
view gives its stated power as leakage, which is drawn at idle too.

Static drop
-----------

The static drop adds up across the levels of the hierarchy, so the core's
grid may use only what the block leaves of each limit of the specification.
``make supply-drop`` reads the sign-off run's solution of each rail, at SS
with the full-load power of the table above and the block fed over its M9
supply pins. It takes the worst node of each rail and the monitor's node.

.. list-table:: Static drop of run 21 at SS
   :header-rows: 1

   * - Where
     - Limit (mV)
     - Block (mV)
     - Block (% of supply)
     - Left for the core (mV)
     - Left for the core (% of supply)
   * - ``VDD``, worst node
     - 18.90
     - 3.46
     - 0.55
     - 15.44
     - 2.45
   * - ``VDD`` at the monitor
     - 9.45
     - 3.46
     - 0.55
     - 5.99
     - 0.95
   * - ``VSS``, worst node
     - 18.90
     - 3.61
     - 0.57
     - 15.29
     - 2.43
   * - ``VSS`` at the monitor
     - 9.45
     - 3.61
     - 0.57
     - 5.84
     - 0.93

The monitor is the worst node of both rails, so the monitor's limit binds.
The core's grid must keep its own drop at the block's M9 pins within 5.99 mV
on ``VDD`` and 5.84 mV on ``VSS``. Note that the monitor draws its current at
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

Open items
----------

* The timing models miss the tolerance of the views check, and the cause has
  not been found. Keep the margin of the timing models section until it is.
* The SRAM has a typical Liberty view only, and the monitor's views are
  written from the power team's figures. The SRAM clock pins, the power and
  the drop are estimates.
* The full-load power and the drop count the stated macro power on top of the
  macros' Liberty power, as the sign-off configuration asks. The figures are
  upper bounds until the SRAM and monitor views are replaced by measured
  ones.
