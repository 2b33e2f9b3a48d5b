Sign-off: scan_out gate and the first pass
==========================================

Run 13 (``signoff_2.rst``) left the project's reset check failing on
``scan_out``: every chain ends on whatever ``clk`` flop lies last in place,
and most flops have no reset, so the port showed an unknown value after
reset. The stitching now passes each chain to its port through an AND gate
with ``scan_en``, and the scan trace and floorplan check step through that
gate. The frozen netlist (51,954 cells) is unchanged.

Run 14: gate at the port
------------------------

With the gate driving the port directly, the reset check passed (0 outputs
ever unknown in 256 samples) and scan shift passed on all 8 chains. A
sign-off run of slack, structure, crossings, equiv and routing passed each
on its items, and electrical failed on the ports::

   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

Run 15: buffer after the gate
-----------------------------

A ``BUFx2`` now stands between each gate and its port. A sign-off run of
electrical and placement passed both (13 of 13 and 4 of 4). The pending list
was then emptied, since the slew and reset items that it held now pass.

Whole run from a clean checkout
-------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` ran on a fresh clone
of commit ``a9d3903`` with an empty build folder. Synthesis and the layout
flow rebuilt run 15 exactly (the ECO stage's DEF and netlist have the same
SHA-256 as those of run 15), then the sign-off command ran every check and
the project's own checks followed. The whole target took 72 minutes 50
seconds, of which the sign-off command took 50 minutes::

   PASS  electrical   13 of 13 items passed, 1089 s
   PASS  slack        36 of 36 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 2334 s
   PASS  ir           2 of 2 items passed, 2542 s
   PASS  routing      5 of 5 items passed, 2984 s
   SIGNOFF PASS collector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slvt share: PASS
   monitor drop: PASS
   idle power: PASS
   scan shift: PASS
   xreset: PASS
   checks: all passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (``final``)
     - Clean-checkout run
   * - Setup slack, func at SS, TT, FF (ps)
     - +104.8, +292, +379
     - +128.6, +310.0, +384.4
   * - Setup slack, shift at SS (ns)
     - +4.15
     - +4.15
   * - Hold slack at FF, TT, SS (ps)
     - +12.2, +13.8, +20.6
     - +12.9, +24.1, +39.5
   * - Slew pins over the limit at SS
     - 73
     - 0 (worst 276 ps against 320 ps, on the scan enable tree)
   * - Clock latency, skew, slew of ``clk`` at SS
     - 527 ps, 39 ps, 26 ps
     - 463 ps, 39 ps, 31 ps
   * - Drop, VDD and VSS
     - 0.55%, 0.58%
     - 0.55%, 0.57%
   * - Power at SS on the workload (mW)
     - 74.9 (58.2 macros)
     - 74.6 (58.3 macros)
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Idle standard-cell power against full load
     - 4.7%
     - 4.3% (0.698 mW idle, 16.16 mW busy)
   * - SLVT share
     - 2.23%
     - 1.74%
   * - Reset check
     - fails on ``scan_out``
     - passes

The target did not run the floorplan check then. ``make floorplan-check``
passed 9 of 9 on the layout of run 15 in the working build, whose DEF is the
same file, and ``make signoff`` now runs it after the other checks.

The run's figures are in ``runs/signoff.csv``. The DRC deck ran on 143 of
the die's 714 windows, and 94,987 markers fell in the 14 rules that stock
blocks break too, which the check does not judge. The antenna check had
nothing to judge in this kit. The SRAM and monitor views are typical-only,
so power, drop and the timing of paths through them are estimates.

Release bars and other DRC draws
--------------------------------

``signoff run signoff/collector.toml --release -j 10`` ran on the same layout
in the working build at commit ``dc07bc7``, whose only changes from
``a9d3903`` are the records and documents. It took 59 minutes::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS collector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The DRC deck judges 143 of the die's 714 windows a run. Two DRC-only runs
with other draws (``--only drc --seed 2`` and ``--seed 3``, 4 threads, about
46 minutes each) judged other windows of the same GDS:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Markers beyond stock
     - Stock markers not judged
   * - Default (whole run)
     - 143 of 714
     - 0
     - 94,987
   * - Seed 2
     - 143 of 714
     - 0
     - 93,011
   * - Seed 3
     - 143 of 714
     - 0
     - 91,613

The draws may overlap, and no run judged the whole die.
