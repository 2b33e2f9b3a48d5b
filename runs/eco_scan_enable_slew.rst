ECO: slew on the scan enable tree
=================================

The first layout through the ECO stage (54,104 cells) met setup and hold in
the flow, and a sign-off run of the timing and routing checks agreed on
slack and routing, but not on slew::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 12 pins over; worst rebuffer13493/A 0.3987 ns (at most 0.32)
         fail slew/shift/SS: 12 pins over; worst rebuffer13493/A 0.3987 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row collector:slack: remove the row

Every one of the 12 pins lies on one net of the scan enable tree,
``scan_en_buffer_1_1032_out``, a BUFx4 of the second level whose 11 loads
span about 20 x 80 um. The flow's own slew report showed none of them. The
router's repair and its checks pass by nets that carry a constant from case
analysis, and scan enable is held at 0 in the functional mode and at 1 in the
shift mode. Sign-off times slew on those nets all the same.

A limit on the span of each group of the tree, in the stitching script, was
tried first. It hung the placement stage, because groups of the upper levels
lie farther apart than any such limit, so the tree stopped shrinking.

The router's option that repairs the nets of ports under case analysis (in
``tools/flow.mk``) was then given to every call of ``repair_design``. It
reaches only the net of the port itself, and the next whole run still found
the tree over the limit (``signoff_1.rst``). The tree is now built within the
limit by the stitching, and ``signoff_2.rst`` follows it to a clean check.

The flow also dropped a reading of the parasitics that only the router has.
Each stage now extracts, writes the SPEF and reads it back, which works in
OpenROAD as well.
