Via resistances of the views' extraction, and its check against sign-off
========================================================================

The views' parasitics are extracted in OpenROAD from the final DEF with the
platform's ``rcx_patterns.rules``. The extractor takes each cut layer's
resistance from the database, where the technology LEF leaves it at 0, so
the extraction script set the via resistances itself. They were typed into
the script, and the only comparison of the views' SPEF with sign-off's was
made by hand (``runs/views_eco.rst``).

Cause and fix
-------------

Of the platform's files, only ``setRC.tcl`` holds via resistances, the
file that the layout stages source: V1 to V8, in the libraries' unit of
1 kohm. The technology LEF, ``rcx_patterns.rules`` and the design rule
manual of the kit give none, and no file gives V0 or V9. V0 lies inside the
cells and V9 joins the M9 supply straps to the pads, so no signal wire
should cross either.

``scripts/views_parasitics.tcl`` now reads the ``set_layer_rc -via`` lines
of ``setRC.tcl`` (in a safe interpreter, so that any other command in the
file stops the extraction), converts them with the libraries' resistance
unit, and sets them on the cut layers. It then decodes the wires of every
signal net and fails when one crosses a cut layer that has no resistance.
On run 27::

   views parasitics: 7_eco.def, 68128 nets
   views parasitics: via resistance in ohms a cut from setRC.tcl, V1 17.2, V2 17.2, V3 17.2, V4 11.8, V5 11.8, V6 8.2, V7 8.2, V8 6.3
   views parasitics: signal wires cross V1, V2, V3, V4, V5, V6, each with a resistance

The values are those that the script held before, and its SPEF of run 27
is sign-off's, line for line but for the date, at SS, TT and FF. The
extraction takes 58 s, 10 s more than before, for the library read and
the decoding. With the V6 line taken out of a copy of ``setRC.tcl``
(``make views-parasitics-bad``) it stops before extracting::

   views parasitics: FAIL, signal wires cross V6, which setRC.tcl gives no resistance

The check against sign-off
--------------------------

``make views-check`` has a seventh check, ``views-extraction``. It reads
each corner's SPEF of the views and the same corner's
``parasitics/CORNER.spef`` of a sign-off run, whose folder
``VIEWS_SIGNOFF_RUN`` names (the grade's sign-off results, ``SIGNOFF_OUT``,
by default). It first requires the run's ``layout/final.def`` to equal the
final DEF. It counts the nets and sums the capacitance of every net and the
resistance of every resistor, in the units that each file states. The nets
must be equal in number, and both totals must lie within 0.1% of
sign-off's. Every line must be of a form that the extractor writes, and a
line of another form, a file that ends inside a net or a missing file fails
the check.

The tolerance is far below what a different extraction gives. Both figures
below were taken on run 27 against its sign-off SPEF at SS:

.. list-table:: Totals of run 27 at SS against sign-off's extraction
   :header-rows: 1

   * - Parasitics
     - Nets
     - Capacitance (pF)
     - Resistance (kohm)
     - Verdict
   * - Sign-off (``--only parasitics``)
     - 67,753
     - 178.7348
     - 36,125.430
     -
   * - Views, via resistances from ``setRC.tcl``
     - 67,753
     - 178.7348 (0.0000%)
     - 36,125.430 (0.0000%)
     - PASS
   * - Views, via resistances left at 0
     - 67,753
     - 178.7348 (0.0000%)
     - 22,861.180 (-36.7172%)
     - FAIL
   * - Router's own extraction (``7_eco.spef`` of the layout stage)
     - 67,755
     - 191.9576 (+7.3980%)
     - 35,608.405 (-1.4312%)
     - FAIL

Note that vias change only the resistance, so a comparison of nets and
capacitance alone would not have seen the via resistances go missing.
Sign-off's own figure for the run, ``wire_capacitance_SS_pf``, is
178.7348 pF too.

Runs
----

Every run below was made on run 27, the routed layout of release 1.2
(``7_eco.def``, whose database's checksum begins ``ee33986b`` as in the
release 1.3 record), from a copy in a folder outside the build folder, at
the 800 MHz grade, with the scripts of commit ``d93cd01``.

``signoff run`` of a configuration that is ``signoff/collector.toml`` with
the copy's DEF, ``--only parasitics -j 4``, passed in 578 s (the check
times every mode and corner), with ``0 of 67753 loaded nets have no or
partial parasitics`` at each corner, and wrote ``parasitics/SS.spef``,
``TT.spef`` and ``FF.spef``. ``make views-extraction`` with
``VIEWS_SIGNOFF_RUN`` at that folder then passed in 1 minute 40 s, the
extraction included::

   views extraction: views        67753       178.7348        36125.430
   views extraction: sign-off     67753       178.7348        36125.430
   views extraction: total capacitance +0.0000% against sign-off's, tolerance 0.1%
   views extraction: total resistance +0.0000% against sign-off's, tolerance 0.1%
   views extraction: PASS at SS

TT and FF gave the same lines. ``make views-parasitics-bad
views-extraction-bad`` passed in 3 minutes 13 s, each case failing for its
own cause::

   views extraction: FAIL at SS, 67752 nets against sign-off's 67753
   views extraction: FAIL at SS, total resistance -1.0000%, beyond 0.1%
   views extraction: FAIL, section_unknown.spef line 943619 is not understood in its RES section: *INDUC
   views extraction: FAIL, cannot read .../views_bad/extraction/other_run/parasitics/SS.spef
   views extraction: FAIL, the sign-off run in .../views_bad/extraction/other_run measured another layout than .../7_eco.def

Rebuilt layout
--------------

The layout was then rebuilt into the build folder from the RTL with the
alert hold folded in (``7_eco.def`` of 19:39, whose checksum begins
``bc94a16f``, beside commit ``294b78d`` and the layout scripts then in the
working tree). The runs below read a copy of that DEF.
``signoff run signoff/collector.toml --only parasitics -j 4`` passed in
503 s, with ``0 of 67033 loaded nets have no or partial parasitics`` at each
corner and ``wire_capacitance_SS_pf`` at 174.0927 pF. Its exported
``layout/final.def`` equalled the copy, and ``make views-extraction``
passed in 48 s on the views' SPEF, which the new script extracted in 60 s::

   views extraction: views        67033       174.0927        35949.759
   views extraction: sign-off     67033       174.0927        35949.759
   views extraction: total capacitance +0.0000% against sign-off's, tolerance 0.1%
   views extraction: total resistance +0.0000% against sign-off's, tolerance 0.1%
   views extraction: PASS at SS

TT and FF gave the same lines, and each corner's file is sign-off's but for
its date. The signal wires again cross V1 to V6 alone. ``make
views-parasitics-bad views-extraction-bad`` passed on this layout too, in
2 minutes 18 s, with the same failures (67,032 nets against 67,033 for the
net left out).

.. list-table:: Parasitics of the two layouts, views and sign-off alike, every corner
   :header-rows: 1

   * - Layout
     - Nets
     - Capacitance (pF)
     - Resistance (kohm)
   * - Run 27
     - 67,753
     - 178.7348
     - 36,125.430
   * - Rebuilt layout with the alert hold
     - 67,033
     - 174.0927
     - 35,949.759

Not checked
-----------

* The other six views checks and the rest of ``make views-check-bad`` were
  not run with these changes, on either layout. They do not read the
  extraction script, but the timing and port figures of the integration
  notes were not taken again on the rebuilt layout.
* The 900 MHz grade was not run. Its views are extracted from the same DEF
  by the same script, and the check reads that grade's own sign-off run.
* Sign-off's extraction gives V9 a resistance of its own (6.3 ohm in its
  run folder's ``parasitics/SS.tcl``), which no file of the platform holds.
  No signal wire of run 27 crosses V9, so the two SPEF files do not depend
  on it.
