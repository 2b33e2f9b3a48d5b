900 MHz grade: closure
======================

The 900 MHz grade runs ``clk`` at 1,111 ps and keeps every other target of
the 800 MHz grade. The port budgets keep their values in ps, and the bounds
of the crossings and of ``rst_n`` follow the core period
(``doc/constraints.rst``). Both grades judge one layout, which synthesis and
the layout flow build at 1,111 ps.

Starting point
--------------

At 1,111 ps every setup path of the core clock loses 139 ps against
1,250 ps, and so do the port paths, whose budgets stay in ps, and the
crossing and ``rst_n`` bounds. Hold and the shift mode do not change. Run 24,
the layout of release 1.1, had +145.4 ps of setup slack at SS in sign-off,
which leaves +6.4 ps at 1,111 ps on the same layout, with the worst paths in
the tracker's compares, ``flt_ready`` into the output stage and the bank
clock gates that it reaches, and the line store's write select
(``worst_paths.rst``, which describes run 21). Run 24's stage logs were not
kept, so its figure after the tree is not known. Run 21's figures after the
tree and on the global routes, shifted to 1,111 ps, were -116 and -125 ps,
twice the bar of 5% of the period (-56 ps) that placed and tree-stage timing
must meet before routing.

Changes
-------

**Run 25, synthesis and layout at 1,111 ps.** Synthesis read the 900 MHz
constraints and gave 52,648 cells (51,954 at 1,250 ps), 2.6% of them LVT.
The clock tree stage first stopped in the scan reorder: the placement repair
had swapped a lockup latch to its LVT flavour, and the reorder knew lockup
latches by the RVT master's name. It now knows them by function. The layout
reached the ECO stage at +99.0 ps and +7.8 ps of hold in the flow, and a
whole sign-off run of the 900 MHz grade passed every check but two::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 116 pins over; worst clockgate$_223/SE 0.4277 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed

(the record check failed too, since no record of the grade existed). Setup
was +92.7 ps at SS and hold +7.6 ps. All 116 pins are scan enable inputs of
clock gates. The repairs had sized the scan enable tree's buffers down from
the stitching's BUFx4 to BUFx2, although each drives up to 24 clock gates,
and no repair saw the slew, because those nets carry a constant in both
modes. The tree stage also read -79.3 ps after the tree, before repair, which
misses the bar.

**Run 26, the scan enable tree kept.** Placement now marks the tree's buffers
as well as its nets to be left alone. The flow's electrical report at the
ECO stage, which times these nets in a mode without case analysis, has no
pin over the limit. The tree stage read -118.8 ps before repair.
``make tree-paths`` times the saved tree database in a session of its own,
with wires estimated from the extraction rules, and reads 4 to 27 ps below
the stage's figure (-123.3 ps here). It lists four endpoints below -40 ps, all
in readout lane 0's ``far_1`` registers, fed from ``u_readout.feed_select``
through six buffers and launched 53 ps after their capture. On run 25 the
same session had listed the bank clock gates whose enables come from
``u_readout.tag_b``, which the tree clocks up to 85 ps before the registers
that drive them. The ideal clock at placement shows none of that skew.

**Run 27, placement repaired to 80 ps.** Placement repairs setup to a margin
of 80 ps, which the tree's skew then takes back. The tree stage read +3.3 ps
before repair, and ``make tree-paths`` -9.6 ps, with no endpoint below
-40 ps.

.. list-table:: Flow figures at 1,111 ps, setup at SS (ps)
   :header-rows: 1

   * - Stage
     - Run 25
     - Run 26
     - Run 27
   * - Placement, before repair
     - -17.6
     - -17.6
     - -17.6
   * - Placement, after repair
     - +36.8
     - +41.5
     - +118.4
   * - Tree, before repair
     - -79.3
     - -118.8
     - +3.3
   * - Tree, after repair
     - +37.5
     - +27.8
     - +19.1
   * - Global routes, before repair
     - -10.8
     - +13.3
     - -7.1
   * - Global routes, after repair
     - +91.1
     - +52.5
     - +52.8
   * - Routed, after the ECO
     - +99.0
     - +76.5
     - +76.9
   * - Hold, after the ECO
     - +7.8
     - +8.2
     - +7.4
   * - Hold cells inserted
     - not kept
     - 3,246
     - 2,948
   * - Cell area, um2
     - 38,597
     - 38,599
     - 38,601

Cell area is the flow's design area, standard cells and macros without
fill and taps. Run 25's routing log was overwritten by run 27, so its hold
cell count is not known.

Not tried
---------

The layout met the bar and sign-off without any change to the RTL, so none
of the candidates in ``worst_paths.rst`` (marks registered when the grant
writes ``engine_seq``, the line store's write winner registered,
``flt_ready`` kept off clock-gate enables) was made. The implementation
steps that the same page lists besides synthesis at the new period (a
balanced branch for the tracker, the ``flt_ready`` registers on a leaf near
the mean arrival, no inverter chains on port nets, LVT on the worst paths)
were not tried either, because the reports after run 27 no longer showed
those paths near the limit.
