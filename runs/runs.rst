Layout runs
===========

Each row is one run of the layout flow, in order. Slacks are the flow's own
worst figures over the modes and corners that the stage repairs: placement on
estimated wires at SS, the clock tree on estimated wires at SS and FF, and
routing and ECO on extracted wires at SS and FF in both modes. Area is the
standard-cell and macro area, without fill and taps, with the utilization of
the core. Runs 2 to 5 ran on a copy of the placement, the others through
``make``. The netlist changed with the RTL up to run 10, which is the netlist
of the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist (cells)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router markers
     - Area (um2)
     - Record
   * - 1
     - 54,041
     - placement
     - +87.8
     - 0
     -
     -
     -
     - 38,275 (56%)
     -
   * - 2
     - 54,041
     - clock tree, SRAM pins on the nearest leaf
     - +1.4
     - 0
     - +10.8, hold repair at its buffer limit
     -
     -
     - about 39,900 (58%)
     - ``cts_sram_clocks.rst``
   * - 3
     - 54,041
     - clock tree, SRAM pins behind a buffer of their own
     - +3.4
     - 0
     - +15.0
     -
     -
     - 39,372 (57%)
     - ``cts_sram_clocks.rst``
   * - 4
     - 54,041
     - clock tree, SRAM pins left on their nets
     - +35.5
     - 0
     - +15.0 in func, -88.2 in shift
     -
     -
     - 39,346 (57%)
     - ``cts_sram_clocks.rst``, ``cts_shift_hold.rst``
   * - 5
     - 54,041
     - clock tree, both modes repaired
     - +35.4
     - 0
     - +15.0
     -
     -
     - 39,481 (57%)
     - ``cts_shift_hold.rst``
   * - 6
     - 54,087
     - detailed routing
     - +128.1
     - 0
     - +8.6
     - 0
     - 9, and 3,942 not counted by the router
     - 39,726 (58%)
     - ``route_macro_spacing.rst``
   * - 7
     - 54,087
     - fill, stopped on DPL-0050
     - +135.0
     - 0
     - +8.7
     - 0
     - 0
     - 39,686 (58%)
     - ``route_macro_spacing.rst``
   * - 8
     - 54,104
     - ECO and GDS
     - +40.4
     - 0
     - +13.7
     - 0
     - 0
     - 39,868 (58%)
     - ``eco_scan_enable_slew.rst``
   * - 9
     - 54,215
     - ECO, GDS and views
     - +118.4
     - 0
     - +13.2
     - 0
     - 0
     - 39,789 (58%)
     - ``signoff_1.rst``
   * - 10
     - 51,954
     - ECO, GDS and views; scan enable tree kept from placement
     - +111.7
     - 0
     - +13.1
     - 0
     - 0
     - 39,469 (58%)
     - ``signoff_2.rst``
   * - 11
     - 51,954
     - ECO, GDS and views; scan enable tree split by span
     - +52.4
     - 0
     - +12.3
     - 0
     - 0
     - 39,522 (58%)
     - ``signoff_2.rst``
   * - 12
     - 51,954
     - ECO again, slew timed without case analysis
     - +52.4
     - 0
     - +12.3
     - 0
     - 0
     - 39,522 (58%)
     - ``signoff_2.rst``
   * - 13
     - 51,954
     - ECO, GDS and views; signals routed from M2
     - +119.9
     - 0
     - +12.0
     - 0
     - 0
     - 39,595 (58%)
     - ``signoff_2.rst``
   * - 14
     - 51,954
     - ECO and GDS; scan_out gated with scan_en
     - +127.3
     - 0
     - +13.5
     - 0
     - 0
     - 39,430 (58%)
     - ``signoff_3.rst``
   * - 15
     - 51,954
     - ECO and GDS; a buffer after each scan_out gate
     - +118.7
     - 0
     - +13.4
     - 0
     - 0
     - 39,369 (57%)
     - ``signoff_3.rst``
   * - 16
     - 51,954
     - ECO and GDS; chains ordered by the tree, pclk delayed, delay cells for hold
     - +102.0
     - 0
     - +14.0
     - 0
     - 0
     - 38,525 (56%)
     - ``hold_buffers.rst``
   * - 17
     - 51,954
     - as run 16, hold margin 4 ps
     - +106.0
     - 0
     - +7.5
     - 0
     - 0
     - 38,608 (56%)
     - ``hold_buffers.rst``
   * - 18
     - 51,954
     - as run 16, wires estimated from the extraction rules
     - +47.2
     - 0
     - +13.2
     - 0
     - 0
     - 38,470 (56%)
     - ``hold_buffers.rst``
   * - 19
     - 51,954
     - as run 18, setup repaired to a margin of 50 ps
     - +52.5
     - 0
     - +13.7
     - 0
     - 0
     - 38,412 (56%)
     - ``hold_buffers.rst``
   * - 20
     - 51,954
     - as run 18, hold margin 7 ps (the measured move)
     - +37.7
     - 0
     - +7.4
     - 0
     - 0
     - 38,456 (56%)
     - ``hold_buffers.rst``
   * - 21
     - 51,954
     - as run 20, chain 7 starting on a ``clk`` flop, flop ahead of each lockup kept
     - +81.3
     - 0
     - +7.7
     - 0
     - 0
     - 38,504 (56%)
     - ``hold_buffers.rst``
   * - 22
     - 51,954
     - as run 21, each clock's first buffer in the row next to its pin
     - +79.9
     - 0
     - +7.2
     - 0
     - 0
     - 38,501 (56%)
     - ``block_views.rst``
   * - 23
     - 51,954
     - as run 22, nets from the input pins to their first cell kept, scan chains' first flops left on their scan inputs
     - +85.5
     - 0
     - +7.4
     - 0
     - 0
     - 38,496 (56%)
     - ``block_views.rst``
   * - 24
     - 51,954
     - as run 23, a port buffer at the pin of each input whose first cell stood far from it
     - +134.6
     - 0
     - +7.4
     - 0
     - 0
     - 38,639 (56%)
     - ``signoff_5.rst``
   * - 25
     - 52,648
     - synthesis and layout at 1,111 ps, for the 900 MHz grade
     - +99.0
     - 0
     - +7.8
     - 0
     - 0
     - 38,597 (56%)
     - ``grade_900.rst``
   * - 26
     - 52,648
     - as run 25, the scan enable tree's buffers kept at their size
     - +76.5
     - 0
     - +8.2
     - 0
     - 0
     - 38,599 (56%)
     - ``grade_900.rst``
   * - 27
     - 52,648
     - as run 26, placement repaired to a setup margin of 80 ps
     - +76.9
     - 0
     - +7.4
     - 0
     - 0
     - 38,601 (56%)
     - ``grade_900.rst``
   * - 28
     - run 27's, 22 cells added
     - alert hold ECO on run 27, stopped before routing (ODB-0373)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco_alert_hold.rst``
   * - 29
     - run 27's, 22 cells added
     - ECO routed, registers on the link end's clock leaf
     - +76.9
     - 0
     - -3.2
     - 0
     - 0
     - 38,605 (56%)
     - ``eco_alert_hold.rst``
   * - 30
     - run 27's, 22 cells added
     - ECO, registers on the link start's leaf
     - +76.9
     - 0
     - +7.3
     - 0
     - 0
     - 38,605 (56%)
     - ``eco_alert_hold.rst``
   * - 31
     - run 27's, 22 cells added
     - ECO, nets named apart from cells
     - +76.9
     - 0
     - +7.3
     - 0
     - 0
     - 38,605 (56%)
     - ``eco_alert_hold.rst``
   * - 32
     - run 27's, 23 cells added
     - ECO, full decrement of the count
     - +76.9
     - 0
     - +7.3
     - 0
     - 0
     - 38,605 (56%)
     - ``eco_alert_hold.rst``
   * - 33
     - run 27's, 23 cells added
     - ECO, registers named with escaped brackets
     - +76.9
     - 0
     - +7.3
     - 0
     - 0
     - 38,605 (56%)
     - ``eco_alert_hold.rst``
   * - 34
     - 52,669
     - ECO stage, early branches, spare cells, a clock trunk of four repeaters
     - not kept
     - 0
     - 2,787 hold cells by cause
     - 0
     - 0
     - not kept
     - ``respin_hold.rst``
   * - 35
     - 52,669
     - ECO stage, no trunk, hold cells taken out in the ECO stage
     - +58.0
     - 0
     - +8.9, 2,748 hold cells
     - 0
     - 0
     - 38,667 (56%)
     - ``respin_hold.rst``
   * - 36
     - 52,669
     - ECO stage, hold repair with HB3 and HB4
     - +27.6
     - 0
     - +8.7, 2,365 hold cells
     - 0
     - 0
     - 38,690 (56%)
     - ``respin_hold.rst``
   * - 37
     - 52,669
     - ECO stage, data inputs behind HB4 delay cells, removal reading the first slack group
     - +26.5
     - 0
     - +7.6, not counted
     - 0
     - 0
     - 38,597 (56%)
     - ``respin_hold.rst``
   * - 38
     - 52,669
     - ECO stage, removal fixed
     - +52.4
     - 0
     - +7.5, 1,654 hold cells
     - 0
     - 0
     - not kept
     - ``respin_hold.rst``
   * - 39
     - 52,669
     - ECO stage, pclk 30 ps past clk's mean
     - +33.9
     - 0
     - +7.5, 1,516 hold cells
     - 0
     - 0
     - 38,676 (56%)
     - ``respin_hold.rst``
   * - 40
     - 52,669
     - ECO stage, run 39 without the removal
     - +34.0
     - 0
     - +7.5, 1,637 hold cells
     - 0
     - 0
     - 38,674 (56%)
     - ``respin_hold.rst``
   * - 41
     - 52,669
     - ECO stage, pclk 45 ps past clk's mean
     - +29.5
     - 0
     - +7.5, 1,573 hold cells
     - 0
     - 0
     - 38,643 (56%)
     - ``respin_hold.rst``
   * - 42
     - 52,986
     - ECO stage, RTL of release 2.1
     - +73.2
     - 0
     - +7.2, 1,860 hold cells
     - 0
     - 0
     - 38,657 (56%)
     - ``release_2_1.rst``
   * - 43
     - 52,986
     - ECO stage, run 42 with 16 tries for each early branch
     - +74.6
     - 0
     - +8.2, 1,990 hold cells
     - 0
     - 0
     - 38,612 (56%)
     - ``release_2_1.rst``
   * - 44
     - 53,156
     - ECO stage, RTL of release 2.2
     - +29.2
     - 0
     - +8.4, 1,982 hold cells
     - 0
     - 0
     - 38,609 (56%)
     - ``release_2_2.rst``
   * - 45
     - 53,156
     - ECO stage, run 44 with the early gates timed at placement
     - +71.9
     - 0
     - +9.5, 1,734 hold cells
     - 0
     - 0
     - 38,644 (56%)
     - ``release_2_3.rst``
   * - 46
     - 53,156
     - ECO stage, run 45 with long scan links buffered
     - +98.3
     - 0
     - +7.1, 1,784 hold cells
     - 0
     - 0
     - 38,675 (56%)
     - ``release_2_3.rst``
   * - 47
     - 53,156
     - ECO stage, run 46's placement with the queue macros aimed at their write data
     - +87.8
     - 0
     - +9.3, 1,481 hold cells
     - 0
     - 0
     - 38,694 (56%)
     - ``release_2_3.rst``
   * - 48
     - 53,156
     - ECO stage, flow of release 2.3
     - +61.4
     - 0
     - +7.8, 1,463 hold cells
     - 0
     - 0
     - 38,652 (56%)
     - ``release_2_3.rst``

Run 8 read the extracted parasitics by a path that only the router has, and
its slacks are lower than those of run 9 partly for that reason. A sign-off
run of the timing checks on run 8 gave +72.7 ps of setup slack for ``clk`` at
SS, where the flow gave +40.4 ps. On run 13 sign-off gave +120.2 ps of setup
at SS and +11.1 ps of hold at FF, where the flow gave +119.9 and +12.0 ps.

Run 16 ran through ``make`` in a folder of its own, and runs 17 to 19 from its
placement with the stage scripts changed as the table says. Run 20 was
tried the same way and then run through ``make`` in the build folder, which
gave the same DEF, and a whole sign-off run of it failed crossings. Run 21,
through ``make``, is the layout that went to sign-off in ``signoff_4.rst``.

Runs 22 to 24 ran through ``make`` in the build folder, each from the stage
that its change touched. Their aim was the timing models, not slack: no repair
setting changed, and the setup slack moved as the new buffers changed the
placement and what the repairs met. Run 24, through ``make``, is the layout that went to sign-off in
``signoff_5.rst``. The stage logs of run 23 were overwritten by run 24, and
its figures above come from the notes taken at the time.

From run 25 on, synthesis and the layout flow work at the 900 MHz grade's
period of 1,111 ps, and the slacks in the table are at that period. Each path
of the core clock has 139 ps more at 800 MHz. Run 25 ran through ``make``
in the build folder and run 26 in a folder of its own. Run 27 ran first in a
folder of its own and then in the build folder, which gave the same DEF. Run
27 is the layout that went to sign-off for both grades.

Runs 28 to 33 are the alert hold ECO of release 1.3, each a run of its own
stage on run 27's routed database through ``make eco-layout``, with the
flow's slacks on its extraction. Their netlist is run 27's with the cells
that the row names added; overflow is that of the incremental global route.
Run 33 is the layout that went to sign-off for both grades of release 1.3.

Runs 34 to 41 are the re-spin of release 2.0, from the RTL with the alert
hold and the clone gates, each through ``make eco`` in a folder of its own.
Their slacks and hold are the ECO stage's on its extraction, and their hold
cells are counted by cause on the final layout (``make hold-breakdown``'s
count). Run 39 was then rebuilt in the build folder, which gave the same
DEF, and is the layout of release 2.0 for both grades.

Runs 42 and 43 are release 2.1, from the RTL with the tracker's and the
readout's mends and release 2.0's flow, each through ``make eco``: run 42 in
the build folder, run 43 in a folder of its own with one setting changed.
Run 42 is the layout of release 2.1 for both grades. Run 39 was also rebuilt
on this machine from commit ``97f05fd`` and gave its DEF byte for byte.

Run 44 is release 2.2, from the RTL with the readout's write yield and
release 2.1's flow, through ``make eco`` in the build folder, in about 13 minutes
at the pinned thread count.

Runs 45 to 48 are release 2.3, from release 2.2's RTL with three changes of
the flow, each through ``make eco`` in a folder of its own except run 48.
Run 47 took run 46's placement, which the last change alters a little, and
ran from the tree stage on. Run 48 ran in the build folder, from the
floorplan to the ECO stage with the flow of release 2.3, and is its layout
for both grades. The global routes of runs 45 to 48 put up to 134 gcell
edges over their adjusted capacity, all of them with free tracks, which the
table counts as no overflow.
