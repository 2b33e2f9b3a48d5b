Constraints
===========

The collector has two clocks and two modes, and comes in two speed grades
that share one layout. In the functional mode ``clk`` runs at 800 MHz
(``constraints/func.sdc``) or at 900 MHz (``constraints/func_900.sdc``), and
``pclk`` at 100 MHz, asynchronous to it. Each grade's file sets the core
period and reads ``constraints/func_common.sdc``, which holds every other
line of the mode. In the scan shift mode (``constraints/shift.sdc``) the
tester drives both clocks at 100 MHz from one source, in both grades. The
functional and shift files read ``constraints/boundary.sdc`` for the drivers
and loads at the ports, which are the same in both modes. Times are in ps
and capacitances in fF, the units of the ASAP7 libraries.

The layout is synthesized, placed and routed against the 900 MHz file, and
sign-off judges the same layout once with each grade's file.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, functional, 800 MHz grade
     - Period, functional, 900 MHz grade
     - Period, shift
   * - ``clk``
     - ``clk``
     - 1250 ps
     - 1111 ps
     - 10000 ps
   * - ``pclk``
     - ``pclk``
     - 10000 ps
     - 10000 ps
     - 10000 ps

Both clocks carry the specification's uncertainty of 40 ps for setup and 10 ps
for hold in both modes. Every cell and net is derated by 5% early and late for
on-chip variation. The SRAM has a typical Liberty view only, and the monitor's
three views carry the same figures, so the delays of both macros are derated
by 10% instead.

Port budgets
------------

Each budget is the time that the logic outside the block takes, counted from
the mean clock arrival at the block's registers. Before the clock tree is
built, the delays are set against the ideal clock. After clock tree synthesis
the flow sets ``clock_tree_built`` to 1 and reads the SDC again, and each
delay is then set against the register whose clock arrives nearest the mean
(``at_mean_arrival``). A budget of 500 ps on an
input therefore leaves 750 ps at 800 MHz, or 611 ps at 900 MHz, less the
setup time and uncertainty, from the pin to the first register, whatever
the depth of the clock tree. The budgets keep their values in ps in both
grades, because the engines' and the filter pipeline's own timing does not
scale with the core clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max
     - Output, max
     - Source
   * - ``eng*_valid``, ``eng*_type``, ``eng*_data``, ``eng*_ready``
     - ``clk``
     - 500 ps
     - 500 ps
     - specification
   * - ``flt_ready``, ``flt_valid``, ``flt_data``
     - ``clk``
     - 560 ps
     - 560 ps
     - specification
   * - ``mon_alert``
     - ``clk``
     - 
     - 680 ps
     - specification
   * - ``apb_*``
     - ``pclk``
     - 4500 ps
     - 4500 ps
     - specification
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``clk``
     - 500 ps
     - 500 ps
     - this page

Every minimum delay is 0 ps, so hold is checked against an outside path of no
delay. The specification gives no budget for the test pins in the functional
mode. They take the engine ports' 500 ps, which keeps the chain ends close to
their pins on the south edge. ``rst_n`` and ``presetn`` have no budget in the
functional mode, because they are asynchronous (see the exceptions below).

In the shift mode every port, the resets included, has 4500 ps in and out
against the clock of its own domain, which is the APB share of a 10 ns period
and is met by a tester at 100 MHz. The port lists per mode are repeated in
``signoff/collector.toml`` for the ports that the specification does not
cover.

Drivers and loads
-----------------

The engines sit against the west edge and the filter pipeline against the east
edge, with a routing channel of about 20 um between the blocks. The APB
bridge, the power manager and the scan pins of the chip top are further away,
and the first repeater on those wires is taken to be 50 um from the pin. The
platform's average signal wire has 0.173 fF/um, and the receiving buffer
(``BUFx2_ASAP7_75t_R``) has an input of 0.51 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Driving cell
     - Load
     - Derivation of the load
   * - ``clk``, ``pclk``
     - ``BUFx4_ASAP7_75t_R``
     -
     -
   * - Engine and filter ports
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
     - 20 um x 0.173 fF/um + 0.51 fF = 4.0 fF
   * - APB, ``mon_alert``, reset and test pins
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
     - 50 um x 0.173 fF/um + 0.51 fF = 9.2 fF, rounded up

The data inputs are driven by a buffer of drive 2 rather than the 4 of a
typical output buffer, which gives slower edges at the pins and is the safe
side. The clocks come from a buffer of drive 4 at the end of the chip's clock
tree. No driver is stronger than drive 8, which the sign-off rules allow at
most.

Exceptions
----------

Each exception has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - functional
     - ``scan_en`` and ``test_mode`` held at 0 by case analysis
     - The chip top ties both low in normal operation, which selects the functional data of every scan flop and the reset synchronizers.
   * - functional
     - ``set_max_delay`` of one core period (1250 or 1111 ps) ``-ignore_clock_latency`` from ``pclk`` to ``clk`` and back, with ``set_false_path -hold``
     - The crossings are four-phase handshakes whose data is held until the request has passed two synchronizer stages. One core period bounds every crossing path, well inside that time. Hold between unrelated clocks has no meaning.
   * - functional
     - ``set_max_delay`` of one core period from ``rst_n`` and ``10000`` from ``presetn``, with ``set_false_path -hold``
     - Each reset enters its domain's synchronizer without a clock, so its path is bounded by one period of that domain instead of a budget.
   * - shift
     - ``scan_en`` and ``test_mode`` held at 1 by case analysis
     - The tester holds both high for the whole shift, which selects every scan input and drives the reset nets from the reset pins.

Bounds of one core period
-------------------------

The crossing and ``rst_n`` bounds are one period of the core clock, so they
are 1,250 ps in the 800 MHz grade and 1,111 ps in the 900 MHz grade.

A crossing's request passes two synchronizer stages of the receiving clock
before the data is loaded, so the data has at least one period of that
clock, less its own uncertainty, to settle. For ``pclk`` to ``clk`` that is
one core period, and the bound must shrink with it. From ``clk`` to ``pclk``
the receiver has 10,000 ps, and the core period is simply the tighter of the
two.

``rst_n`` is asynchronous. With ``test_mode`` at 0 it drives only the first
flip-flop of the core's two-flop reset synchronizer, and the handshake
registers clear from the synchronized reset, so a reset that arrives a cycle
later only reaches the synchronizer a cycle later. Its bound is the usual
limit on an asynchronous input into a synchronizer: it keeps the path from
the pin to the first flip-flop within one period of the clock that samples
it, which is the grade's own period. ``presetn`` has the same bound of one
``pclk`` period in both grades.

No clock groups and no full false paths are used, so every path between the
clocks stays bounded. In the shift mode the two clocks are timed against each
other as one clock, because the tester drives them in phase. The lockup
latches where a chain passes from ``pclk`` to ``clk`` flops are then timed for
both setup and hold, and so are the functional crossings. Hold on those must
therefore be repaired in the shift mode as well.

Before the scan chains are stitched, ``scan_in`` drives nothing and
``scan_out`` is tied low. Both files are valid at that stage, and the same
lines constrain the chains once they exist.

Checking the constraints
------------------------

You can check both modes of a grade on the synthesized netlist with the
sign-off command's early run, which is what CI does on the placed design for
each grade::

   signoff run signoff/collector.toml --early build/synth/collector.v
   signoff run signoff/collector_900.toml --early build/synth/collector.v

It reads each SDC in every mode and corner, and reports a port without a
budget, a budget below the specification's, an exception without a reason or
one that matches no path.
