Sign-off: the layout with fewer hold cells
==========================================

The clock tree stage now orders the scan chains by the tree, delays ``pclk``
at its root, estimates wires from the extraction rules and lets hold repair
use the delay cells, with a margin of 7 ps (``hold_buffers.rst``). Two whole
runs of ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` were made on
fresh clones with empty build folders.

Run 20, commit ``c4d13fe``
--------------------------

The target took 81 minutes and every check passed but one::

   FAIL  crossings    4 of 5 items passed, 310 s
           fail synchroniser/u_cdc_config.req: u_tracker.error_flags[8] to u_apb.gen_error[8].u_sync.u_first:
           stage 1 of 2 (u_apb.gen_error[8].u_sync.u_first) must feed one flip-flop of its own clock and
           nothing else, and feeds scan_lockup_7_0, u_apb.gen_error[8].u_sync.u_second
   SIGNOFF FAIL collector (not signed off): 27 passed; failed: crossings

The chain order had put a synchronizer's first stage ahead of chain 7's
lockup latch. The run also showed the worst setup path at SS, +26.9 ps, from
``scan_in[7]`` into the first ``pclk`` flop of chain 7 under the crossing
bound, with four hold cells on it for shift mode. Commit ``1b5d294`` keeps
the flop ahead of each lockup latch in place and starts chain 7 on a ``clk``
flop, with a second lockup latch (run 21). DRC, IR drop, routing, slack and
electrical passed on run 20, with the delay cells in place.

Run 21, commit ``1b5d294``
--------------------------

Synthesis and the layout flow rebuilt run 21 exactly (its ``7_eco.def`` is
the same file as in the working build). The sign-off command took 52 minutes
of the 75 minutes of the target::

   PASS  crossings    5 of 5 items passed, 216 s
   PASS  electrical   13 of 13 items passed, 1369 s
   PASS  slack        36 of 36 items passed, 1374 s
   PASS  mutants      2 of 2 items passed, 2106 s
   PASS  drc          3 of 3 items passed, 2349 s
   PASS  ir           2 of 2 items passed, 2465 s
   PASS  routing      5 of 5 items passed, 2830 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slvt share: PASS
   monitor drop: PASS
   idle power: idle is 3.96% of full load, limit 15%
   scan shift: 8 chains, 96 bits each, 0 mismatches
   xreset: 256 clk samples over 32 pclk cycles after release, 0 outputs ever unknown
   checks: all passed
   9 passed, 0 failed

The last line is the floorplan check's. The figures are in ``runs/signoff.csv``, written by ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (``signoff_3.rst``)
     - Run 21
   * - Setup slack, func at SS, TT, FF (ps)
     - +128.6, +310.0, +384.4
     - +91.5, +268.8, +354.1
   * - Setup slack, shift at SS (ns)
     - +4.15
     - +4.17
   * - Hold slack at FF, TT, SS (ps)
     - +12.9, +24.1, +39.5
     - +7.7, +13.2, +24.2
   * - Slew pins over the limit, worst slew at SS
     - 0, 276 ps
     - 0, 247 ps (``scan_out_buffer_0``)
   * - Clock latency, skew, slew at a register
     - 463 ps, 39 ps, 31 ps
     - 432 ps, 61 ps, 36 ps
   * - Drop, VDD and VSS (at the monitor)
     - 0.55%, 0.57%
     - 0.55%, 0.57%
   * - Power at SS on the workload (mW)
     - 74.6
     - 74.2
   * - Placed cells, fill and taps aside
     - 74,739
     - 65,741
   * - Standard-cell area by sign-off's count (um2)
     - 13,657
     - 12,792
   * - Die area (um2, goal at most 70,279)
     - 70,278.5
     - 70,278.5
   * - SLVT share
     - 1.74%
     - 2.22%
   * - Idle standard-cell power against full load
     - 4.3% (0.698 mW idle, 16.16 mW busy)
     - 3.96% (0.628 mW idle, 15.86 mW busy)
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC markers beyond stock (143 of 714 windows)
     - 0
     - 0

The setup slack fell because the repairs now see the wires as extraction
does and no longer add slack that the platform's layer values asked for. The
worst setup path at SS is the tracker's compare from ``engine_seq[1]`` to
``right_allowed[0]`` through a ripple of full adders, the same kind of path
as in run 15 (``worst_paths.rst``). Hold at FF is +7.7 ps, within 0.1 ps of the flow's
own figure. The mutant survivors are the same three as in run 15 (10, 18 and
107). The SRAM and monitor views are typical-only, so power, drop and the
timing of paths through the macros are estimates.
