Hand-off views of the signed-off layout
=======================================

The views were written by ``make block-views`` from ``7_eco.odb`` of the
signed-off layout of commit ``a9d3903`` and checked by ``make views-check``.
From an empty views folder the target wrote the views in about 1 minute 45
seconds and ran the six checks in about 9 minutes, 10 minutes 40 seconds in
all, and it ended with::

   views check: 6 of 6 checks passed

After the last edits of the check scripts the target ran again on the same
views in 8 minutes 34 seconds, with the same figures.

Two views needed a fix in ``flow/8_abstract.tcl`` before they passed: the
abstract and the constraints. The views are now written with four threads,
and the abstract, netlist, constraints, Liberty and SPEF files came out byte
for byte the same as with eight.

Abstract
--------

The writer's default grows each shape by a factor and obstructs what the
grown shapes cover. On this layout that left 12 to 44% of M1 to M7 open over
the block, and OpenROAD's router, with the block placed on the track lattice
of a test top, found no access point on ``clk``::

   views lef: obstruction FAIL (covered M1 87.77%, M2 89.85%, M3 76.44%, M4 76.90%, M5 66.65%, M6 66.19%, M7 56.47%, ...)
   views lef: pin_access FAIL (the router finds no access point: ... No access point for u_block/clk (collector).)

The abstract is now written with every layer that the block uses closed over
the whole block. The pins stay at the edge under the obstruction of their
layer, and the router finds an access point on each of them. A test top with
five nets to the block's pins on the west, east and south edges was also
routed through OpenROAD's detailed router: it routed with no violation on
the new abstract and stopped on ``clk`` with the old one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Default abstract
     - Used layers closed
   * - Open area of M1 to M7
     - 12.2% to 43.5%
     - 0
   * - Pins with an access point
     - the router stops at ``clk``
     - 786 of 786 (2,566 points)
   * - Size of the file
     - 2.4 MB
     - 122 kB

::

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

The flow wrote one file from the functional mode. It now writes one for each
mode, ``collector_func.sdc`` and ``collector_shift.sdc``. ``write_sdc`` names
the monitor's lib cell in the macro derates by the library of the slow
corner, which no other corner reads, so at TT and FF both files failed::

   views sdc: func [WARNING STA-0353] library 'droop_monitor_ss' not found.
   views sdc: func at TT FAIL (2 warnings, clocks {clk pclk}, clk period 1250.0 ps, wanted 1250)

The flow now writes the library of each lib cell as a wildcard. Both modes
read back onto the views' netlist at every corner::

   views sdc: func collector_func.sdc: 2 create_clock, 1180 set_input_delay, 384 set_output_delay, 192 set_load, 594 set_driving_cell, 4 set_max_delay, 3 set_false_path, 2 set_case_analysis, 6 set_timing_derate
   views sdc: func at FF PASS (0 warnings, clocks {clk pclk}, clk period 1250.0 ps, wanted 1250)
   views sdc: shift collector_shift.sdc: 2 create_clock, 1184 set_input_delay, 384 set_output_delay, 192 set_load, 594 set_driving_cell, 2 set_case_analysis, 6 set_timing_derate
   views sdc: shift at FF PASS (0 warnings, clocks {clk pclk}, clk period 10000.0 ps, wanted 10000)

Timing models
-------------

Each corner's model was timed in a top that gives the block the budgets,
drivers and loads of the constraints, and compared with flat timing of the
views' netlist and SPEF under ``constraints/func.sdc`` at the same corner,
both in OpenROAD. For each of the 786 ports and each edge the check compares
the setup and hold requirement at an input, the latest and earliest arrival
at an output, and the load on each clock port.

The first comparison kept the top's derate off the model and found every
output 25 to 42 ps early in the late analysis and 24 to 41 ps late in the
early one at SS, while the inputs agreed within 2 ps. The model's
clock-to-output arcs are nominal (flat 823.91 ps late for ``eng0_ready`` is
784.7 ps over 1.05, and the model gives 785.8 ps), while its setup and hold
arcs hold the block's derate and no uncertainty. With the top's own 5% derate
on the model, as on any cell, the outputs agree within 1.9 ps. Nothing in
``flow/8_timing_view.tcl`` changed, and the integration notes say how to
time the models.

Four ports differ by more than 3 ps, each for a known cause:

* ``rst_n`` and ``presetn``. The model writer turns the block's bound of one period from the pin, which ignores clock latency, into a setup arc against the clock pin, which counts the clock insertion. The model allows 422 ps (``rst_n``) and 283 ps (``presetn``) more at SS. This is a limit of the model writer, and the integration notes say how to time the resets.
* ``scan_in[7]``. Chain 7 starts at a ``pclk`` flop, and the model writer leaves out the exceptions between the clocks (exceptions with ``-to``), so the model has setup and hold arcs against ``pclk`` where the block has a bound of one ``clk`` period and no hold check. The functional mode does not use the scan inputs.
* ``apb_psel``. The router's timer, which writes the models, gives ``_076972_`` (an AO32x1 whose A1 and B1 pins share ``net8087``) 83.26 ps where OpenROAD gives 72.70 ps, on the path to ``u_apb.pending``. The model asks for 10.5 ps more setup time at SS, 6.8 ps at TT and 2.2 ps at FF, which is on the safe side.

::

   views timing: SS explained, rst_n: The model holds the reset as a setup check against clk at the block's pin, ...
   views timing: SS   setup rst_n fall: flat 256.48, model -166.07, -422.55
   views timing: SS   setup presetn fall: flat 240.91, model -42.02, -282.93
   views timing: SS   setup scan_in[7] fall: flat 74.24, model -176.98, -251.22
   views timing: SS   hold scan_in[7] fall: flat none, model 299.24
   views timing: SS   setup apb_psel fall: flat 36.81, model 47.30, +10.49
   views timing: SS PASS (0 unexplained differences)

The largest difference of the other ports, model less flat, in ps (clock
load in fF), with the mean clock arrival at the registers that the budgets
count from:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Clock load
     - Mean arrival of ``clk``, ``pclk``
   * - SS
     - +1.59
     - -1.33
     - +1.82
     - +0.68
     - 0.000 (4.042 fF)
     - 454.7, 306.2 ps
   * - TT
     - +2.51
     - -1.58
     - +1.27
     - +0.53
     - 0.000 (4.125 fF)
     - 324.2, 219.3 ps
   * - FF
     - +2.29
     - -1.83
     - +1.04
     - +0.58
     - 0.000 (4.258 fF)
     - 249.4, 169.9 ps

In the top, with the budgets counted from the mean arrival, the worst port
slack was +202.2 ps setup and +78.8 ps hold at SS, +312.6 and +47.0 ps at
TT, and +372.5 and +32.8 ps at FF. ``apb_paddr[1:0]`` drive nothing in the
block and have no arcs. 3,084 figures were compared at each corner.

Netlist
-------

The views' netlist, with the clock tree, the hold buffers and the ECO, was
proved equal to the RTL with ``scan_en`` held low in 49 s at four threads.
The checker left out the 9,994 taps::

   views netlist: PASS, build/flow/views/collector.v proved equal to the RTL with scan_en held low, in 49 s at 4 threads

Parasitics
----------

Each corner's SPEF read onto the netlist with no warning, and 378 drivers
have no parasitics, all of them on nets with no load and no wire::

   views spef: collector_SS.spef read onto collector.v with the SS libraries, 77927 nets, 0 warnings
   views spef: 3 unannotated drivers of INVx1_ASAP7_75t_R/Y drive nothing, such as _054564_/Y
   views spef: 30 unannotated drivers of FAx1_ASAP7_75t_R/CON drive nothing, such as _064149_/CON
   views spef: 1 unannotated drivers of FAx1_ASAP7_75t_L/CON drive nothing, such as _076659_/CON
   views spef: 8 unannotated drivers of BUFx2_ASAP7_75t_L/Y drive nothing, such as _082047_/Y
   views spef: 336 unannotated drivers of fakeram_256x128/rd_out drive nothing, such as u_left_store.u_ram0.u_macro/rd_out[100]
   views spef: 378 drivers without parasitics, 378 of them with no load, 0 with loads, 0 with parts missing
   views spef: PASS at SS

The 336 SRAM outputs are read-data bits of the line and left store that no
summary field uses, and the 31 full-adder outputs are carries that their
adders do not need. The 8 BUFx2 (``_082047_`` to ``_082054_``) hang on the
tie-low net of the clock gates' test enables with their outputs open, and
the 3 inverters (``_054564_``, ``_062126_``, ``rebuffer846``) drive nets
without loads. These 11 cells serve no function and are already in the
placed netlist. They are left for the layout owner.

Monitor
-------

The specification gives the power team's figures once, without a corner, and
the monitor's SS, TT and FF views each hold all of them::

   views monitor: size PASS (14.000 x 10.000 um, specified 14 x 10 um)
   views monitor: pins PASS (21 signal pins on M4 at the west edge, 0 missing, 0 extra, 0 faults)
   views monitor: supply PASS (supply pins {VDD POWER, VSS GROUND})
   views monitor: obstruction PASS (whole cell blocked on {M1 M2 M3 M4}, open on {})
   views monitor: droop_monitor_ff setup PASS (100.00 to 100.00 ps over 18 arcs, specified 100 ps)
   views monitor: droop_monitor_ff hold PASS (30.00 to 30.00 ps over 18 arcs, specified 30 ps)
   views monitor: droop_monitor_ff clock_to_output PASS (240.00 to 240.00 ps over 44 arcs, specified 240 ps)
   views monitor: droop_monitor_ff clock_pin PASS (clock 1, 4.000000 fF, specified 4.0 fF)
   views monitor: droop_monitor_ff power PASS (0.4000 mW leakage, 0.4000 mW in all, specified 0.4 mW)

OpenROAD's power report gave 0 mW for the second and third library when all
three were read into one session, so the check reads one corner a session.

Bad inputs
----------

``make views-check-bad`` took 5 minutes 53 seconds, and each check failed on
its bad input::

   views lef: pin_edges FAIL (west 536, east 146, south 104, 1 on another edge, such as eng1_valid on {east}, wanted west)
   views timing: SS difference beyond 3 ps, setup eng0_valid fall: flat -23.39, model 26.22, +49.61
   views timing: SS difference beyond 3 ps, setup eng0_valid rise: flat -28.90, model 20.75, +49.65
   bad input: output10689, the buffer of eng0_ready, turned into an INVx2 in build/checks/views_bad/output_inverted.v
   equivalence: FAILED, exit 1
   bad input: equiv-views failed, as it must
   views sdc: func [WARNING STA-0366] port 'eng4_valid' not found.
   views sdc: func [WARNING STA-0363] pin 'u_ingress0.no_such_register/CLK' not found.
   views spef: u_apb.prdata\[0\]$_SDFFE_PP0P_/QN drives loads and has no parasitics
   views monitor: droop_monitor_ss clock_to_output FAIL (250.00 to 250.00 ps over 44 arcs, specified 240 ps)
   bad input: every views check failed on its bad input

The proof found the difference at ``eng0_ready`` in about 4 minutes. A first
netlist case, one AND gate (``_054580_``) turned into an OR gate, ended with
no answer after 19 minutes, which also fails, and was replaced by the
inverted output. By mistake the SPEF check also once read the SPEF onto
the synthesized netlist, and it failed with 4,866 warnings and 295 loaded
drivers without parasitics.

Not checked
-----------

* The GDS is a copy of ``7_eco.gds`` and was not compared with anything.
* No timing model exists for the scan shift mode, so only its constraints were checked.
* Pin access was tried with OpenROAD's router only, and the routed test top had five nets.
* The models' clock tree path groups, which OpenSTA does not time, were not compared.
* The monitor's behavioural model was not checked against the figures.
