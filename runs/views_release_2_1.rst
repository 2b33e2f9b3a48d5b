Views of release 2.1
====================

The hand-off views of both grades were checked on run 42, the release 2.1
layout in ``build/flow`` (``7_eco.odb``), once the record sign-off runs of
both grades had passed and their checks had ended. ``make block-views`` had
written both sets from that layout before, and each make call found them up
to date. Every call after the 800 MHz grade's views check held the layout
and the synthesized netlist (``-o`` on ``7_eco.*`` and
``build/synth/collector.v``), and no call started a layout stage. The integration notes now give run 42's figures.

Views check
-----------

``make views-check`` took 8 minutes 27 s and ``make views-check GRADE=900``
7 minutes 17 s. Six of the seven checks passed in each grade, with the same
figures at both periods::

   views timing: SS         +1.02    +15.82     +1.53     -0.82     +0.00         2     498.0     549.9  FAIL
   views timing: TT         +0.37    +11.64     +0.95     -0.48     +0.00         2     358.5     384.0  FAIL
   views timing: FF         +0.40     +9.12     +0.74     -0.39     +0.00         2     278.3     290.3  FAIL
   views netlist: PASS, build/flow/views_900/collector.v proved equal to the RTL with scan_en held low, in 21 s at 4 threads
   views extraction: views        67081       173.8770        35769.062
   views extraction: sign-off     67081       173.8770        35769.062
   views check: collector_900, 6 of 7 checks passed, failed: views-timing

The abstract, netlist, SDC, SPEF, extraction and monitor checks passed at
every corner. The timing check fails on one port at every corner, the hold
requirement of ``apb_psel``::

   views timing: SS difference beyond 3 ps, hold apb_psel fall: flat 398.31, model 404.20, +5.89
   views timing: SS difference beyond 3 ps, hold apb_psel rise: flat 375.37, model 391.19, +15.82

The model asks for the input to be held longer than flat timing does, so it
is pessimistic for the integrator. A report of the flat netlist at SS puts
the hold path of both edges from the port buffer ``input10554`` through
``rebuffer6``, ``rebuffer5`` and ``load_slew11376`` to ``_078999_``, an
``AO32x1_ASAP7_75t_R`` whose pins A1 and B1 are both on ``net11376``, and
through ``hold17228`` to ``u_apb.pending``. The slew at B1 is 89.8 ps
rising and 73.7 ps falling. A gate with two inputs on one net is the case in
which the two timers were seen to differ on run 24's ``apb_psel``, by an
amount that grew with the slew, so it is the likely cause. The model's own
delay at that gate was not reported, so the cause is not confirmed, and the
check's list of known causes was not changed. The ``flt_ready`` difference
of run 39 has gone (+1.02 ps of setup at SS is now the largest figure of
that port).

Port timing and integration figures
-----------------------------------

``make port-timing`` passed in both grades (169 s and 158 s). Hold is the
same in both, and every setup slack of a ``clk`` port is 139.0 ps smaller at
900 MHz. ``make -j2 integration-figures`` took 173 s and 158 s for the two
grades and passed. The mean arrivals match the sign-off runs' within 0.1 ps,
and both grades give the same insertion table::

   clock insertion: SS clk registers 20712 pins, min 442.7 ps, max 530.2 ps, mean 498.0 ps
   clock insertion: SS clk srams 18 pins, min 440.8 ps, max 519.7 ps, mean 482.2 ps
   clock insertion: SS pclk registers 590 pins, min 546.0 ps, max 552.6 ps, mean 549.8 ps
   block power: standard cells (mW)                           16.63      1.048
   block power: block (mW)                                    74.25      3.770
   supply drop: VDD at u_monitor             9.45       3.47       0.55       5.98           0.95
   supply drop: VSS at u_monitor             9.45       3.62       0.57       5.83           0.93

At 900 MHz the block draws 79.01 mW at full load and 3.810 mW at idle, and
the drop at the monitor is 3.53 and 3.67 mV. The idle-power checks of the
sign-off runs give 6.36% of full load at 800 MHz and 5.91% at 900 MHz.

Before and after
----------------

Run 39's figures are those of the release 2.0 views record. Slacks are the
worst of each group at SS, setup at 800 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 42
   * - Views check, 800 MHz
     - 6 of 7, ``flt_ready`` hold +4.73 ps
     - 6 of 7, ``apb_psel`` hold +15.82 ps
   * - Views check, 900 MHz
     - not given
     - 6 of 7, ``apb_psel`` hold +15.82 ps
   * - Views' nets, capacitance (pF), resistance (kohm)
     - 67,008, 175.541, 36,219
     - 67,081, 173.877, 35,769
   * - Mean ``clk`` arrival at SS, TT, FF (ps)
     - 501.7, 363.5, 283.6
     - 498.0, 358.5, 278.3
   * - Mean ``pclk`` arrival at SS (ps)
     - 547.2
     - 549.9
   * - ``eng*`` inputs, setup and hold (ps)
     - +249.0, +88.2
     - +222.9, +88.6
   * - ``eng*`` inputs, hold at FF (ps)
     - +36.5
     - +28.9
   * - ``eng*_ready``, setup and hold (ps)
     - +321.2, +238.3
     - +320.1, +206.4
   * - ``flt_ready``, setup and hold (ps)
     - +236.5, +143.4
     - +270.0, +90.6
   * - ``flt_valid``, ``flt_data``, setup and hold (ps)
     - +223.3, +127.5
     - +258.0, +99.0
   * - ``mon_alert``, setup and hold (ps)
     - +199.2, +217.5
     - +269.8, +153.4
   * - ``apb_*`` inputs, setup and hold (ps)
     - +4,878.0, +91.7
     - +4,985.4, +95.2
   * - ``apb_*`` outputs, setup and hold (ps)
     - +4,920.8, +228.5
     - +5,029.6, +176.7
   * - ``scan_in``, setup and hold (ps)
     - +426.0, +87.5
     - +409.7, +106.6
   * - Block power at 800 MHz, full load and idle (mW)
     - 75.05, 3.690
     - 74.25, 3.770
   * - Idle standard-cell power, 800 MHz
     - 5.85% (0.968 mW)
     - 6.36% (1.048 mW)
   * - Drop at the monitor, 800 MHz, ``VDD`` and ``VSS`` (mV)
     - 3.46, 3.61
     - 3.47, 3.62

Not done
--------

* ``make views-check-bad`` was not run.
* The model's delay at ``_078999_`` was not reported, so the cause of the
  ``apb_psel`` difference is not confirmed.
* Run 39's figures of the 900 MHz grade were not recorded, so that grade has
  no before-and-after comparison beyond the ``clk`` setup offset of 139.0 ps,
  which is the same on both runs.
* The cause of the idle standard-cell power's rise from 0.968 to 1.048 mW
  was not traced.
