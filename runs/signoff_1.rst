Sign-off: first whole run
=========================

The first whole sign-off ran on run 9 of the run table (54,215 cells, the ECO
stage's DEF and GDS), with every check, and took 73 minutes. Its verdict was
``SIGNOFF FAIL``. Of the 23 checks that it lists as failed or open, 19 fail
only on a row of ``signoff/pending`` that no longer has anything to hold::

   FAIL  slack        36 of 37 items passed, 2139 s
         fail pending/*: nothing fails under the pending row collector:slack: remove the row

These are gatesim, equiv, rtl, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained and
exceptions. Each of them passed on its items.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS, TT, FF
     - +126.5, +287.1, +379.2 ps
   * - Setup slack, shift at SS
     - +4,176 ps
   * - Hold slack, both modes at FF, TT, SS
     - +12.5, +25.6, +39.4 ps
   * - Clock latency and skew of ``clk`` at SS
     - 470 ps, 53 ps
   * - Port skew, clock slew
     - 17 ps, 31 ps
   * - Router markers, DRC markers
     - 0, 0 (95,089 markers of the 17 rules that stock blocks also break are not judged)
   * - Static IR drop
     - 0.58% (3.7 mV)
   * - Power on the workload
     - 74.4 mW, of which 57.7 mW is the macros' (their views' power with the stated 1.8 mW a SRAM and 0.4 mW for the monitor added)
   * - Utilization
     - 57.7%

The four checks that failed on their own items:

* electrical: 24 pins over the slew limit at SS in both modes, all on two
  nets of the scan enable tree (worst ``scan_en_buffer_0_165/A``, 398 ps
  against 320 ps). Case analysis holds scan enable constant in both modes, and
  the router's repairs and slew reports pass by constant nets. The option that
  repairs the nets of ports under case analysis (see
  ``eco_scan_enable_slew.rst``) reaches only the port's own net, and setup
  repair had since put its own buffers on the tree. The placement stage now
  lifts the case on scan enable for its slew repair and then keeps the tree's
  nets as they are.
* crossings: one unlisted crossing, ``u_apb.bus_write`` (``pclk``) to
  ``scan_out[7]`` (``clk``). Chain 7 held the last ``clk`` flops and then all
  ``pclk`` flops, so it ended on a ``pclk`` flop, while the functional
  constraints time ``scan_out`` against ``clk``. The stitching now takes the
  ``pclk`` flops first in that chain, and the chain ends on a ``clk`` flop.
  The other item, ``synchroniser/rst_n``, is the reset bypass that the pending
  list already names.
* structure: the lockup latch ``scan_lockup_7_0`` is not listed under
  ``[[allow]]``, and ``apb_paddr[1:0]`` are unread inputs. Both need an entry
  in the sign-off configuration with its reason.
* record: ``runs/signoff.csv`` does not exist yet. It is written by a run with
  ``--record``.

The fixes for slew and the chain end ran as run 10, and the record
``signoff_2.rst`` gives their check.
