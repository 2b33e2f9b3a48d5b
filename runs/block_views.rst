Hand-off views of the signed-off layout
=======================================

The views were written by ``make block-views`` from ``7_eco.odb`` of run 21,
the layout of commit ``1b5d294`` that the clean-checkout run of commit
``1b5d294`` (``runs/signoff_4.rst``) signed off, and checked by
``make views-check``. The target wrote every view in about 2 minutes and ran
the six checks in about 10 minutes, 12 minutes 17 seconds in all. It ended
with one check failed::

   views check: 5 of 6 checks passed, failed: views-timing

The timing models differ from flat timing by up to 5.51 ps, beyond the
check's 3 ps tolerance, on 2,126 to 2,666 figures a corner. This is a listed
miss (see below). Its cause has not been found, and the tolerance and the
check are unchanged. On run 15 the same checks passed, 6 of 6.

Two views needed a fix in ``flow/8_abstract.tcl`` before they passed on run
15, the abstract and the constraints, and both fixes hold on run 21. The
views are written with four threads.

Abstract
--------

The writer's default grows each shape by a factor and obstructs what the
grown shapes cover. On run 15 that left 12 to 44% of M1 to M7 open over the
block, and OpenROAD's router found no access point on ``clk``. The abstract is
now written with every layer that the block uses closed over the whole
block, and the pins stay at the edge under the obstruction of their layer. A
test top with five nets to the block's pins on the west, east and south
edges routed with no violation through OpenROAD's detailed router on the new
abstract and stopped on ``clk`` with the old one (run 15, not repeated). The
file is 122 kB. Run 21::

   views lef: size PASS (macro 209.574 x 335.340 um, die 209.574 x 335.340 um from (0.0, 0.0))
   views lef: ports PASS (786 signal pins for 786 ports, 0 missing, 0 extra)
   views lef: pin_edges PASS (west 536, east 146, south 104, 0 on another edge)
   views lef: pin_layers PASS (west and east on M4, south on M5, 0 shapes on another layer)
   views lef: engine_order PASS (eng0 251.4 to 328.0 um, eng1 170.1 to 246.7 um, eng2 88.7 to 165.3 um, eng3 7.4 to 84.0 um)
   views lef: supply_pins PASS (VDD 10 straps on {M9}, VSS 10 straps on {M9}, each at least 90% of the height)
   views lef: obstruction PASS (covered M1 100.00%, M2 100.00%, M3 100.00%, M4 100.00%, M5 100.00%, M6 100.00%, M7 100.00%)
   views lef: 786 of 786 signal pins lie under the obstruction of their own layer
   views lef: obstructions also on {LVTN LVTP M8 M9 RVTN RVTP SLVTN SLVTP}
   views lef: pin_access PASS (2566 access points on the 786 signal pins, 0 pins without one)
   views lef: PASS

Note that the abstract also closes M8, M9 and the implant layers over the
whole block, so the core's grid can join the block only on its M9 supply
pins.

Constraints
-----------

The flow writes one file for each mode, ``collector_func.sdc`` and
``collector_shift.sdc``. On run 15 ``write_sdc`` named the monitor's lib cell
in the macro derates by the library of the slow corner, which no other
corner reads, so both files failed at TT and FF. The flow now writes the
library of each lib cell as a wildcard. On run 21 both modes read back onto
the views' netlist at every corner with no warning::

   views sdc: func collector_func.sdc: 2 create_clock, 1180 set_input_delay, 384 set_output_delay, 192 set_load, 594 set_driving_cell, 4 set_max_delay, 3 set_false_path, 2 set_case_analysis, 6 set_timing_derate
   views sdc: func at SS PASS (0 warnings, clocks {clk pclk}, clk period 1250.0 ps, wanted 1250)
   views sdc: shift collector_shift.sdc: 2 create_clock, 1184 set_input_delay, 384 set_output_delay, 192 set_load, 594 set_driving_cell, 2 set_case_analysis, 6 set_timing_derate
   views sdc: shift at SS PASS (0 warnings, clocks {clk pclk}, clk period 10000.0 ps, wanted 10000)
   views sdc: func at TT PASS (0 warnings, clocks {clk pclk}, clk period 1250.0 ps, wanted 1250)
   views sdc: shift at TT PASS (0 warnings, clocks {clk pclk}, clk period 10000.0 ps, wanted 10000)
   views sdc: func at FF PASS (0 warnings, clocks {clk pclk}, clk period 1250.0 ps, wanted 1250)
   views sdc: shift at FF PASS (0 warnings, clocks {clk pclk}, clk period 10000.0 ps, wanted 10000)

Timing models
-------------

Each corner's model is timed in a top that gives the block the budgets,
drivers and loads of the constraints, and compared with flat timing of the
views' netlist and SPEF under ``constraints/func.sdc`` at the same corner,
both in OpenROAD. For each port and edge the check compares the setup and
hold requirement at an input, the latest and earliest arrival at an output,
and the load on each clock port, 3,086 figures a corner. The model's setup
and hold arcs hold the block's 5% derate and no uncertainty, and its
clock-to-output arcs are nominal, so the top puts its own 5% derate on the
model as on any cell. On run 15 every figure but those of four explained
ports agreed within 2.51 ps.

On run 21 the check failed at every corner::

   views timing: SS FAIL (2666 unexplained differences)
   views timing: TT FAIL (2650 unexplained differences)
   views timing: FF FAIL (2126 unexplained differences)
   views timing: largest difference, model less flat, explained ports aside
   views timing: corner     setup      hold      late     early    clk fF explained   clk ins  pclk ins  verdict
   views timing: SS         +4.90     +4.20     +5.51     +3.67     +0.00         4     416.9     430.9  FAIL
   views timing: TT         +4.88     +3.96     +4.52     +3.40     +0.00         4     294.9     305.7  FAIL
   views timing: FF         +4.46     +3.63     +4.23     +3.23     +0.00         4     227.0     233.8  FAIL
   views timing: FAIL

Some of the lines beyond the tolerance at SS::

   views timing: SS difference beyond 3 ps, late flt_data[118] fall: flat 860.81, model 866.32, +5.51
   views timing: SS difference beyond 3 ps, setup eng1_valid fall: flat 69.43, model 74.33, +4.90
   views timing: SS difference beyond 3 ps, hold flt_ready fall: flat 302.23, model 306.43, +4.20
   views timing: SS difference beyond 3 ps, setup eng3_data[59] fall: flat -66.10, model -69.53, -3.43
   views timing: SS difference beyond 3 ps, hold eng1_valid fall: flat 303.12, model 299.83, -3.29
   views timing: SS difference beyond 3 ps, early flt_data[113] fall: flat 745.57, model 749.24, +3.67

A difference is pessimistic for you when the model asks an input for more
setup or hold time than the block needs, or puts an output's latest arrival
later or its earliest arrival earlier than the block does. The figures
beyond 3 ps fall on both sides:

.. list-table:: Run 21, figures beyond 3 ps by kind and side, count and largest difference (ps)
   :header-rows: 1

   * - Figure
     - Side
     - Ports
     - SS
     - TT
     - FF
   * - Setup requirement, model lower
     - optimistic
     - ``eng*_data``, ``eng*_type``
     - 1,037, 3.43
     - 1,010, 3.31
     - 535, 3.16
   * - Setup requirement, model higher
     - pessimistic
     - ``eng*_valid``, ``scan_in``
     - 4, 4.90
     - 6, 4.88
     - 6, 4.46
   * - Hold requirement, model higher
     - pessimistic
     - ``eng*_data``, ``eng*_type``, ``eng*_valid``, ``flt_ready``, ``scan_in``
     - 1,062, 4.20
     - 1,062, 3.96
     - 1,058, 3.63
   * - Hold requirement, model lower
     - optimistic
     - ``eng*_valid``, ``scan_in``
     - 2, 3.29
     - 2, 3.41
     - 3, 3.12
   * - Latest output arrival, model later
     - pessimistic
     - ``flt_*``, ``eng*_ready``, ``mon_alert``
     - 300, 5.51
     - 300, 4.52
     - 300, 4.23
   * - Earliest output arrival, model later
     - optimistic
     - ``flt_*``, ``eng*_ready``, ``mon_alert``
     - 261, 3.67
     - 270, 3.40
     - 224, 3.23

The APB ports stay within 2 ps, and the clock pin loads agree exactly
(``clk`` 11.8 to 12.1 fF, ``pclk`` 3.3 fF). The models are thus optimistic
by up to 3.67 ps and pessimistic by up to 5.51 ps, and nearly every
difference leans the same way, as if the model's clock reached the
registers 3 to 5 ps later than in flat timing. The integration notes ask
you to keep 5 ps of margin on port paths timed with the models.

The flat side at SS was also timed in the router's timer, which writes the
models. The two timers agree within 0.4 ps on all but five figures
(``flt_ready`` up to 0.9 ps, ``apb_penable`` 0.5 ps and the two of
``apb_psel``, the known difference below), so the gap lies between the models
and the flat block, not between the timers. Note that run 21's ``clk`` pin
load is 11.8 fF at SS against 4.0 fF in run 15, and that the clock at the
pin has a transition of 54 ps at SS in the worst-path report of run 21. That
lies between the table points of 0 and 80 ps of the models'
clock-to-output arcs. Whether this accounts for the gap
has not been checked.

The check keeps four ports apart, with their own explanation:

* ``rst_n`` and ``presetn``. The model writer turns the block's bound of one
  period from the pin, which ignores clock latency, into a setup arc against
  the clock pin, which counts the clock insertion. The model allows 365 ps
  (``rst_n``) and 404 ps (``presetn``) more at SS. The ``presetn`` figure
  was 283 ps in run 15 and grew with the delay at ``pclk``'s root. The
  integration notes say how to time the resets.
* ``apb_psel``. The router's timer gives the AO32x1 that ``apb_psel``
  reaches through both its A1 and B1 pins up to 11 ps more delay than
  OpenROAD, and the model asks for 11.38 ps more setup time at SS, 7.47 ps at
  TT and 5.58 ps at FF, which is on the safe side.
* ``scan_in[7]``. The explanation dates from run 15, where chain 7 started
  at a ``pclk`` flop. In run 21 chain 7 starts at a ``clk`` flop, both sides
  time the port against ``clk``, and its differences (+3.44 to +4.60 ps on
  setup) are those of ``scan_in[0]`` to ``scan_in[6]``. The port still
  appears among the explained ones in the log, at every corner, because the
  check's list still names it. The entry no longer applies and hides two
  setup figures a corner.

::

   views timing: SS explained, scan_in[7]: Chain 7 starts at a pclk flop, so in the functional mode this input, budgeted against clk, crosses into pclk under the exceptions between the clocks, which the model writer leaves out (it drops exceptions with -to).
   views timing: SS   setup scan_in[7] fall: flat -99.91, model -95.48, +4.43
   views timing: SS   setup scan_in[7] rise: flat -94.37, model -90.93, +3.44
   views timing: SS explained, rst_n: The model holds the reset as a setup check against clk at the block's pin, ...
   views timing: SS   setup rst_n fall: flat 283.24, model -81.41, -364.65
   views timing: SS   setup presetn fall: flat 232.10, model -172.34, -404.44
   views timing: SS   setup apb_psel fall: flat -61.44, model -50.06, +11.38

In the top, with the budgets counted from the mean arrival, the worst port
slack through the models was +112.4 ps setup and +64.6 ps hold at SS,
+255.0 and +43.2 ps at TT, and +336.9 and +30.6 ps at FF. ``apb_paddr[1:0]``
drive nothing in the block and have no arcs.

Netlist
-------

The views' netlist, with the clock tree, the hold cells and the ECO, was
proved equal to the RTL with ``scan_en`` held low::

   views netlist: PASS, build/flow/views/collector.v proved equal to the RTL with scan_en held low, in 56 s at 4 threads

Parasitics
----------

Each corner's SPEF read onto the netlist with no warning, and 405 drivers
have no parasitics, all of them on nets with no load and no wire::

   views spef: collector_SS.spef read onto collector.v with the SS libraries, 68929 nets, 0 warnings
   views spef: 29 unannotated drivers of INVx1_ASAP7_75t_R/Y drive nothing, such as _054564_/Y
   views spef: 31 unannotated drivers of FAx1_ASAP7_75t_R/CON drive nothing, such as _064149_/CON
   views spef: 8 unannotated drivers of BUFx2_ASAP7_75t_L/Y drive nothing, such as _082047_/Y
   views spef: 1 unannotated drivers of BUFx2_ASAP7_75t_R/Y drive nothing, such as rebuffer9929/Y
   views spef: 336 unannotated drivers of fakeram_256x128/rd_out drive nothing, such as u_left_store.u_ram0.u_macro/rd_out[100]
   views spef: 405 drivers without parasitics, 405 of them with no load, 0 with loads, 0 with parts missing
   views spef: PASS at SS

TT and FF gave the same lines. The 336 SRAM outputs are read-data bits of the
line and left store that no summary field uses, and the 31 full-adder outputs
are carries that their adders do not need. The 8 ``BUFx2`` (``_082047_`` to
``_082054_``) hang on the tie-low net of the clock gates' test enables with
their outputs open. The 29 inverters and ``rebuffer9929`` drive nets without
loads, against 3 such inverters in run 15. These 38 cells serve no function
and are left for the layout owner.

Monitor
-------

The specification gives the power team's figures once, without a corner, and
the monitor's SS, TT and FF views each hold all of them. Each corner printed
the same lines as SS::

   views monitor: size PASS (14.000 x 10.000 um, specified 14 x 10 um)
   views monitor: pins PASS (21 signal pins on M4 at the west edge, 0 missing, 0 extra, 0 faults)
   views monitor: supply PASS (supply pins {VDD POWER, VSS GROUND})
   views monitor: obstruction PASS (whole cell blocked on {M1 M2 M3 M4}, open on {})
   views monitor: droop_monitor_ss setup PASS (100.00 to 100.00 ps over 18 arcs, specified 100 ps)
   views monitor: droop_monitor_ss hold PASS (30.00 to 30.00 ps over 18 arcs, specified 30 ps)
   views monitor: droop_monitor_ss clock_to_output PASS (240.00 to 240.00 ps over 44 arcs, specified 240 ps)
   views monitor: droop_monitor_ss clock_pin PASS (clock 1, 4.000000 fF, specified 4.0 fF)
   views monitor: droop_monitor_ss power PASS (0.4000 mW leakage, 0.4000 mW in all, specified 0.4 mW)

OpenROAD's power report gave 0 mW for the second and third library when all
three were read into one session, so the check reads one corner a session.

Bad inputs
----------

``make views-check-bad`` was run on run 15's views, where each check failed
on its bad input (a pin moved in the abstract, a setup figure raised in the
SS model, an output buffer turned into an inverter in the netlist, unknown
objects in the constraints, a net left out of the SPEF and a later
clock-to-output in the monitor's view). It was not run again on run 21.

Not checked
-----------

* The cause of the 3 to 5.5 ps difference between the models and flat
  timing.
* The GDS is a copy of ``7_eco.gds`` and was not compared with anything.
* No timing model exists for the scan shift mode, so only its constraints were checked.
* Pin access was tried with OpenROAD's router only, and the routed test top had five nets.
* The models' clock tree path groups, which OpenSTA does not time, were not compared.
* The monitor's behavioural model was not checked against the figures.
