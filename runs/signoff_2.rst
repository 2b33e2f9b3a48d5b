Sign-off: run on the frozen RTL
===============================

The second whole sign-off ran on the layout of the frozen RTL (``LANES`` = 2,
51,954 cells after synthesis, 21,137 flops), built through the ECO stage at
commit ``e3b044b``, with ``--record`` and its own out folder
(``build/signoff/final``). Between the two runs the lockup latch and the
unused address bits were listed, a shift-mode crossing entry that matched
nothing was dropped, the chains were made to end on a ``clk`` flop, and the
pending list was emptied.

Every check but one passed on its items::

   PASS  crossings    5 of 5 items passed
   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 73 pins over; worst scan_en_buffer_2_1090/A 0.6427 ns (at most 0.32)
   SIGNOFF FAIL collector (not signed off): 27 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (4 lanes)
     - This run (2 lanes)
   * - Setup slack, func at SS
     - +126.5 ps
     - +104.8 ps
   * - Hold slack, worst corner (FF)
     - +12.5 ps
     - +12.2 ps
   * - Setup slack, shift at SS
     - +4,176 ps
     - +4,146 ps
   * - Pins over the slew limit at SS
     - 24
     - 73
   * - Static drop, VSS
     - 0.58%
     - 0.58%
   * - DRC markers beyond stock, LVS
     - 0, clean
     - 0, clean

The slew misses grew because the scan enable tree of the new placement spans
longer nets, and the layout's repairs still see those nets only as constants.
The item stands in the pending list while a tree built by span is tried. The
timing checks' audits took about 40 minutes a mode on this machine, which made
the run about 85 minutes long.

The run wrote its main figures to ``runs/signoff.csv`` (``--record``).
