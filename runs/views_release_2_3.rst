Views of release 2.3
====================

The hand-off views of both grades were written and checked on run 48, the
release 2.3 layout in ``build/flow`` (``7_eco.odb``), built from commit
``fea7c7e``. Its RTL is that of release 2.2, and its flow times the early
clock gates at placement, buffers scan links over 40 um at their driver and
aims each queue's macros 25 ps ahead of their write-data registers at FF.
A record sign-off of both grades (``make signoff`` with ``--record`` on 10
cores) ran in the same build folder at the same time, from 18:14. Its
800 MHz run wrote its report at 18:48 and its 900 MHz run at 19:23. Its
results are recorded with the release, not here. The integration notes now
give run 48's figures.

In each grade six of the seven views checks passed. The timing check failed
at SS and TT on the setup requirement of ``apb_psel``.

Building the views
------------------

``build/flow`` held no views folder for either grade, so make could take
none as up to date. The two ``make block-views`` calls held the stage key
``7_eco.key``, every ``7_eco`` output (``.odb``, ``.def``, ``.gds``, ``.v``)
and the synthesized netlist with its input list (``build/synth/collector.v``
and ``inputs.sha256``) with ``-o``. Before the calls, every stage key and
the synthesis input list matched their files (``sha256sum -c`` on each list,
with the command line of the keys unchanged). With these holds, ``make -n``
listed only the GDS copy, the abstract session, the extraction and the three
timing model sessions for each grade. The 800 MHz set took 121 s at 4
threads (18:32:10 to 18:34:11), and the 900 MHz set took 123 s (18:34:13 to
18:36:16). Both ran while the 800 MHz sign-off run was running. The
extraction wrote 67,593 nets from ``7_eco.def`` for each grade.

Every later call held the same files, and no call started a layout stage or
a synthesis. The dry runs of ``views-check``, ``port-timing`` and
``integration-figures`` listed only check, timing and report sessions. The
netlist check reads the RTL into the reference netlist of its equivalence
proof, as on release 2.2. The views checks ran with the timer at 3 threads
(``VIEWS_OPENROAD`` on the command line, with ``-exit -no_splash`` kept).
``views-timing`` runs two timing sessions side by side. To keep the work
within 4 threads, the six timing sessions of each grade were first built one
at a time, by naming their ``timing_*_model.txt`` files to make. The check
then found them up to date and ran only the comparison.

Views check
-----------

For the 800 MHz grade, the timing sessions took 277 s and ``make
views-check`` 343 s after them (ending 18:49:33). For the 900 MHz grade they
took 325 s and 356 s (ending 19:09:09). The 900 MHz check started after the
900 MHz sign-off run had written its layout and parasitics at 18:50. Both
grades gave the same figures apart from the period::

   views timing: corner     setup      hold      late     early    clk fF explained   clk ins  pclk ins  verdict
   views timing: SS        +11.07     +0.32     +1.53     -0.76     +0.00         2     453.1     491.1  FAIL
   views timing: TT         +7.14     +0.30     +1.10     -0.46     +0.00         2     326.2     351.9  FAIL
   views timing: FF         +1.43     -0.30     +0.82     -0.35     +0.00         2     253.8     271.6  PASS
   views timing: SS difference beyond 3 ps, setup apb_psel fall: flat -140.90, model -129.83, +11.07
   views timing: SS difference beyond 3 ps, setup apb_psel rise: flat -136.16, model -131.65, +4.51
   views timing: TT difference beyond 3 ps, setup apb_psel fall: flat -102.81, model -95.67, +7.14
   views timing: TT difference beyond 3 ps, setup apb_psel rise: flat -101.15, model -98.11, +3.04
   views netlist: PASS, build/flow/views_900/collector.v proved equal to the RTL with scan_en held low, in 31 s at 4 threads
   views extraction: views        67225       173.0190        35589.635
   views extraction: sign-off     67225       173.0190        35589.635
   views check: collector_900, 6 of 7 checks passed, failed: views-timing

The abstract, netlist, constraints, parasitics, extraction and monitor checks
passed in both grades. The 800 MHz netlist proof took 27 s. Apart from the
two reset ports, which the list of known causes explains, and the setup of
``apb_psel``, every figure agrees within 1.53 ps at every corner. The
largest setup difference of any other port is +0.46 ps (``apb_pwdata[29]``
at FF).

The model asks for ``apb_psel`` earlier than flat timing does, so it is
pessimistic. The path is the one that *Views of release 2.2* traced. The
port buffer ``input10298`` drives the inverters ``rebuffer3`` and
``rebuffer2``. The net of ``rebuffer2`` has two loads and enters
``_079396_`` (``AO32x1_ASAP7_75t_R``) on ``B1``, and that gate drives
``u_apb.pending``. A flat report of the rising input at SS on the views'
netlist and SPEF (fanout, capacitance in fF, slew, delay and time in ps)
shows the following::

        2    4.59   40.37   41.38 5071.06 ^ input10298/Y (BUFx2_ASAP7_75t_R)
        1    5.46   64.92   45.09 5118.30 v rebuffer3/Y (INVx1_ASAP7_75t_R)
        2    7.20  118.41   75.55 5197.94 ^ rebuffer2/Y (INVx1_ASAP7_75t_R)
                  118.97    4.93 5202.86 ^ _079396_/B1 (AO32x1_ASAP7_75t_R)
                                 5113.00   slack (MET)

The falling input gives 92.65 ps at ``rebuffer2/Y`` and 5,117.74 ps of
slack. The rising slew at the gate is above the 89.8 ps that run 42's path
had at the gate before ``u_apb.pending``, when its hold figure failed. The model's own delay on this path was not reported,
so the slew is not confirmed as the cause. No explanation entry was added,
because the comparison and its list are outside this work. The check
therefore stays failed in both grades. The difference has no effect in use,
because the ``apb_*`` inputs keep 5,130.5 ps of setup slack at SS.

Port timing and integration figures
-----------------------------------

``make port-timing`` passed in both grades (184 s and 182 s). Hold is the
same in both, and every setup slack of a ``clk`` port is 139.0 ps smaller at
900 MHz. ``make integration-figures`` ran one corner at a time, without
``-j2``. Each grade's run started after that grade's checks had finished, so
that ``block-power`` read that grade's current idle-power results. The runs
took 269 s and 294 s and passed. The mean arrivals match the sign-off runs'
within 0.1 ps, and both grades give the same insertion table::

   clock insertion: SS clk registers 20710 pins, min 380.9 ps, max 489.7 ps, mean 453.1 ps
   clock insertion: SS clk srams 18 pins, min 375.5 ps, max 479.7 ps, mean 430.3 ps
   clock insertion: SS pclk registers 592 pins, min 486.5 ps, max 501.1 ps, mean 491.0 ps
   block power: standard cells (mW)                           16.87      1.108
   block power: block (mW)                                    74.25      3.830
   supply drop: VDD rail                    18.90       4.26       0.68      14.64           2.32
   supply drop: VDD at u_monitor             9.45       3.44       0.55       6.01           0.95
   supply drop: VSS rail                    18.90       3.95       0.63      14.95           2.37
   supply drop: VSS at u_monitor             9.45       3.60       0.57       5.85           0.93

At 900 MHz the block draws 79.01 mW at full load and 3.880 mW at idle. The
worst rail nodes there are 4.71 and 4.40 mV, and the drop at the monitor is
3.50 and 3.64 mV. The idle share was read from each grade's idle-power
results with ``scripts/idle_power_ratio.tcl``::

   idle power: idle is 6.64% of full load, limit 15%
   idle power: idle is 6.21% of full load, limit 15%

On run 44 the monitor was the worst node of both rails. On run 48 the worst
node of both rails is the clock buffer ``clkbuf_leaf_81__023511_`` at
(197.9, 167.7) um, near the east edge at mid-height, in both grades. The
monitor's limit still leaves the core the least, so the margin that the
integration notes give for the core changes by at most 0.01 mV. On run 48
the routed ``pclk`` arrives 37.9 ps after ``clk`` at SS. On run 44 it was
51.4 ps. The tree stage added six buffers at the root of ``pclk`` (eight on
run 44).

Before and after
----------------

Run 44's figures are those of *Views of release 2.2*. Slacks are the
worst of each group at SS, setup at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44
     - Run 48
   * - Views check, each grade
     - 7 of 7
     - 6 of 7, ``views-timing`` failed
   * - Largest setup difference, model less flat, at SS, TT, FF (ps)
     - +0.87, +0.70, +0.47
     - +11.07, +7.14, +1.43 (``apb_psel``)
   * - Views' nets, capacitance (pF), resistance (kohm)
     - 66,826, 171.961, 35,654
     - 67,225, 173.019, 35,590
   * - Mean ``clk`` arrival at SS, TT, FF (ps)
     - 483.3, 345.9, 266.8
     - 453.1, 326.2, 253.8
   * - ``clk`` register arrivals at SS, min and max (ps)
     - 433.6, 505.9
     - 380.9, 489.7
   * - Queue SRAM arrivals at SS (ps)
     - 423.7 to 431.1
     - 375.5 to 408.3
   * - Mean ``pclk`` arrival at SS (ps)
     - 534.8
     - 491.1
   * - ``eng*`` inputs, setup and hold (ps)
     - +232.3, +86.9
     - +239.7, +80.6
   * - ``eng*`` inputs, hold at FF (ps)
     - +36.9
     - +32.4
   * - ``eng*_ready``, setup and hold (ps)
     - +244.2, +234.9
     - +302.5, +220.4
   * - ``flt_ready``, setup and hold (ps)
     - +219.4, +100.5
     - +258.3, +105.9
   * - ``flt_valid``, ``flt_data``, setup and hold (ps)
     - +236.8, +127.1
     - +265.8, +151.3
   * - ``mon_alert``, setup and hold (ps)
     - +222.5, +200.8
     - +271.7, +161.7
   * - ``apb_*`` inputs, setup and hold (ps)
     - +5,103.1, +88.2
     - +5,130.5, +100.8
   * - ``apb_*`` outputs, setup and hold (ps)
     - +4,981.1, +195.1
     - +5,010.1, +187.3
   * - ``scan_in``, setup and hold (ps)
     - +421.2, +94.9
     - +437.1, +92.7
   * - Block power at 800 MHz, full load and idle (mW)
     - 74.10, 3.610
     - 74.25, 3.830
   * - Idle standard-cell power, 800 MHz
     - 5.36% (0.888 mW)
     - 6.64% (1.108 mW)
   * - Idle standard-cell power, 900 MHz
     - 4.97% (0.928 mW)
     - 6.21% (1.158 mW)
   * - Idle leakage of the standard cells (mW)
     - 0.518
     - 0.738
   * - Worst node, 800 MHz, ``VDD`` and ``VSS`` (mV)
     - 3.45, 3.60 (the monitor)
     - 4.26, 3.95 (``clkbuf_leaf_81__023511_``)
   * - Drop at the monitor, 800 MHz, ``VDD`` and ``VSS`` (mV)
     - 3.45, 3.60
     - 3.44, 3.60

Not done
--------

* The views timing check fails in both grades on ``apb_psel``. The model's
  own delay on that path was not reported, so the cause is not confirmed,
  and neither a fix nor an explanation entry was made.
* ``make views-check-bad`` was not run.
* The idle standard-cell power rose by 0.220 mW at 800 MHz, all of it
  leakage (0.518 to 0.738 mW). The idle window's leakage is also above the
  busy window's (0.618 mW). Neither was traced.
* The worst drop node moved from the monitor to a clock leaf buffer near the
  east edge. The cause was not traced.
* The mean ``clk`` arrival fell by 30.2 ps at SS, and the earliest register
  by 52.7 ps. The port setup slacks rose by 7 to 58 ps at SS, and the
  ``mon_alert`` hold fell by 39 ps. These paths were not traced.
* The 900 MHz grade's port timing, power and drop of run 44 are in the
  integration notes of release 2.2. The table above compares the 800 MHz
  grade only, apart from the idle share.
