Release 2.0: hold cells at their cause
======================================

Run 27, the layout of releases 1.2 and 1.3, holds 3,605 hold cells (262.1
um2) when every buffer and delay cell is counted that a hold endpoint needs,
whatever its name (``make hold-breakdown``, see ``hold_buffers.rst``). The
re-spin's target is at most 1,500. This record gives the trials of the clock
tree stage, each judged on one placement before and after the stage's
repair, and the full runs that followed. Tree-stage trials ran through
``flow/4_cts.tcl`` in folders of their own, and the full runs through
``make eco`` with ``FLOW_DIR`` set to a folder of their own, at 8 threads.

Causes
------

Input ports
   An input may change at the mean clock arrival (minimum input delay 0),
   its first register sat behind the ingress unit gate, 0 to 28 ps after the
   mean at SS, and the 5% derates count on the whole of both clock paths,
   some 23 ps at FF. Each input needed about 45 ps at FF, and hold repair
   gave it two or three cells behind its port buffer, whose delay the count
   includes.
SRAM inputs
   The queue macros' write data comes from the ingress beat registers,
   behind another unit's gate, and the macro view asks for 50 ps of hold
   plus its 10% derate. 599 of the 643 SRAM pins under the margin after the
   tree were queue write data.
Crossings
   In shift mode ``pclk`` was delayed to ``clk``'s mean, and the handshakes'
   payload then missed hold by up to 15 ps at FF.

Tree-stage trials
-----------------

Placement B is the netlist with the ingress data gate and the queue macro
gates cloned in the RTL, without spare cells. Hold cells are those that the
stage's repair inserted (by the repair's messages). Setup is the stage's
worst slack at SS before repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup before repair (ps)
     - Hold cells of the stage
     - Outcome
   * - T0B
     - clones left where the tree builder put them
     - -52.3
     - 1,931
     - reference
   * - T1
     - each clone gate tapped directly onto the top-tree net nearest its target
     - -204.9
     - 3,215
     - failed: the taps loaded the trunk nets, clk's mean moved 43 ps later and the readout registers missed hold
   * - T2
     - a buffer of its own at the chosen net's sink nearest the gate
     - -62.6
     - 1,663
     - queue write data cleared (480 to 9 pins); inputs not, at -27 to -62 ps from the mean at SS
   * - T3
     - the clone branches' buffers made BUFx12, targets on the port registers alone, the config crossing's sink gate 30 ps late
     - -67.6
     - 1,744
     - a branch with a long wire gains at SS about twice what it gains at FF
   * - T4
     - the port branch chosen for the earliest registers at FF within 53 ps at SS; macros 120 ps early; the config sink gate 70 ps late
     - -59.0
     - 1,788
     - failed: the macros' read data (qr_data, rr_data) and the config registers' inputs then missed hold
   * - T5
     - macros 60 ps early, the config sink gate left alone
     - -67.5
     - 1,329
     - kept

Full runs
---------

Every full run has the spare cells. Run 39, rebuilt in the build folder
with the same DEF, is the layout of release 2.0. The count is the final layout's, by
cause, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run above
     - Tree-stage setup before repair (ps)
     - Hold cells, by cause (by name)
     - Area (um2)
   * - 27
     - release 1.2
     - +3.3
     - 3,605 (2,979)
     - 262.1
   * - 34
     - T5, line store and left store clones early too, and a trunk of four BUFx16f from the pin
     - -70.3
     - 2,787 (2,189)
     - 199.4
   * - 35
     - no trunk (it put clk's mean 48 ps later), line and left store gates back on their tree, ECO stage takes out hold cells that keep their own delay as slack
     - -25.7
     - 2,748 (2,172)
     - 198.4
   * - 36
     - hold repair with HB3 and HB4 only; the ECO stage judges each mode and corner
     - -25.7
     - 2,365 (2,078)
     - 205.4
   * - 37
     - each data input's port buffer an HB4 delay cell
     - -62.8
     - not counted: the removal read the first slack group of each report, not the worst, took out 818 cells and repair put 923 back
     -
   * - 38
     - the removal's slack read over every group
     - -84.7
     - 1,654 (1,404)
     - 149.5
   * - 39
     - ``pclk`` delayed 30 ps past ``clk``'s mean in the balance
     - -84.7
     - 1,516 (1,561)
     - 136.8
   * - 40
     - run 39 without the ECO stage's removal
     - -84.7
     - 1,637 (1,520)
     - 147.9
   * - 41
     - run 39 with ``pclk`` 45 ps past the mean
     - -84.7
     - 1,573 (1,203)
     - 141.1

Run 39's classes: input ports 1,249 (608 of them the ports' delay cells),
SRAM inputs 135, register to register 8, scan links 64, crossings 59,
monitor 1. The ECO stage's removal takes 736 cells out and its repair puts
975 back, so it churns the layout (1,933 nets routed again), but the count
by cause falls by 121 against run 40. From run to run the count moves by some 60 cells with
small changes of the flow (runs 39 to 41), because each repair acts on the
misses that the one before left.

What failed or was not done
---------------------------

* A trunk of repeaters from the pin to the first branch point (run 34) put
  ``clk``'s mean arrival at SS 48 ps later (473.8 to 521.6 ps) and was
  taken out.
* Moving the config crossing's sink gate late (T3, T4) cleared the tracker's
  ``config_set`` misses only at 70 ps, and then the crossing's own inputs
  missed hold in shift mode.
* Placement's setup repair does not see the early branches, so the
  tree-stage setup before repair misses the 900 MHz grade's bar of -55.6 ps
  in runs 34 and 37 to 41, on the clock gates' enables and a few SRAM write-data
  bits. The stage's repair closes it.
* The input ports still take about one more cell each behind their delay
  cell, because the early branch can move a port register at most 55.6 ps
  ahead of the mean at SS, and gains only about 20 ps at FF.
