Views of the alert hold ECO, and the views' extraction
=======================================================

The hand-off views used to be written from ``build/flow/7_eco.odb`` alone,
so an ECO on that layout left them showing release 1.2. They now follow the
change that make judges (``ECO``, ``alert_hold`` by default): the view
sessions read that change's final database, the abstract check and the
worst-path reports its DEF, and the views go to a folder beside the
database (``build/alert_hold/flow/views`` and ``views_900``).
``make block-views views-check port-timing ECO=none`` still writes release
1.2's views into ``build/flow/views`` from ``7_eco.odb``. The checks, the
equivalence proof and the port timing write to folders of the grade and
change (``build/checks_alert_hold``, ``build/integration_alert_hold`` and
the same with ``_900``).

Every run below was made in the build folder on run 27, the layout of
release 1.2, and on the ECO's database that the alert hold stage wrote from
it (``build/alert_hold/flow/alert_hold.odb``). The release
1.2 ECO stage (``7_eco``) ran again in the build folder at 05:16, from
another make call, while the views of run 27 were being checked. Its new
DEF extracts to the same SPEF as before, sign-off's, so run 27 did not
change.

Clock arrival gap
-----------------

The views check's flat timing of run 27 put the mean ``clk`` arrival at SS
6.2 ps below sign-off's. Sign-off's run folder shows how sign-off extracts
(``parasitics/SS.tcl`` of the 900 MHz run of release 1.2): OpenROAD reads
the layout that sign-off exported from the final DEF, gives each via layer
a resistance in ohms a cut (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2,
V8 and V9 6.3), and runs its extractor with the platform's
``rcx_patterns.rules``, once for all three corners. The views used the same
rules and the same via values, but through the router's own extractor, in
the router's session on the database. On ``clknet_0_clk``, the root wire,
the two SPEF files give about the same resistance (1,878 against
1,884 ohm) but in 40 segments against 8, and 15.3 against 16.1 fF::

   views (router)   *D_NET clknet_0_clk 0.0152935   40 resistors, 1,878.1 ohm
   sign-off         *D_NET clknet_0_clk 0.0160599    8 resistors, 1,884.1 ohm

Setting the via values again in the router's session changed nothing in its
SPEF (the same file byte for byte), so the vias were not the cause.

The views' parasitics are now extracted by ``scripts/views_parasitics.tcl``
in OpenROAD, from the final DEF, with the same rules and via values, and the
SPEF written for run 27 is sign-off's ``SS.spef`` line for line but for its
date. The timing views read it, and the router no longer extracts for them.
The extraction takes 38 s.

.. list-table:: Mean arrival at the registers in the views check, run 27, 800 MHz grade (ps)
   :header-rows: 1

   * - Clock, corner
     - Before
     - After
     - ``make clock-insertion`` on sign-off's parasitics
   * - ``clk``, SS
     - 424.5
     - 430.7
     - 430.7
   * - ``clk``, TT
     - 302.2
     - 307.9
     - 307.9
   * - ``clk``, FF
     - 232.3
     - 237.5
     - 237.5
   * - ``pclk``, SS
     - 456.5
     - 458.9
     - 458.8
   * - ``pclk``, TT
     - 320.1
     - 322.7
     - 322.7
   * - ``pclk``, FF
     - 241.8
     - 244.2
     - 244.2

The last column is the integration notes' figure for run 27. The
tolerance of the views check (3 ps) was not changed. The models still agree
with flat timing, now on the new parasitics::

   views timing: corner     setup      hold      late     early    clk fF explained   clk ins  pclk ins  verdict
   before
   views timing: SS         +0.65     +0.67     +1.70     -0.80     +0.00         2     424.5     456.5  PASS
   views timing: TT         +0.88     -0.68     +0.90     -0.52     +0.00         2     302.2     320.1  PASS
   views timing: FF         +0.70     +1.19     +0.66     -0.28     +0.00         2     232.3     241.8  PASS
   after
   views timing: SS         +0.63     +0.56     +1.29     -0.85     +0.00         2     430.7     458.9  PASS
   views timing: TT         +0.76     -0.67     +0.87     -0.45     +0.00         2     307.9     322.7  PASS
   views timing: FF         +0.75     +1.92     +0.71     -0.28     +0.00         2     237.5     244.2  PASS

The timing view sessions, which time the block in the router's timer on
the views' parasitics, now give sign-off's hold slack of run 27 at every
corner:

.. list-table:: Worst slack in the timing view sessions, run 27, 800 MHz grade (ps)
   :header-rows: 1

   * - Corner
     - Before, setup and hold
     - After, setup and hold
     - Sign-off, hold
   * - SS
     - +215.9, +22.6
     - +218.5, +22.5
     - +22.5
   * - TT
     - +333.6, +13.9
     - +332.4, +13.4
     - +13.4
   * - FF
     - +399.6, +7.4
     - +398.8, +7.2
     - +7.2

Sign-off's setup slack of run 27 at 800 MHz is +219.2 ps, against +218.5 ps
in the session at SS.

``make block-views views-check port-timing ECO=none GRADE=900`` wrote
release 1.2's views of the 900 MHz grade with the new extraction as well.
All six checks passed, with the same mean arrivals and differences as at
800 MHz but for 0.01 ps.

The port timing of run 27 moves by up to 13.8 ps with the new parasitics
(``scan_in`` setup at SS, +413.1 to +426.9 ps), and no group comes near
its budget. The integration notes give the ECO's figures, which now stand
in their place.

The layout stages still extract with the router's own extractor, and their
slack and hold figures are on that extraction. They were not changed,
because the release 1.2 layout must rebuild as it is.

Explanation entries
-------------------

The views timing check kept an entry for ``apb_psel`` that no difference
had used since run 27 (0.2 ps at SS). The entry is removed, and an entry
that explains no difference at any corner of the run now fails the check.
Given back through ``VIEWS_TIMING_MORE_EXPLAINED`` on run 27's figures, the
``apb_psel`` entry fails::

   views timing: FAIL, the entry for apb_psel explains no difference at SS, TT, FF: ...
   views timing: 3 explanation entries, 2 of them used (presetn, rst_n)

``make views-explained-bad`` shows the failure on the current SS figures
with an entry for ``flt_ready``, whose model agrees with flat timing::

   views timing: FAIL, the entry for flt_ready explains no difference at SS: An entry for a port whose model agrees with flat timing.
   bad input: an explanation entry that explains nothing failed, as it must

Views of the ECO
----------------

``make block-views views-check port-timing`` for each grade on the ECO's
database passed all six checks, in 7 minutes for each grade. The views were
first written from the database of run 32 (05:17 UTC). The ECO stage wrote
run 33 at 05:40, with the script of commit ``5ddf4c1`` (the stage key holds
that script's checksum), so the views of both grades were written again
from it, with the same figures to the last digit. The lines below are those
of run 33 (``runs/eco_alert_hold.rst`` has the ECO's runs). The equivalence proof read the patched RTL of the
ECO's copy (``build/alert_hold/src/rtl``)::

   views netlist: PASS, build/alert_hold/flow/views/collector.v proved equal to the RTL with scan_en held low, in 22 s at 4 threads
   views check: collector_alert_hold, 6 of 6 checks passed
   views netlist: PASS, build/alert_hold/flow/views_900/collector.v proved equal to the RTL with scan_en held low, in 17 s at 4 threads
   views check: collector_900_alert_hold, 6 of 6 checks passed

The views timing check gave the same figures in both grades, because the
models and flat timing move together with the period.

The views' SPEF of run 33 equals, but for its date, the SPEF of each
grade's record sign-off run of the ECO (``build/signoff/collector_alert_hold``
and ``collector_900_alert_hold``, both SIGNOFF PASS), which extracted it
from the same DEF. ``make integration-figures`` on those runs gives the same
clock insertion, power and drop as on run 27, to the digits that the
integration notes give, with 5 more ``clk`` registers (20,558) and 0.1 ps
more on a few extremes of ``pclk`` and the SRAMs. The one figure that moved
is the idle-power check's ratio at 800 MHz, 5.38% (0.858 of 15.96 mW)
against 5.34% (0.858 of 16.06 mW). The check's own busy window gave
0.10 mW less standard-cell power on the ECO's copy, and the cause was not
looked into. At 900 MHz it stays 4.96%.

As a probe, the views netlist of run 32 was also given
to the proof against release 1.2's RTL, which lacks the hold, with the
ECO's synthesis hints. The proof ended undecided after 14 minutes (exit
status 2, no relation found between the registers), so make failed, but it
showed no counterexample.

The probe therefore does not show that the proof would find a wrong ECO.
``make equiv-views-bad`` on the ECO's views at 800 MHz, whose netlist has
``eng0_ready``'s output buffer turned into an inverter, did fail, in 2.5
minutes::

   bad input: output10993, the buffer of eng0_ready, turned into an INVx2 in build/checks_alert_hold/views_bad/output_inverted.v
   bad input: equiv-views failed, as it must

The equivalence check found the netlists not equivalent (exit status 1).

.. list-table:: Views check of run 33, largest difference of model less flat (ps) and mean arrival, 800 MHz grade
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Late
     - Early
     - ``clk`` mean arrival
     - ``pclk`` mean arrival
   * - SS
     - +0.63
     - +0.57
     - +1.29
     - -0.85
     - 430.7
     - 458.9
   * - TT
     - +0.75
     - +0.60
     - +0.87
     - -0.45
     - 307.9
     - 322.7
   * - FF
     - +0.75
     - +1.93
     - +0.71
     - -0.28
     - 237.5
     - 244.2

The ECO adds 23 cells by the monitor control and moves none, so the clock
arrivals equal run 27's. The timing view sessions give +218.5 ps of setup
at SS (+79.5 ps at 900 MHz) and +6.9 ps of hold at FF, 0.3 ps less hold
than on run 27. In the port timing only ``mon_alert`` moves by
more than 0.1 ps. The ECO routed the nets at its register again and hung
the hold counter's five registers beside it on the same leaf of the clock
tree:

.. list-table:: Port timing of ``mon_alert``, 800 MHz grade, setup and hold slack (ps)
   :header-rows: 1

   * - Corner
     - Run 27, same extraction
     - Run 33
   * - SS
     - +353.9, +89.8
     - +360.3, +82.6
   * - TT
     - +401.2, +63.6
     - +404.6, +59.2
   * - FF
     - +428.2, +48.3
     - +429.8, +45.8

At 900 MHz every setup figure of a ``clk`` port is 139.0 ps smaller, and
hold is the same, as the integration notes give.

Not checked
-----------

* ``make views-check-bad`` was not run whole. Of its parts only the new
  ``views-explained-bad`` (on run 27) and ``equiv-views-bad`` (on the ECO)
  were run.
