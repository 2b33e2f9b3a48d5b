Alert hold
==========

Release 1.3 holds the monitor alert. In release 1.2 ``mon_alert`` is the
monitor's alert registered once on ``clk``, so a supply that hovers at the
threshold toggles it from cycle to cycle, and the power manager restarts its
throttling sequence on every rising edge. From release 1.3 on, ``mon_alert``
stays high until the monitor's alert has been 0 for 16 ``clk`` cycles.

The change is a functional ECO on release 1.2's routed database. The
patches in this folder are applied to a copy of the released RTL and
testbench, and the checkout's ``rtl/`` and ``tb/`` stay as released, so that
``signoff lock`` still passes and make still rebuilds release 1.2. You get
the patched copy with ``make eco-copy-alert_hold`` in
``build/alert_hold/src``, and run the released bench targets on it with
``make eco-bench``, ``make eco-bench-long`` and ``make eco-bench-4state``.

Rule
----

In the table, the unheld alert is ``mon_alert`` as release 1.2 drives it,
and E is the ``clk`` edge at which ``u_monitor_ctrl.enable`` loads 0.

.. list-table::
   :header-rows: 1

   * - Case
     - ``mon_alert`` from release 1.3 on
     - Release 1.2
   * - Level reaches the threshold
     - Rises 2 cycles later
     - The same
   * - Level drops below the threshold
     - Falls 18 cycles later, 16 cycles after the unheld alert
     - Falls 2 cycles later
   * - Crossing of one cycle
     - High for 17 cycles
     - High for 1 cycle
   * - Next crossing after 16 or fewer low cycles of the unheld alert
     - Stays high
     - Low for the gap
   * - Next crossing after 17 low cycles
     - Low for exactly 1 cycle
     - Low for 17 cycles
   * - Enable register loads 0 at E
     - 0 at E+2 and while the register is 0, hold cleared
     - 0 at E+2
   * - Enable register loads 1 after a disable
     - Starts with no hold
     - No hold exists
   * - ``COMMIT``, ``ERROR`` clear or monitor write with ``mon_enable`` at 1
     - Hold kept as it is
     - No effect
   * - Core reset
     - 0 and hold cleared at the edge at which release 1.2 clears ``mon_alert``
     - 0 at that edge

After edge *t*, ``mon_alert`` is the OR of the unheld alert after edges
*t* - 16 to *t*, counting only the edges after the last clear. A clear is
every edge of a core reset and every edge from E+2 on at which the enable
register is still 0. ``MON_CODE`` bit 16 reads ``mon_alert`` as the port
shows it. The interface page (Monitor port, APB port and Monitor model) and
the specification (Monitor alert) state the rule as the behaviour from
release 1.3 on.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - ``rtl/monitor_ctrl.sv``: a 5-bit ``hold_count`` on the unit's gated clock, cleared by the core reset and while ``enable`` is 0, loaded with 16 when the monitor's alert is 1 and counted down to 0 otherwise. ``mon_alert`` is registered as the monitor's alert OR a count other than 0.
   * - ``bench.patch``
     - ``tb/collector_model_pkg.sv``: the alert model (below). ``tb/collector_tb.sv``: the alert check in every run, the ``alert_hold`` run, the changes to released runs listed below. ``tb/bench.mk``: ``alert_hold`` in ``BENCH_RUNS``. ``design.json`` and ``design_900.json``: ``+test=alert_hold``, which brings the bench to 12 runs, the most that sign-off accepts.

The model (``alert_hold_model``) keeps the unheld alert and the clears of
the last 17 edges and gives ``mon_alert`` after each edge. Each input is 0,
1 or unknown to the testbench, and the result is unknown only where an
unknown input can decide it. The testbench derives the unheld alert from the
level that it drives into the monitor model and from the settings that the
core can hold at that edge, and compares ``mon_alert`` with the model at
every ``clk`` edge of every run. Every run prints how many edges were
compared and how many were left open.

Tests
-----

The ``alert_hold`` run is new. A single hold lasts 16 ``clk`` cycles, less
than 2 ``pclk`` cycles, while ``MON_CODE`` returns a sample at least 3
``pclk`` cycles old and the settings take up to 40 ``pclk`` cycles to reach
the core. A read or write aimed into one hold therefore cannot tell release
1.3 from release 1.2, so the run keeps the hold alive while it reads and
writes.

.. list-table::
   :header-rows: 1

   * - Step
     - Covers
   * - Crossings of 1 cycle alone, with gaps of 1, 15, 16 and 17 cycles, and a crossing of 40 cycles
     - Rise at the unheld alert's edge and the exact fall edge, 17 edges after the last crossing. The gap of 17 gives exactly one low edge, the gap of 16 none. Each edge is checked against the model and again against the expected edges that the step computes itself.
   * - Chatter of one-cycle crossings, 2 to 15 edges apart and every fourth 15 apart, for more than 60 ``pclk`` cycles (277 in the 800 MHz runs listed under Results, 278 at 900 MHz)
     - ``mon_alert`` never falls. Every ``MON_CODE`` read from 50 ``pclk`` cycles into the chatter shows bit 16 at 1 and the code of one of the two levels (64 reads in those runs).
   * - ``COMMIT`` of a 4x2 picture, ``ERROR`` clear of all flags, ``MON_THRESHOLD`` write and a ``CTRL`` write of 1, each followed by 45 ``pclk`` cycles of reads, all during the chatter
     - Each reload of the settings with the enable at 1 leaves the hold alone. The picture goes through the filter port and is checked as in every run.
   * - ``CTRL`` write of 0 during the chatter
     - ``mon_alert`` is 0 within the settings bound and stays 0 while the level keeps crossing. The bench build with internal checks checks E+2 exactly.
   * - Enable again during the chatter, then a core reset asserted at a random point of a cycle
     - ``mon_alert`` is 1 up to the reset's edge and 0 from it (exact edge with internal checks, 0 from the fourth edge after the ``rst_n`` fall without them).
   * - ``CTRL`` write in the first ``pclk`` cycle after the reset, then ``MON_CODE`` reads until they complete without ``pslverr``
     - The access completes normally. ``mon_alert`` stays 0 in the reset and after it, with the level below the threshold, until the settings have surely arrived and 24 edges more.
   * - Chatter again, ended by a disable
     - The first enable after a reset starts with no hold, and the second disable ends the hold.

The internal-check build also fails the run unless a disable found
``mon_alert`` held at E+1, a core reset found it high, and the settings were
loaded at least 4 times while it was held.

Two builds of the bench
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench`` and ``make eco-bench-4state`` build the bench with
``BENCH_INTERNAL_CHECKS``, and the model then takes the enable register, the
threshold register and the reset of ``u_monitor_ctrl`` from the design, so it
knows E and the reset's edge exactly. The build also checks explicitly that
``mon_alert`` is 0 at E+2 and at the first edge of ``monitor_ctrl``'s reset,
and reports each disable and reset that found it high.

Sign-off builds the bench without ``BENCH_INTERNAL_CHECKS``, for the RTL,
the mutants and the netlists alike. That build checks only the port. The
model there takes the settings from the APB writes. A setting counts as
arrived 40 ``pclk`` cycles and 2 ``clk`` edges after the write that sends it
completes (322 edges at 800 MHz, 363 at 900 MHz), and the reset from
``rst_n``, sure from the third edge after its fall and gone from the fourth
edge after its rise. So the sign-off build checks that ``mon_alert`` is 0
from 2 edges after that bound of a disable write on (324 edges at 800 MHz),
and 0 from the fourth edge of a core reset and after it, but it cannot place
E+2 or the reset's edge exactly. A design that clears the hold one edge
early at a disable passes it (see Checks seen failing).

Changes to released runs
------------------------

Every released run passes on the patched copy. These are the only changes
to them, each where the released rule no longer holds.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reason
   * - ``monitor``
     - The level steps expect a fall 18 cycles after the level change, with ``mon_alert`` still 1 at cycles 2 to 17, instead of 0 at cycle 2. Rises are checked as before.
     - The hold delays every fall by 16 cycles.
   * - ``monitor``
     - A ``MON_CODE`` read during a fall may show the new code with bit 16 still 1, and the 40 ``pclk`` cycles allowed for the final value start 3 ``pclk`` cycles later.
     - Bit 16 follows ``mon_alert``, which now falls 16 cycles after the code changes.
   * - ``monitor``
     - The wait for ``mon_alert`` to fall after ``MON_THRESHOLD`` is written to 0xff allows 16 edges more.
     - The fall after the threshold change is held.
   * - Every run
     - The check that ``mon_alert`` is known starts at ``clk`` edge 4 of the first reset instead of edge 3.
     - The core reset reaches ``monitor_ctrl`` at edge 4. Until then ``hold_count`` is unknown in four-state simulation, and ``mon_alert`` with it. Release 1.2's alert register was known one edge earlier only because the simulator takes an unknown reset as false, and the monitor model drives 0 for an unknown enable.

Every run also gains the alert check against the model, which adds a check
and changes none.

Release 1.2 on the new run
--------------------------

The patched bench was run once on release 1.2's RTL, in a scratch copy of the
released ``rtl/``, ``views/`` and design descriptions with ``bench.patch``
applied and ``rtl.patch`` left out, built with ``BENCH_INTERNAL_CHECKS`` by
``tb/bench.mk`` and run as ``+test=alert_hold``. It failed at the first
crossing and stopped after 40 errors in the chatter, before the disables and
the reset. Some of the lines it printed:

::

   ERROR [712.5 ns, clk edge 570] mon_alert is 0 after clk edge 570, the model expects 1 (release 1.2's mon_alert last 1 1 edges before, -1 for none in the last 16)
   ERROR [736.5 ns, clk edge 590] one crossing: mon_alert fell at clk edge 570, expected 586 (17 edges after the last crossing, 16 after release 1.2)
   ERROR [797.8 ns, clk edge 639] gap of 1 edge: mon_alert fell at clk edge 619, expected 635 (17 edges after the last crossing, 16 after release 1.2)
   ERROR [956.5 ns, clk edge 766] gap of 16 edges: mon_alert fell at clk edge 746, expected 762 (17 edges after the last crossing, 16 after release 1.2)
   ERROR [1037.8 ns, clk edge 831] gap of 17 edges: mon_alert fell at clk edge 811, expected 827 (17 edges after the last crossing, 16 after release 1.2)
   ERROR [1181.2 ns, clk edge 945] mon_alert fell at clk edge 945 while the level chatters at the threshold (later cases of this kind are counted, not listed)
   ERROR [1708.2 ns, clk edge 1367] chatter: MON_CODE reads 00000100, alert bit 16 is 0 while the level chatters at the threshold
   stopping after 40 errors
   ERROR 929 more cases: mon_alert differs from the model after the fifth listed edge
   ERROR 790 more cases: mon_alert fell while held
   BENCH FAIL (40 errors in run alert_hold)

The build without ``BENCH_INTERNAL_CHECKS`` failed the same run on release
1.2's RTL with 40 errors as well.

Checks seen failing
-------------------

Each check that the patch adds was run once on a bad input, which is a
scratch copy of the patched RTL with one change in ``monitor_ctrl``, or of the patched
bench with one step changed. All runs are ``alert_hold`` except where the
table names ``monitor``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - With internal checks
     - Without (sign-off build)
   * - Release 1.2's RTL
     - Model, fall edge, held ``mon_alert`` and ``MON_CODE`` bit 16 checks fail
     - Fails, 40 errors
   * - Release 1.2's RTL, ``monitor``
     - The held fall of the level steps and the model fail (``level 1fe: mon_alert fell 2 cycles after level 1fe, expected 18``)
     - Not run
   * - Hold not cleared at a disable (``if (rst)`` alone)
     - Model and E+2 checks fail
     - Model and disable bound fail (the clock stops with the count above 0, so ``mon_alert`` stays 1)
   * - Hold cleared at E, one edge early, by ``cfg_load`` with the enable at 0
     - Model fails at E+1, and no disable finds ``mon_alert`` held
     - Passes
   * - Hold cleared by every settings load
     - Model and held ``mon_alert`` checks fail at the ``COMMIT``
     - The same
   * - Hold loaded with 17
     - Model and fall edge checks fail
     - The same
   * - ``mon_alert`` left out of the reset
     - Model, reset edge and released in-reset checks fail
     - Model and released in-reset checks fail
   * - ``mon_alert`` reset to 1
     - Model, reset edge and released in-reset checks fail
     - Not run
   * - Bench: chatter left running through the reset's release
     - The check that ``mon_alert`` stays 0 after the reset fails
     - Not run
   * - Bench: no ``ERROR`` clear or threshold write in the chatter
     - Fails, 2 settings loads while held
     - Not run
   * - Bench: chatter of 5 ``pclk`` cycles before the writes
     - Fails, hold kept for 60 ``pclk`` cycles or less
     - Not run
   * - Bench: trace of the crossings not recorded, second crossing placed one edge late
     - The bench's own consistency checks fail
     - Not run

Hold counter mutants
--------------------

No mutant of sign-off's draw lies in the hold counter, so 35 single changes
of it were built by hand in scratch copies, in the classes that sign-off
draws from: each bit of the constant 16, bits of the decrement, both
conditions stuck at 0 and at 1, the clear's terms, the output OR, and each
register bit stuck at 0, stuck at 1 and inverted. Each was run on
``alert_hold`` and ``monitor`` in the build without internal checks. 32 were
caught. Three survive:

* Decrement by 3 and by 17 instead of 1. These are equivalent, because from
  16 any odd decrement reaches 0 first after 16 steps modulo 32, and only a
  count other than 0 is seen.
* The core reset term of the hold's clear stuck at 0. It survives every run
  in both builds. The core reset also clears the enable register at its
  first edge, so the enable term clears the hold at the next edge, while
  ``mon_alert`` is forced to 0 for the whole reset. Only a reset of one
  edge, shorter than the 6 cycles that the interface requires and possible
  only with ``test_mode`` at 1, would show it, so no legal test can.

Results
-------

Every run below used the patches as committed with this page, except the
draw of seed 2, whose bench differed from it only in two comments.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-bench``
     - 12 of 12 runs passed in 2.1 s
   * - ``make eco-bench-long``
     - ``sequence`` and ``wrap`` passed in 57 s
   * - ``make eco-bench-4state`` (seed 1)
     - 12 of 12 runs passed in 4 s
   * - ``signoff run signoff/collector_alert_hold.toml --only lock,design,bench,mutants,coverage -j 4``
     - SIGNOFF PARTIAL, 5 passed: lock, design, bench (16 of 16 items), coverage with 99.82% of lines (1,110 of 1,112) and 99.78% of branches (445 of 446), mutants 27 of 30 (90%) and 19 of 20 in control logic (95%)
   * - ``signoff run signoff/collector_900_alert_hold.toml --only lock,design,bench -j 4``
     - SIGNOFF PARTIAL, 3 passed: lock, design, bench (16 of 16 items) at 1.111 ns
   * - ``signoff run signoff/collector_alert_hold.toml --only mutants --seed 2 -j 4``, another draw
     - SIGNOFF PARTIAL, mutants passed: 26 of 30 (86.7%) and 19 of 20 in control logic (95%)

The lines and the branch left uncovered are the ``default`` item of a case in
``ctu_readout``. The mutant survivors of the 800 MHz run are 10, 18 and 107,
the same as release 1.2's, and 1, the reset term of ``u_queue3``'s unit
clock gate enable stuck at 0. In a sign-off run of release 1.2's 900 MHz
configuration, mutant 1 was set aside by rule after its analysis proved in
3.6 s that it changes only a RAM's idle pins. On the patched RTL the same
analysis did not finish within its time limit, so sign-off counts it as a
survivor. The draw of seed 2 left 3, 10, 15, 25 and 101, of which 10 lies
in ``monitor_ctrl``: bit 1 of ``draining`` stuck at 1 in reset, which gives
the unit clock one more edge after a reset and is part of release 1.2's
logic. None of the survivors of either draw lies in the hold counter.

In the sign-off build at 800 MHz, the model compared ``mon_alert`` at 4,320
edges of ``alert_hold`` (3,161 of them high) and left 617 open, at edges
where it could not know the core's settings or reset. At 900 MHz it
compared 4,794 edges and left 680 open. In ``make eco-bench``, with the
internal checks, it compared 4,940 edges and left none open.

Gate-level runs from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first whole sign-off run of the ECO (800 MHz) failed its gate-level
check on the resynthesized netlist from the first random start, in every
run::

   fail synth/test=workload: fails from seed1: BENCH FAIL (1 errors in run workload), after: ERROR [3.7 ns, clk edge 3] mon_alert is 1 after clk edge 3, the model expects 0

The sign-off build took the enable and threshold registers at their reset
values from the first edge on, so the model cleared the hold at every edge
before the first core reset. A netlist can start in any state, and the
core reset loads those registers, and clears the hold, only at edge 4. The
testbench now takes both registers as unknown until then, which leaves the
model open at the first three edges. The same sign-off checks then passed
(bench 16 of 16, gatesim 24 of 24 items), and ``make eco-bench`` and
``make eco-bench-4state`` passed 12 of 12 runs again. RTL simulation starts
the registers at 0 and could not show it.

Not run
-------

The whole sign-off of both configurations, with mutants, coverage and the
gate-level runs, the four-state reset check, the scan shift simulation and
the equivalence proofs ran on the ECO's layout with the committed patches;
the README and ``runs/release_1_3.rst`` give their figures (mutants 27 of 30
and 19 of 20, lines 99.82%, branches 99.78% in both). ``eco-bench-long`` and
``eco-bench-4state`` were not run at 1.111 ns, and the four-state runs used
seed 1 only.

Weak points
-----------

* The sign-off build cannot see E or the reset's edge, so a disable that ends the hold one edge early passes it. Only the build with internal checks, which sign-off does not run, catches that.
* On release 1.2's RTL the run stops after 40 errors in the chatter, so the disable and reset steps were not reached there.
* The ``MON_CODE`` reads check bit 16 and the code's level, not the age of the sample.
* The settings loads during the hold are counted from ``cfg_load``, not matched to the transfer that caused each.
* The core reset during the chatter is asserted once, at one random point of a cycle.

Layout
------

The ECO stage, ``make eco-layout`` (``flow/eco_alert_hold.tcl``), reads
release 1.2's routed database, which ``make eco`` still builds unchanged, and
writes ``build/alert_hold/flow/alert_hold.{odb,def,v,gds}``. It finds its
objects by query and changes only these cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Role
   * - ``SDFHx1`` scan registers ``u_monitor_ctrl.hold_count[0]`` to ``[4]``
     - 5
     - The count, each giving its inverted bit, named as synthesis of the patched RTL names them
   * - ``NAND2`` and ``NOR2``
     - 2
     - Count enable: out of reset, from the two reset terms of the released alert register's AND3, and the enable register at 1
   * - ``AND2``, ``AND3``, ``AND2``, ``NAND2``
     - 4
     - Lower count bits at 0, and the count other than 0
   * - ``OR2``
     - 1
     - The monitor's alert OR the count other than 0, into the released AND3 in place of the alert alone
   * - ``INVx1``, ``AND3``
     - 2
     - Count down: enabled, no alert, count other than 0
   * - ``AND2`` and ``XNOR2`` for bits 0 to 3, ``XNOR2`` and ``AO22`` for bit 4
     - 9
     - Next count: 16 on an alert, else the count less 1, all five bits as the RTL computes them

That is 23 cells added, none removed, resized or moved, the ECO's own goals
in its sign-off configurations (``cells_added`` at most 23, ``cells_moved``,
``cells_resized`` and ``cells_removed`` 0). The released AND3 that loads
``u_monitor_ctrl.mon_alert`` stays, with its alert input on the new OR2.

The new cells are placed in free sites next to the alert register, 12 um
from it at most and outside the monitor's 3 um keep-out, and are legalized
alone, with every other cell locked. Of the fill taken out of that window,
each cell that no new cell overlaps is put back by name and place, and 5
new fill cells fill what is left. The registers enter scan chain 2 (``scan_in[2]``) between
``u_monitor_ctrl.mon_alert`` and ``u_monitor_ctrl.draining[1]``, the link
between two of the unit's registers nearest to them, which makes that chain
2,647 flops long (2,642 before). They hang on the unit's gated clock, on the
leaf of ``mon_alert``. The 30 nets whose pins changed are routed
incrementally, and the router ends with no violation.

Timing changes little. Sign-off at 900 MHz gave +80.1 ps of setup against
+80.2 ps for release 1.2 on the same machine, and +6.9 ps of hold against
+7.2 ps. The worst hold path is the new first scan link, from
``mon_alert`` to ``hold_count[0]`` in shift mode at FF. The runs, their
failures and the figures before and after are in
``runs/eco_alert_hold.rst``. The ECO's netlist and the resynthesized
netlist are proved equal to the patched RTL (``make eco-equiv``).
