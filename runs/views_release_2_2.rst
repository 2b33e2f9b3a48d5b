Views of release 2.2
====================

The hand-off views of both grades were written and checked on run 44, the
release 2.2 layout in ``build/flow`` (``7_eco.odb``), built from commit
``1c32240``. The record sign-off of both grades (``make signoff`` with
``--record`` on 10 cores) ran from 12:31 to 13:27 and ended with ``exit 0``,
both grades at SIGNOFF PASS with their checks and the floorplan check
passed. The integration notes now give run 44's figures.

Building the views
------------------

The views in ``build/flow/views`` and ``views_900`` were still run 42's,
older than run 44's ``7_eco.odb``. Holding ``7_eco.odb`` with ``-o``, as
release 2.1's calls did, would have made make take them as up to date, so
the two ``make block-views`` calls held the stage key ``7_eco.key`` and the
synthesized netlist with its input list (``build/synth/collector.v`` and
``inputs.sha256``) instead. Every stage key and the synthesis input list
matched their files before the calls, and ``make -n`` with these holds
listed only the GDS copy, the abstract session, the extraction and the
three timing model sessions for each grade. Each grade took 85 s at 4
threads. The 800 MHz set was written from 13:26:55 to 13:28:20, so it
overlapped the last half minute of the sign-off, and the 900 MHz set
followed. The extraction wrote 67,197 nets from ``7_eco.def``.

Every later call held ``7_eco.key``, ``7_eco.odb``, ``.def``, ``.gds``,
``.v``, ``build/synth/collector.v`` and ``inputs.sha256``, and no call started
a layout stage or a synthesis. The views checks ran with the timer at 3
threads (``VIEWS_OPENROAD`` on the command line), so that the two timing
sessions that ``views-timing`` runs side by side used 6 threads together.

Views check
-----------

``make views-check`` took 6 minutes 20 s and ``make views-check GRADE=900``
6 minutes 12 s. All seven checks passed in each grade, with the same
figures at both periods::

   views timing: corner     setup      hold      late     early    clk fF explained   clk ins  pclk ins  verdict
   views timing: SS         +0.87     +0.31     +1.71     -0.72     +0.00         2     483.3     534.8  PASS
   views timing: TT         +0.70     -0.38     +0.96     -0.52     +0.00         2     345.9     382.1  PASS
   views timing: FF         +0.47     -0.28     +0.77     -0.38     +0.00         2     266.8     294.0  PASS
   views netlist: PASS, build/flow/views_900/collector.v proved equal to the RTL with scan_en held low, in 18 s at 4 threads
   views extraction: views        66826       171.9613        35654.355
   views extraction: sign-off     66826       171.9613        35654.355
   views check: collector_900, 7 of 7 checks passed

The hold requirement of ``apb_psel``, which failed the timing check on run
42 by up to 15.82 ps, now agrees with flat timing within 0.09 ps at every
corner (SS rise: flat 438.60 ps, model 438.51 ps). The list of known causes
was not changed, and only the two reset ports use it. On run 44 the port
buffer ``input10298`` drives two inverters, ``rebuffer3`` and
``rebuffer2``, whose net enters ``_079396_``, an ``AO32x1_ASAP7_75t_R``, on
both A1 and B1, and that gate drives ``u_apb.pending`` directly. Run 42's
path had also passed a ``load_slew`` buffer and a hold cell, and its net
had 89.8 ps of rising slew at the gate. A gate with two inputs on one net
is still on the path, so such a gate alone does not part the two timers.
The slew at ``_079396_`` was not reported on run 44, so whether the slew
explains the agreement is not confirmed.

Port timing and integration figures
-----------------------------------

``make port-timing`` passed in both grades (116 s and 118 s). Hold is the
same in both, and every setup slack of a ``clk`` port is 139.0 ps smaller at
900 MHz. ``make integration-figures`` ran one corner at a time, without
``-j2``, and took 181 s and 184 s for the two grades, and passed. The mean
arrivals match the sign-off runs' within 0.1 ps, and both grades give the
same insertion table::

   clock insertion: SS clk registers 20710 pins, min 433.6 ps, max 505.9 ps, mean 483.3 ps
   clock insertion: SS clk srams 18 pins, min 423.7 ps, max 499.1 ps, mean 462.7 ps
   clock insertion: SS pclk registers 592 pins, min 532.2 ps, max 544.1 ps, mean 534.7 ps
   block power: standard cells (mW)                           16.73      0.888
   block power: block (mW)                                    74.10      3.610
   supply drop: VDD at u_monitor             9.45       3.45       0.55       6.00           0.95
   supply drop: VSS at u_monitor             9.45       3.60       0.57       5.85           0.93

At 900 MHz the block draws 78.87 mW at full load and 3.650 mW at idle, and
the drop at the monitor is 3.50 and 3.64 mV. The idle-power checks of the
sign-off runs give 5.36% of full load at 800 MHz and 4.97% at 900 MHz.

Before and after
----------------

Run 42's figures are those of the release 2.1 views record. Slacks are the
worst of each group at SS, setup at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42
     - Run 44
   * - Views check, each grade
     - 6 of 7, ``apb_psel`` hold +15.82 ps
     - 7 of 7, largest difference +1.71 ps
   * - ``apb_psel`` hold at SS, model less flat, rise and fall (ps)
     - +15.82, +5.89
     - -0.09, -0.07
   * - Views' nets, capacitance (pF), resistance (kohm)
     - 67,081, 173.877, 35,769
     - 66,826, 171.961, 35,654
   * - Mean ``clk`` arrival at SS, TT, FF (ps)
     - 498.0, 358.5, 278.3
     - 483.3, 345.9, 266.8
   * - Mean ``pclk`` arrival at SS (ps)
     - 549.9
     - 534.8
   * - ``eng*`` inputs, setup and hold (ps)
     - +222.9, +88.6
     - +232.3, +86.9
   * - ``eng*`` inputs, hold at FF (ps)
     - +28.9
     - +36.9
   * - ``eng*_ready``, setup and hold (ps)
     - +320.1, +206.4
     - +244.2, +234.9
   * - ``flt_ready``, setup and hold (ps)
     - +270.0, +90.6
     - +219.4, +100.5
   * - ``flt_valid``, ``flt_data``, setup and hold (ps)
     - +258.0, +99.0
     - +236.8, +127.1
   * - ``mon_alert``, setup and hold (ps)
     - +269.8, +153.4
     - +222.5, +200.8
   * - ``apb_*`` inputs, setup and hold (ps)
     - +4,985.4, +95.2
     - +5,103.1, +88.2
   * - ``apb_*`` outputs, setup and hold (ps)
     - +5,029.6, +176.7
     - +4,981.1, +195.1
   * - ``scan_in``, setup and hold (ps)
     - +409.7, +106.6
     - +421.2, +94.9
   * - Block power at 800 MHz, full load and idle (mW)
     - 74.25, 3.770
     - 74.10, 3.610
   * - Idle standard-cell power, 800 MHz
     - 6.36% (1.048 mW)
     - 5.36% (0.888 mW)
   * - Idle leakage of the standard cells (mW)
     - 0.718
     - 0.518
   * - Drop at the monitor, 800 MHz, ``VDD`` and ``VSS`` (mV)
     - 3.47, 3.62
     - 3.45, 3.60

Not done
--------

* ``make views-check-bad`` was not run.
* The slew at ``_079396_`` and the model's delay there were not reported,
  so why ``apb_psel`` now agrees is not confirmed.
* The setup slacks of the outputs and of ``flt_ready`` fell by 21 to 76 ps
  at SS (``eng*_ready`` most), and every one stays above +219 ps. Their
  paths were not traced.
* The idle standard-cell power fell by 0.160 mW, and its leakage by
  0.200 mW. The cause was not traced.
* The 900 MHz grade's figures of run 42 are in the integration notes of
  release 2.1, and the table above compares the 800 MHz grade only.
