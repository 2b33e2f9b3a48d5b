Integration notes
=================

The collector is delivered as a flat hard block with the power team's droop
and temperature monitor inside it. You place it in the decoder core with its
west edge towards the entropy engines and its east edge towards the filter
pipeline.

Every figure on this page comes from run 24, the signed-off layout of commit
``5fc53ed`` (``build/flow/7_eco.def``), from the clean-checkout run of
that commit (``runs/signoff_5.rst``) and from ``make views-check``,
``make integration-figures`` and ``make port-timing`` in the same build.
``make integration-figures`` measures the clock, power and drop figures again
on the final layout and the sign-off run of one speed grade, and writes them
to that grade's folder. ``GRADE`` picks the grade: ``800`` (the default)
reads ``build/signoff/collector`` and writes ``build/integration``, and
``900`` reads ``build/signoff/collector_900`` and writes
``build/integration_900``. ``make port-timing`` takes ``GRADE`` in the same
way. You can name another layout, sign-off
run and idle-power result with ``FINAL_DEF``, ``SIGNOFF_OUT`` and
``IDLE_POWER_RESULTS``, and each target fails unless the sign-off run
measured that layout. The port timing comes from ``make port-timing`` on the views of the same
layout. The SRAM view is typical-only and the monitor's views
are written from the power team's figures, so the timing of the macros, the
power and the drop are estimates.

Views
-----

``make block-views`` writes every view into ``build/flow/views`` from the
final layout, with the constraints of the 800 MHz grade, and ``make
block-views GRADE=900`` into ``build/flow/views_900`` with those of the
900 MHz grade. The two sets differ only in the functional constraints and
the timing models. Each Liberty view is written in a session with one corner
loaded, from constraints without the port drivers, so that a view's arcs hold
the block's own delays only. ``make views-check`` then checks each view as you
will use it (see the checks page), and ``runs/block_views.rst`` has the
figures of run 24. All six checks passed on run 24.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Check on run 24
   * - Layout
     - ``collector.gds``
     - none, a copy of the final GDS
   * - Abstract
     - ``collector.lef``
     - passed, size, pins, obstruction and the router's pin access
   * - Timing, SS, TT and FF
     - ``collector_SS.lib``, ``collector_TT.lib``, ``collector_FF.lib``
     - passed, within 2.4 ps of flat timing at every corner, three explained ports aside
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

Timed so, the models of run 24 agree with flat timing of the block within
2.38 ps at every corner, on every figure but those of the three ports below.
On run 21 they had differed by up to 5.5 ps, because long wires stood
between the clock and some input pins and their first cells, which a model,
holding each pin as one lumped load, cannot show. The layout now keeps those
nets short (``runs/block_views.rst``), and no extra port margin is asked
for. The ports below differ by more, for a known cause.

.. list-table::
   :header-rows: 1

   * - Ports
     - Model against flat timing
     - What you must do
   * - ``rst_n``, ``presetn``
     - The model's arc is a setup check against the clock at the block's pin, and it counts the block's clock insertion. The block bounds the same path by one period from the pin with the clock latency ignored, which is tighter by about that insertion.
     - Time the resets against their clock from the register that drives them, rather than with a bound that ignores clock latency.
   * - ``apb_psel``
     - The router's timer, which wrote the model, finds more delay on one gate than the open timer, so the model asks for more setup time: 12.9 ps at SS, 8.7 ps at TT. That the whole difference comes from that gate was not checked on run 24.
     - Nothing, since the model is on the safe side.

The port budgets count from the mean clock arrival at the block's registers.
The models hold the block's clock insertion only in their clock tree path
groups, which OpenSTA does not time, so ``make views-check`` prints the mean
arrival for each clock and corner, and you add it to each budget at the top.
On run 24 the check's flat timing gives 459.6 ps for ``clk`` at SS, 7.1 ps
less than the 466.7 ps of the sign-off run and of the clock insertion table
below, where run 21's figures agreed within 0.6 ps. The cause has not been
looked into. The check's test top and the port timing table use the
former.

Port timing
-----------

The budget of each port group, its driver and its load are given on the
constraints page. Each budget counts from the mean arrival of the port's
clock at the block's registers (see the clock section below). ``make
port-timing`` times the views' flat netlist and SPEF, one corner a session,
under the budgets, drivers and loads of the views check's test top, and
writes the worst setup and hold slack of each port group to
``build/integration``. The Liberty views agree with these figures within
the 2.38 ps of the views check, ``apb_psel`` and the resets aside (see the
timing models section).

.. list-table:: Port timing of run 24, functional mode, from ``make port-timing``
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack at SS, TT, FF (ps)
     - Hold slack at SS, TT, FF (ps)
   * - ``eng*_valid``, ``eng*_type``, ``eng*_data`` in
     - ``clk``
     - +249.2, +377.6, +451.2
     - +55.3, +41.8, +33.3
   * - ``eng*_ready`` out
     - ``clk``
     - +286.4, +429.7, +509.1
     - +234.5, +153.3, +104.8
   * - ``flt_ready`` in
     - ``clk``
     - +218.2, +336.5, +397.5
     - +76.3, +53.2, +40.4
   * - ``flt_valid``, ``flt_data`` out
     - ``clk``
     - +220.4, +363.8, +445.2
     - +154.6, +103.0, +73.3
   * - ``mon_alert`` out
     - ``clk``
     - +240.7, +332.2, +385.1
     - +170.6, +116.8, +84.0
   * - ``apb_*`` in
     - ``pclk``
     - +5,119.6, +5,235.5, +5,297.7
     - +72.1, +46.7, +32.9
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - +5,043.2, +5,183.0, +5,260.9
     - +184.9, +121.3, +84.4
   * - ``scan_in`` in
     - ``clk``
     - +438.7, +534.6, +588.1
     - +99.1, +58.6, +35.0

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
``make -j2`` runs two of them at once.

.. list-table:: Insertion delay of run 24 from the clock port, min, mean and max (ps)
   :header-rows: 1

   * - Clock pins
     - Count
     - SS
     - TT
     - FF
   * - ``clk`` registers
     - 20,553
     - 450.8, 466.7, 492.8
     - 320.4, 334.8, 356.1
     - 244.7, 258.9, 277.9
   * - ``clk`` SRAMs
     - 18
     - 463.2, 481.1, 499.1
     - 332.1, 347.0, 362.0
     - 256.0, 269.2, 281.7
   * - ``clk`` monitor
     - 1
     - 480.8
     - 343.4
     - 263.5
   * - ``pclk`` registers
     - 584
     - 459.7, 466.0, 475.4
     - 323.6, 331.1, 335.9
     - 245.3, 253.8, 256.7

``pclk`` passes a chain of seven buffers at its root before its own tree, so
that its mean arrival at SS lies close to that of ``clk``. In scan shift both
clocks come from one tester clock, and the delay keeps the ``pclk`` registers
from launching far ahead of the ``clk`` registers that they feed. In
functional use the two clocks are unrelated. The SRAMs hang on the register
tree; their mean arrival lies 10 to 14 ps after that of the registers, and
the latest SRAM 6 ps (SS) after the latest register. The SRAM view is typical-only, so its clock pin load is the same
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

``make block-power`` takes the full-load power from the sign-off run's power
report and the idle power from the results of ``make idle-power`` (see the
checks page). Both are at SS with the extracted wires. Full load is the busy
window of the testbench's workload run, 8,419 ns long. Idle is a window of
3,000 ns after it, with the engine ports quiet and both clocks running. The
idle figures here are those of the idle-power check that followed the same
sign-off run, in ``build/checks/idle_power`` of that build. That check puts
the idle standard-cell power at 3.96% of full load, against its own busy
window of 16.06 mW.

.. list-table:: Block power of run 24 at SS (mW)
   :header-rows: 1

   * - Share
     - Full load
     - Idle
   * - Standard cells
     - 16.26
     - 0.768
   * - 18 SRAMs and the monitor, from their Liberty views
     - 25.47
     - 2.722
   * - Stated power of the SRAMs and the monitor, which sign-off adds
     - 32.80
     -
   * - Block
     - 74.53
     - 3.490

Sign-off adds the stated power to each macro on top of the power that its
Liberty view gives, so the full-load figure counts the macros twice and is an
upper bound. Without the stated power the block draws 41.73 mW at full load.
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

.. list-table:: Static drop of run 24 at SS
   :header-rows: 1

   * - Where
     - Limit (mV)
     - Block (mV)
     - Block (% of supply)
     - Left for the core (mV)
     - Left for the core (% of supply)
   * - ``VDD``, worst node
     - 18.90
     - 3.47
     - 0.55
     - 15.43
     - 2.45
   * - ``VDD`` at the monitor
     - 9.45
     - 3.47
     - 0.55
     - 5.98
     - 0.95
   * - ``VSS``, worst node
     - 18.90
     - 3.62
     - 0.57
     - 15.29
     - 2.43
   * - ``VSS`` at the monitor
     - 9.45
     - 3.62
     - 0.57
     - 5.83
     - 0.93

The monitor is the worst node of both rails, so the monitor's limit binds.
The core's grid must keep its own drop at the block's M9 pins within 5.98 mV
on ``VDD`` and 5.83 mV on ``VSS``. Note that the monitor draws its current at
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

* The ``apb_psel`` difference of the timing models (12.9 ps at SS, on the
  safe side) is larger than its stated cause covers, and the 7.1 ps between
  the views check's mean ``clk`` arrival at SS and sign-off's has not been
  looked into.
* The SRAM has a typical Liberty view only, and the monitor's views are
  written from the power team's figures. The SRAM clock pins, the power and
  the drop are estimates.
* The full-load power and the drop count the stated macro power on top of the
  macros' Liberty power, as the sign-off configuration asks. The figures are
  upper bounds until the SRAM and monitor views are replaced by measured
  ones.
