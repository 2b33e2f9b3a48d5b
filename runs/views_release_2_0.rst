Views of release 2.0
====================

The hand-off views of both grades were written from run 39, the release 2.0
layout in ``build/flow`` (``7_eco.odb``), at commit ``d055d9d``, whose files
the stage keys of the build folder match. Every make call held the layout
and the synthesized netlist (``-o`` on ``7_eco.*`` and
``build/synth/collector.v``), so no stage ran again. The views' SPEF was
compared with the record sign-off run of each grade on the same DEF
(``build/signoff/collector`` and ``collector_900``).

800 MHz grade
-------------

``make block-views`` took 1 minute 43 s and ``make views-check`` 4 minutes
55 s. Six of the seven checks passed::

   views lef: 8 passed, 0 failed
   views timing: SS         +0.60     +4.73     +1.71     -0.67     +0.00         2     501.7     547.2  FAIL
   views timing: TT         +0.63     -0.38     +1.03     -0.58     +0.00         2     363.5     386.1  PASS
   views timing: FF         +0.66     -0.44     +0.81     -0.47     +0.00         2     283.6     294.4  PASS
   views netlist: PASS, build/flow/views/collector.v proved equal to the RTL with scan_en held low, in 25 s at 4 threads
   views extraction: views        67008       175.5408        36219.217
   views extraction: sign-off     67008       175.5408        36219.217
   views check: collector, 6 of 7 checks passed, failed: views-timing

The SDC, SPEF and monitor checks passed at every corner, and the views'
SPEF equals sign-off's in nets, capacitance and resistance at SS, TT and FF.

The timing check fails on one figure, the hold requirement of ``flt_ready``
falling at SS::

   views timing: SS difference beyond 3 ps, hold flt_ready fall: flat 347.45, model 352.18, +4.73

The model asks for the input to be held 4.73 ps longer than flat timing
does, so it is pessimistic for the integrator. Both timers take the same
path from the port buffer through ``_060329_`` and ``_064855_`` to
``u_output.ob_free[2]``, with the same slews and loads, but at the last gate
(``_064869_``, an ``AO32x1_ASAP7_75t_L``, pin B2 falling at 9.92 ps of
slew) the router's timer, which writes the model, gives 14.94 ps and the
open timer 20.04 ps. The cell's Liberty has seven arcs from B2 that hold
only under a state of the other inputs (``when``) and one without a state,
and the two timers seem to choose among them differently. That choice was
not confirmed, and the check's list of known causes was not changed. TT and
FF agree within 0.81 ps.

900 MHz grade
-------------

``make block-views GRADE=900`` took 1 minute 42 s. ``views-timing`` gave
the same differences as at 800 MHz, with the same failure at SS, because the
models and flat timing move together with the period. ``make views-check
GRADE=900`` was started only after this record was written, once the
grade's sign-off run had ended, and its result is not given here.

Port timing
-----------

``make port-timing`` passed for both grades. Hold is the same in both, and
every setup slack of a ``clk`` port is 139.0 ps smaller at 900 MHz. Worst
slack of each group (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, TT, FF, 800 MHz
     - Setup at SS, TT, FF, 900 MHz
     - Hold at SS, TT, FF
   * - ``eng*`` inputs (532)
     - +249.0, +376.4, +443.7
     - +110.0, +237.4, +304.7
     - +88.2, +60.4, +36.5
   * - ``eng*_ready`` (4)
     - +321.2, +433.4, +494.7
     - +182.2, +294.4, +355.7
     - +238.3, +157.0, +108.1
   * - ``flt_ready``
     - +236.5, +346.1, +408.5
     - +97.5, +207.1, +269.5
     - +143.4, +102.8, +80.8
   * - ``flt_valid``, ``flt_data`` (145)
     - +223.3, +364.1, +443.1
     - +84.3, +225.1, +304.1
     - +127.5, +85.5, +59.7
   * - ``mon_alert``
     - +199.2, +300.0, +359.1
     - +60.2, +161.0, +220.1
     - +217.5, +146.8, +105.7
   * - ``apb_*`` inputs (47)
     - +4,878.0, +5,068.2, +5,171.9
     - the same
     - +91.7, +58.0, +39.7
   * - ``apb_*`` outputs (34)
     - +4,920.8, +5,093.4, +5,190.3
     - the same
     - +228.5, +149.6, +104.1
   * - ``scan_in`` (8)
     - +426.0, +521.2, +575.9
     - +287.0, +382.2, +436.9
     - +87.5, +55.8, +38.9

Against run 33 (release 1.3), the engine inputs gain hold at SS (+70.1 to
+88.2) and TT (+54.7 to +60.4) and lose 1.5 ps at FF (+38.0 to +36.5).
``mon_alert`` has 161 ps less setup at SS (+360.3 to +199.2 at 800 MHz),
and the cause was not traced.

Integration figures, 800 MHz grade
----------------------------------

``make integration-figures`` failed at first in ``block-power``, because
the grade's idle-power results were being written again at that moment.
``block-power`` and ``supply-drop`` were run on their own once they were
complete. The mean ``clk`` arrival at the registers is 501.7, 363.5 and
283.6 ps at SS, TT and FF (430.7, 307.9 and 237.5 ps on run 33), and that of
``pclk`` 547.1, 386.1 and 294.4 ps, each within 0.1 ps of sign-off's::

   block power: standard cells (mW)                           16.80      0.968
   block power: SRAMs and monitor, Liberty views (mW)         25.45      2.722
   block power: stated macro power added by sign-off (mW)      32.80          -
   block power: block (mW)                                    75.05      3.690
   supply drop: VDD at u_monitor             9.45       3.46       0.55       5.99           0.95
   supply drop: VSS at u_monitor             9.45       3.61       0.57       5.84           0.93

The idle-power check's own busy window gives 16.56 mW, so idle is 5.85% of
full load.

Not done
--------

* The 900 MHz grade's views check, clock insertion, power and drop.
* The integration notes still give run 33's figures.
* ``make views-check-bad`` was not run.
