Sign-off: slew, the chain end and M1
=====================================

The first whole run (``signoff_1.rst``) left two faults of the layout: slew
on the scan enable tree and a scan chain that ended on a ``pclk`` flop. Four
layouts of the frozen netlist (51,954 cells) followed, each checked by
sign-off, the last two by whole runs.

Run 10: tree held after a repair with the case lifted
-----------------------------------------------------

The placement stage lifted the case analysis on ``scan_en`` for its slew
repair and then held every net of the tree. The chain now ended on a ``clk``
flop, and crossings passed. Slew got worse::

   fail slew/func/SS: 73 pins over; worst scan_en_buffer_2_1090/A 0.6427 ns (at most 0.32)

The repair had added no buffer to the tree, and holding the pin's own net
kept the router's port repair off it, so the pin drove four buffers across
the die.

Run 11: tree split by span
--------------------------

The stitching now splits each level of the tree until every group has at
most 24 loads within a span of 60 um, and leaves the long net from the pin to
the port repair (1,196 buffers in 7 levels, 13 loads on the pin). The tree
passed, and four pins on one other net were left::

   fail slew/func/SS: 4 pins over; worst _059485_/A 0.3226 ns (at most 0.32)

That net (``_031496_``) is an INVx1 from ``test_mode`` with 110 um of wire.
The router read its slew as 70 ps, and 332 ps once the case on ``test_mode``
was lifted, since it passes by nets that case analysis holds constant. A slew
margin of 5% in the ECO's repair changed nothing, for the same reason.

Run 12: slew timed without constraints
--------------------------------------

The ECO stage now times slew and load also in a third mode without
constraints, defined before the parasitics are read. Its repair resized three
drivers. The second whole run on this layout passed 26 checks, electrical
among them, and failed on drc and record::

   FAIL  drc          3 of 4 items passed, 1970 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (55.70, 239.36) in collector; stock blocks have none
   FAIL  record       22 of 23 items passed, 0 s
         fail setup_slack_ns: 0.064147, recorded as 0.10475 (within 0.025)

The marker lies on a router wire of 36 nm on M1 (net ``_008570_``) at the
contact of a cell pin. The deck ran on 150 of the die's 748 windows, so
others may hold more. The record check compares with ``runs/signoff.csv``,
which holds the figures of run 10.

Run 13: signals from M2 up
--------------------------

The router now takes M2 to M7 for signals, as the platform's own flow does,
and M1 keeps only the cells' pins. The settings still allow M1 to M7, as the
specification does. Detailed routing left no wire on M1 and no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew pins over at SS
     - DRC markers judged
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 10
     - 73
     - not run
     - +104.8
     - +12.2
   * - 11
     - 4
     - not run
     - +64.2
     - +12.4
   * - 12
     - 0
     - 1
     - +64.1
     - +12.4
   * - 13
     - 0
     - 0 (143 of 714 windows)
     - +120.2
     - +11.1

Run 13 was checked for drc, lvs, routing, slack and electrical, and passed
each on its items. Electrical still failed on a row of ``signoff/pending``
that no longer holds anything. The DRC deck sees a fifth of the windows, so a
whole run with another seed is the next check of M1. The other checks ran
last on run 12, which shares its placement and clock tree with run 13 and
differs in routing and in the ECO's hold buffers.
