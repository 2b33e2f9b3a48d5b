Integration notes
=================

The collector is delivered as a flat hard block with the power team's droop
and temperature monitor inside it. You place it in the decoder core with its
west edge towards the entropy engines and its east edge towards the filter
pipeline. This page lists the views, the boundary figures and the rules that
the core must keep. The measured timing, drop and idle-power figures, with
the run that made them, are in the README.

Views
-----

``make block-views`` writes every view into ``build/flow/views`` from the
final layout. Each Liberty view is written in a session with one corner
loaded, from constraints without the port drivers, so that a view's arcs hold
the block's own delays only. ``make views-check`` then checks each view as you
will use it (see the checks page), and ``runs/block_views.rst`` has the
figures of the signed-off layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``collector.gds``
   * - Abstract
     - ``collector.lef``
   * - Timing, SS, TT and FF
     - ``collector_SS.lib``, ``collector_TT.lib``, ``collector_FF.lib``
   * - Netlist
     - ``collector.v``
   * - Parasitics, per corner
     - ``collector_SS.spef``, ``collector_TT.spef``, ``collector_FF.spef``
   * - Constraints, functional and scan shift mode
     - ``collector_func.sdc``, ``collector_shift.sdc``
   * - Monitor
     - ``views/droop_monitor.lef``, ``views/droop_monitor_ss.lib``, ``_tt.lib``, ``_ff.lib``, ``views/droop_monitor.sv``

The SRAM and monitor views are typical-only or written from the power team's
figures, so every figure that rests on them is an estimate.

The abstract closes every layer that the block uses, M1 to M9, over the whole
block, and the pins lie at the edge under that obstruction. OpenROAD's router
finds an access point on each of them. The constraints refer each port budget
to a register of the block's clock tree, as sign-off times the block, and
name the macros' libraries by a wildcard, so they read at every corner.

Timing models
-------------

Time each model with your own uncertainty and on-chip derate, as for any
cell. The setup and hold arcs already hold the block's 5% derate and no
uncertainty. The clock-to-output arcs are nominal and take your derate, which
at 5% gives the flat block's figures. Timed so, each model agrees with flat
timing of the block to within 3 ps on every port except the ones below. The
models are written in the functional mode. The scan shift mode has its
constraints but no model.

.. list-table::
   :header-rows: 1

   * - Ports
     - Model against flat timing
     - What you must do
   * - ``rst_n``, ``presetn``
     - The model's arc is a setup check against the clock at the block's pin, and it counts the block's clock insertion. The block bounds the same path by one period from the pin with the clock latency ignored, which is tighter by about that insertion.
     - Time the resets against their clock from the register that drives them, rather than with a bound that ignores clock latency.
   * - ``scan_in[7]``
     - Chain 7 starts at a ``pclk`` flop, so the model gives this input setup and hold arcs against ``pclk``. In the functional mode the block times it under the exceptions between the clocks instead.
     - Nothing, since the functional mode does not use the scan inputs.
   * - ``apb_psel``
     - The router's timer, which wrote the model, finds up to 11 ps more delay on one gate than the open timer, so the model asks for up to 11 ps more setup time.
     - Nothing, since the model is on the safe side.

The port budgets count from the mean clock arrival at the block's registers.
The models hold the block's clock insertion only in their clock tree path
groups, which OpenSTA does not time, so ``make views-check`` prints the mean
arrival for each clock and corner, and you add it to each budget at the top.

Boundary
--------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside delay, in and out
   * - Engine ports ``eng0_`` to ``eng3_``, engine 0 northmost
     - west
     - ``clk``
     - 500 ps
   * - Filter port ``flt_``
     - east
     - ``clk``
     - 560 ps
   * - APB ``apb_``
     - south
     - ``pclk``
     - 4.5 ns
   * - ``mon_alert``
     - south
     - ``clk``
     - 680 ps out
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     -
     -

Outside delays count from the mean arrival of ``clk`` at the block's
registers, so the core's clock must reach the block's ``clk`` pin at that
latency less the block's own insertion delay. Every port has a register next
to its pin, except ``mon_alert``, whose register sits as near the south edge
as the monitor allows. The drivers and loads that the budgets assume are
derived in the constraints page.

Resets and modes
----------------

``rst_n`` and ``presetn`` are synchronized inside the block, in assertion and
release. Hold each low for at least 6 cycles of its clock. A reset of one
domain alone resets only that domain, as the interface page states. In scan
shift, drive ``test_mode`` and ``scan_en`` high and both clocks at 10 ns. The
8 chains start at ``scan_in[0]`` to ``scan_in[7]`` and end at
``scan_out[0]`` to ``scan_out[7]``. A chain may invert its data, because the
kit's scan flip-flop has only an inverted output. ``scan_out`` is 0 while
``scan_en`` is low.

Power
-----

The block's supply pins are its top straps on M9. Signals use M1 to M7, so
M8 and M9 above the block carry the grid only. The specification's limits on
static drop (3% on each rail, 1.5% at the monitor's supply pins) are the
block's own. In the decoder core, the core's grid adds its own drop on top of
the block's, so the core's share must be budgeted against the same limits.
The drop figures assume 1.8 mW for each SRAM and 0.4 mW for the monitor.

Monitor
-------

The monitor's centre is placed at 40% of the die width from the west edge and
55% of its height. No cell lies within 3 um of it, and no signal is routed
over it on M1 to M4. Its enable and threshold come from registers in
``monitor_ctrl``, and its code and alert are registered on ``clk``. Software
reads the code through ``MON_CODE``, and the alert leaves on ``mon_alert``.
