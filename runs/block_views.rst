Hand-off views of the signed-off layout
=======================================

The views were written by ``make block-views`` from ``7_eco.odb`` of run 24,
the layout of commit ``5fc53ed`` that the clean-checkout run of that commit
(``runs/signoff_5.rst``) signed off, and checked by ``make views-check`` in
the same build, in about 14 minutes beside another run. It ended with every
check passed::

   views check: 6 of 6 checks passed

On run 21 (commit ``1b5d294``) the timing models had missed the check's
3 ps tolerance by up to 2.5 ps. The cause was found and fixed in the layout
flow, not in the check, whose tolerance is unchanged; the section on the
timing models gives the cause and the runs that showed it.

Two views needed a fix in ``flow/8_abstract.tcl`` before they passed on run
15, the abstract and the constraints, and both fixes hold on run 24. The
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
file is 122 kB. Run 24 printed the same lines as run 21::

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
library of each lib cell as a wildcard. On run 24 both modes read back onto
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

Each corner's model is written in a session of its own, with that corner's
libraries alone, from constraints without a driving cell on the clock
ports. Each is timed in a top that gives the block the budgets, drivers and
loads of the constraints, and compared with flat timing of the views'
netlist and SPEF under ``constraints/func.sdc`` at the same corner, both in
OpenROAD. For each port and edge the check compares the setup and hold
requirement at an input, the latest and earliest arrival at an output, and
the load on each clock port, 3,086 figures a corner. The model's setup and
hold arcs hold the block's 5% derate and no uncertainty, and its
clock-to-output arcs are nominal, so the top puts its own 5% derate on the
model as on any cell.

On run 24 every figure but those of three explained ports agreed within
2.38 ps::

   views timing: corner     setup      hold      late     early    clk fF explained   clk ins  pclk ins  verdict
   views timing: SS         +1.69     -1.40     +1.83     -0.71     +0.00         3     459.6     462.8  PASS
   views timing: TT         +1.77     -1.51     +0.95     -0.47     +0.00         3     328.0     328.0  PASS
   views timing: FF         +2.38     -1.52     +0.76     -0.35     +0.00         3     252.6     251.0  PASS
   views timing: PASS

The columns are the largest difference, model less flat, for the setup and
hold requirement, the latest and earliest output arrival and the clock pin
load, then the number of explained ports and the mean arrival of each clock
at its registers in flat timing (ps).

The cause of run 21's miss
~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 21 the models differed from flat timing by up to 5.51 ps (late
``flt_data[118]`` at SS), on 2,126 to 2,666 figures a corner, nearly all
leaning as if the model's clock reached the registers 3 to 5 ps later than
in flat timing. A model holds each pin as one lumped load, and its arcs
start from a clean ramp at the pin. Where a long wire stands between a port
and its first cell, the flat block sees that wire's resistance and the
ramp that the port's driver makes through it, and the model does not. On
run 21 the tree builder had put ``clk``'s root buffer at (89.9, 81.8) um,
97 um from the pin at (104.8, 0) um: 10.7 of the pin's 11.8 fF were that
wire. Timed flat with an ideal ramp at ``clk``, the block reproduced the
models' figures within about 1.5 ps; with the port's driving cell into the
extracted wire it was up to 11 ps shorter inside the block. The same held,
on a smaller scale, for three kinds of input:

* ``scan_in``: the scan reorder joined each chain's first flop to the port
  net and dropped the port buffer, and hold repair then put cells up to
  156 um from the pin.
* ``eng1_valid``, ``eng2_data[117:119]`` and one more input: timing repair
  during global placement put buffers up to 107 um from the pins, and the
  port buffering left such inputs alone.
* ``clk`` and ``pclk``: the root buffer far from the pin, as above.

The layout flow now keeps these nets short. ``flow/clock_root.tcl`` moves
each clock port's single buffer into the row next to its pin after the tree
is built (``clk``) and after the delay at ``pclk``'s root is set;
``flow/scan_reorder.tcl`` leaves each chain's first element on its scan
input net; and ``flow/port_buffers.tcl`` puts a port buffer at the pin of
each input whose first cell stands far from it and keeps every net from a
pin to its port buffer out of later repairs. Its log line in run 24::

   port buffers: 5 added at their pins, 780 port nets kept, 4 ports left as they stand: apb_paddr[0] apb_paddr[1] scan_en test_mode

``apb_paddr[1:0]`` drive nothing, and ``scan_en`` and ``test_mode`` feed
their own buffer trees. The runs that showed each step, all of ``make
views-check`` on the working build:

.. list-table:: Largest difference beyond the explained ports, and figures beyond 3 ps over the three corners
   :header-rows: 1

   * - Run
     - Change
     - Largest (ps)
     - Beyond 3 ps
   * - 21
     - none (release 1.0)
     - 5.51
     - 7,442
   * - 22
     - clock roots at their pins
     - 8.78 (``scan_in`` setup)
     - 79
   * - 23
     - as 22, port nets kept, scan inputs left on their first flops
     - 5.74 (``eng1_valid``)
     - 24
   * - 24
     - as 23, port buffers at the pins
     - 2.38
     - 0

Run 22's clock-to-output figures were already within 1.77 ps, and the
remaining differences sat on the ports named above. Run 23's logs were
overwritten by run 24; its figures come from the notes taken at the time.
With the root at the pin, ``clk``'s insertion at SS rose from about 417 ps
(run 21) to 460 ps, since the tree now starts from the die's edge; the
clock pin loads agree exactly at every corner.

Explained ports
~~~~~~~~~~~~~~~

The check keeps three ports apart, with their own explanation:

* ``rst_n`` and ``presetn``. The model writer turns the block's bound of one
  period from the pin, which ignores clock latency, into a setup arc against
  the clock pin, which counts the clock insertion. The model allows 437 ps
  (``rst_n``) and 441 ps (``presetn``) more at SS. The integration notes
  say how to time the resets.
* ``apb_psel``. The explanation reads that the router's timer gives the
  AO32x1 that ``apb_psel`` reaches through both its A1 and B1 pins up to
  11 ps more delay than OpenROAD. On run 24 the model asks for 12.91 ps more
  setup time at SS (fall) and 8.71 ps at TT, which is on the safe side but
  more than the 11 ps that the explanation states. Whether the whole
  difference still comes from that cell was not checked on run 24; this is
  a listed weakness of the explanation.

The entry for ``scan_in[7]``, which no longer applied after run 21, was
taken out of the check's list, so that port is now compared like the
others. Lines of run 24 at SS::

   views timing: SS   setup apb_psel fall: flat -96.63, model -83.72, +12.91
   views timing: SS   setup apb_psel rise: flat -82.40, model -77.59, +4.81
   views timing: SS   setup presetn fall: flat 237.23, model -203.51, -440.74
   views timing: SS   setup rst_n fall: flat 264.05, model -172.62, -436.67

``apb_paddr[1:0]`` drive nothing in the block and have no arcs.

Netlist
-------

The views' netlist, with the clock tree, the hold cells and the ECO, was
proved equal to the RTL with ``scan_en`` held low. Run 24::

   views netlist: PASS, build/flow/views/collector.v proved equal to the RTL with scan_en held low, in 40 s at 4 threads

Parasitics
----------

Each corner's SPEF read onto the netlist with no warning, and 400 drivers
have no parasitics, all of them on nets with no load and no wire. Run 24 at
SS::

   views spef: collector_SS.spef read onto collector.v with the SS libraries, 68335 nets, 0 warnings
   views spef: 25 unannotated drivers of INVx1_ASAP7_75t_R/Y drive nothing, such as _054564_/Y
   views spef: 22 unannotated drivers of FAx1_ASAP7_75t_R/CON drive nothing, such as _064149_/CON
   views spef: 8 unannotated drivers of FAx1_ASAP7_75t_L/CON drive nothing, such as _064586_/CON
   views spef: 1 unannotated drivers of FAx1_ASAP7_75t_SL/CON drive nothing, such as _076659_/CON
   views spef: 8 unannotated drivers of BUFx2_ASAP7_75t_L/Y drive nothing, such as _082047_/Y
   views spef: 336 unannotated drivers of fakeram_256x128/rd_out drive nothing, such as u_left_store.u_ram0.u_macro/rd_out[100]
   views spef: 400 drivers without parasitics, 400 of them with no load, 0 with loads, 0 with parts missing
   views spef: PASS at SS

TT and FF gave the same lines. The 336 SRAM outputs are read-data bits of the
line and left store that no summary field uses, and the 31 full-adder outputs
are carries that their adders do not need. The 8 ``BUFx2`` (``_082047_`` to
``_082054_``) hang on the tie-low net of the clock gates' test enables with
their outputs open. The 25 inverters drive nets without loads. These 33
cells serve no function and are left for the layout owner.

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
clock-to-output in the monitor's view). It was not run on run 21. On run
24's views (the record run's build) it ended with "every views check failed
on its bad input" (``release_1_1.rst``).

Not checked
-----------

* Whether the whole ``apb_psel`` difference of run 24 (12.91 ps at SS)
  comes from the AO32x1 that its explanation names.
* The GDS is a copy of ``7_eco.gds`` and was not compared with anything.
* No timing model exists for the scan shift mode, so only its constraints were checked.
* Pin access was tried with OpenROAD's router only, and the routed test top had five nets.
* The models' clock tree path groups, which OpenSTA does not time, were not compared.
* The monitor's behavioural model was not checked against the figures.

Run 27, both grades
-------------------

Run 27 is the layout of both speed grades. ``make views-check`` and ``make
views-check GRADE=900`` each passed all six checks. The timing models agree
with flat timing within 1.7 ps, and the comparison gives the same figures at
both periods::

   views timing: corner     setup      hold      late     early    clk fF explained   clk ins  pclk ins  verdict
   views timing: SS         +0.65     +0.67     +1.70     -0.80     +0.00         2     424.5     456.5  PASS
   views timing: TT         +0.88     -0.68     +0.90     -0.52     +0.00         2     302.2     320.1  PASS
   views timing: FF         +0.70     +1.19     +0.66     -0.28     +0.00         2     232.3     241.8  PASS

The two explained ports are ``rst_n`` and ``presetn``. ``apb_psel``, which
run 24's models had given 12.9 ps more setup time than flat timing at SS,
now agrees within 0.1 ps. On a two-gate test design, the router's timer adds
delay on a gate whose two inputs share one net, growing with the input slew
(3.0 ps at 10 ps of falling slew, 10.5 ps at 100 ps, 18.7 ps at 200 ps), and
agrees with the open timer when the inputs are on separate nets. Run 24's
12.9 ps fits a falling slew of about 130 ps at that gate, which is an
estimate, because run 24 was not rebuilt. The flat mean ``clk`` arrival at SS, 424.5 ps, lies 6.2 ps below the
sign-off runs' 430.7 ps. ``make clock-insertion`` reads the same layout and
constraints with the sign-off run's parasitics and gives 430.7 ps, so the
gap comes with the views' parasitics, which the flow's extraction writes.
The views' flat session with sign-off's SS parasitics gives 430.7 ps, every
sink within 0.0005 ps of sign-off's. Each sink arrives 3.4 to 13.6 ps later
with them, mostly on ``clknet_0_clk``, the 130 um root wire, which
sign-off's extraction writes as one 1,590 ohm resistor with its coupling at
the far end, and the flow's extraction as about 40 segments of 45 ohm.

