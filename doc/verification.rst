Verification
============

The collector is verified by a self-checking testbench written from
*Collector interface* alone. The bench drives the four engine ports, the
filter port and APB as that page allows, keeps a reference model of every CTU
that must leave, and compares each filter beat with it. The build that
sign-off runs looks only at the ports. The builds of ``make bench`` and
``make bench-4state`` add four internal checks, described below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/collector_model_pkg.sv``
     - Reference model: beat layout, strengths by ITU-T H.266 clause 8.8.3.5, edge flags and the expected filter beats of each CTU
   * - ``tb/collector_stimulus_pkg.sv``
     - Pictures, summary pairs aimed at each strength rule, deliveries and faulty copies
   * - ``tb/collector_tb.sv``
     - Clocks, engine drivers, the filter port checker, an APB master with the software that stages and commits each picture, and the runs

Every run checks the following at each clock edge: no handshake output is
unknown, none changes between edges, no transfer completes during a reset,
``flt_valid`` holds with stable data until it is taken, every filter beat
equals the model's, in release order, and ``mon_alert`` equals the alert hold
model (below). Beats that no CTU reads must be taken at
full rate. A run ends with ``BENCH PASS`` once every expected CTU has left and
the registers read as expected. A watchdog fails a run that hangs.

Running the bench
-----------------

From the repository root::

   make bench          # the fourteen runs in Verilator
   make bench-4state   # the same runs in the four-state simulator, from unknown state
   make bench-long     # the long runs sequence and wrap, about 2 minutes

Each run prints one line with its figures and leaves its log in
``build/bench/RUN.log``. Set ``BENCH_DIR`` to build elsewhere,
``BENCH_PERIOD_NS=1.111`` for the 900 MHz grade's clock and ``POPPY_SEED`` for
the four-state simulator's seed. To repeat one run, or to try another random
seed, call the binary yourself::

   build/bench/verilator/collector_tb +test=errors +period_ns=1.25 +seed=7

Internal checks
---------------

Four properties of the design cannot be seen at any port, so the builds of
``make bench`` and ``make bench-4state`` check them on signals inside the
design. ``tb/files.f`` defines ``BENCH_INTERNAL_CHECKS`` for these builds.
Sign-off builds the bench from ``design.json`` without the define, because
its bench must not reach inside the design and its netlist runs have no
hierarchy to reach into. In that build every run prints ``internal checks:
not run`` instead of the counts below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - When it is made
     - Fails when
   * - Monitor inputs after a core reset
     - In every run, as ``rst_n`` rises at the end of each core reset held for 6 ``clk`` edges or more
     - The ``enable`` pin of ``u_monitor`` is not 0, or its ``threshold`` is not ``0xff``
   * - Unit clock gates while idle
     - In each cycle of the idle window of ``workload`` (2,400 cycles) and of the last 200 cycles before the idle core reset of ``reset``, once every expected CTU has left and every engine port has been quiet for 32 cycles
     - The enable of a unit clock gate of the data path is not 0
   * - *S* of each release
     - In ``wrap``, at each release that the tracker hands to the readout
     - The release's *S*, row or column differs from that of the CTU expected next in that place on the filter port, with *S* taken modulo 2^16
   * - Edges at which a disable or a core reset ends the alert hold
     - In every run, at each load of 0 into the enable register of ``u_monitor_ctrl`` (edge E) and at the first edge of that unit's reset
     - ``mon_alert`` is not 0 at E+2 or at the reset's first edge. In ``alert_hold`` also when no disable found ``mon_alert`` high at E+1, no core reset found it high, or fewer than 4 settings loads came while it was held

The interface gives no reset value for the core's copy of the monitor
settings. The bench expects the reset values of the registers that they are
loaded from (``CTRL.mon_enable`` 0 and ``MON_THRESHOLD`` ``0xff``), which hold
until the APB side sends the settings again after the reset.

*Collector units* gives the enable of every unit gate as the unit's work
condition or ``rst``. With the engine ports quiet and every CTU gone, the
units of the data path have no work, and their gates must stay closed for the
idle power target to hold. The gates checked are those of the four engine
ingress units, the four reorder queues, the line store, the left store, the
tracker, the readout, lanes 0 and 1 and the output stage. Every accepted
``LANES`` has these two lanes. The gates of the monitor control and of both
crossings are not checked, because they follow APB traffic and the monitor
enable rather than the engine ports. Each enable is sampled just before the
``clk`` edge that it would let through. An idle stretch in which the block
never becomes idle fails the run, so the check cannot pass unseen. None of
the checks adds a cycle to any run, and the first two add about 0.5 s to the
runs of ``make bench``.

*S* never reaches a port. The third check reads it from the tracker's release
register, so that ``wrap`` sees the design's own count pass from 65,535 to 0
rather than only the bench's numbering of the pictures. It counts the releases
since the run began and looks up the matching CTU in the filter port's
expected order. A core reset drops expected CTUs at a point that this count
cannot follow, so only ``wrap``, which has no reset after the first, turns
the check on. The field holds the tracker's release pointer, the count that
its admission and no-supplier checks compare with.

Every run of these builds prints what was checked, for example::

   internal checks: monitor inputs at 2 core resets, unit gates in 0 idle cycles
   internal checks: mon_alert held at E+1 and 0 at E+2 after 2 disables, 0 at the first reset edge after 1 core resets that found it high, 4 settings loads while held

Runs
----

The first twelve runs are the ones that sign-off repeats (listed in
``design.json``), the most that it accepts. ``early_head`` and ``idle_gap``
are also the last steps of ``protocol`` and ``latency``, so that sign-off
runs them, and ``make bench`` runs them alone as well. The fourteen take
about 4 s in Verilator. The cycles are each run's ``FIGURE cycles``; that of
``latency`` is from ``make bench`` on commit ``3971b16``.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - What it covers
     - Cycles
   * - ``workload``
     - A 1920x1080 picture in four tile columns, engines at full rate and the filter port ready. Fails when any interval between the first beats of two consecutive CTUs is above 64 cycles where all needed beats of the later CTU were taken before the first beat of the earlier one and the filter port was ready (largest 59, mean 56.9). Ends with an idle stretch for power
     - 11,359
   * - ``latency``
     - Each CTU of a 768x384 picture released alone after a pause, its last needed beat its own beat 98 or, at a tile column start, beat 162 of its left neighbour. Then each CTU of a picture one CTU wide and nine rows tall, row *r* on engine *r* mod 4, released alone by beat 130 of the CTU above it (see *Upper neighbour last*). Fails when the first beat leaves more than 8 cycles after the last needed beat (7 measured over 27 CTUs, 6 of them waiting on the left neighbour and 8 on the upper one), or when either picture has no CTU that waited as planned. Ends with ``idle_gap``
     - 9,519
   * - ``wide``
     - A 4096x384 picture in four 8-CTU tile columns. Prints the mean interval from the first beat of CTU (1,0) to that of (2,31) (91.4; fails above 92.7) and the largest interval where the later CTU waited (59)
     - 9,983
   * - ``backpressure``
     - Random and long stalls on the filter port, engines with random gaps, two pictures
     - 23,503
   * - ``ownership``
     - Store entry reuse: two 16-CTU tile columns with one engine ahead, a 2x2 tile grid split at row 8, partial CTUs, a 4096-wide picture followed by another, a one-CTU-wide picture
     - 50,959
   * - ``edges``
     - Every combination of picture, tile, subpicture and slice boundary with the three across flags and ``deblock_off``. Then a one-slice picture whose inner CTUs carry inter pairs with one or two vectors each, where a crossed pair of reference codes (P list 1 with Q list 0, or P list 0 with Q list 1) differs in one bit. Every bit, with the bit on either side, is placed on two neighbouring segments, so that adjacent lanes both compare it. Fails if any strength rule or edge case is left unreached
     - 12,751
   * - ``reset``
     - Core reset alone in mid-traffic, with a queue holding CTUs while idle, and with the block idle. APB during the reset and a ``COMMIT`` in the first cycle after it
     - 10,751
   * - ``apbreset``
     - APB reset alone in mid-traffic, asserted during an access. Register reset values, error flags kept, the alert held
     - 8,575
   * - ``monitor``
     - Alert at and around the threshold, with the fall 18 cycles after the level drops, thresholds 0 and 0xff, enable and disable, ``MON_CODE`` refresh
     - 3,335
   * - ``alert_hold``
     - Crossings of one cycle with gaps of 1, 15, 16 and 17 cycles, a chatter at the threshold that keeps the hold alive while the registers are read and written, disables and a core reset during it (see *Alert hold*)
     - 4,943
   * - ``errors``
     - Unmapped addresses, ``pslverr`` cases, a missing supplier, format and order faults, one CTU sent by two engines, clearing of ``ERROR``
     - 24,351
   * - ``protocol``
     - The counterexamples of the protocol models: engines two pictures ahead, repeats, a HEAD outside the picture, an engine that skips a picture, unsupplied CTUs behind the window. Ends with ``early_head``
     - 35,327
   * - ``early_head``
     - Engine 0 sends a HEAD of picture N+2 one edge after the beat that releases the last CTU of picture N, and picture N+1 (one CTU) is released in the next cycle, so the pointer passes two pictures during the HEAD's admission decision. Then the same with all four engines past the pointer. Fails when picture N+2 has not left 3,000 cycles after its set is committed, or when an ``ERROR`` flag is set
     - 5,503
   * - ``idle_gap``
     - 2x2 pictures where (1,0) waits, fully delivered, behind (0,1), which arrives after the filter port has been idle for 80 cycles. Fails when (1,0)'s first beat leaves more than 64 cycles after (0,1)'s (59 measured)
     - 1,815
   * - ``sequence``
     - 16,500 CTUs after one reset, so that *S* passes 16,384. Then each engine sends a CTU of the next engine after a later one of its own, and engines that skip a picture send HEADs two pictures ahead while the pointer is held in the first. Only in ``make bench-long``
     - 957,759
   * - ``wrap``
     - 66,430 CTUs in 65,612 CTU rows after one reset, so that *S* and *G* both pass 65,535 and start again at 0, with copies, a CTU sent by two engines, HEADs two pictures ahead and a HEAD outside the picture on both sides of each wrap (see *Wrap of S and G*). Only in ``make bench-long``, about 100 s
     - 3,323,551

Alert hold
----------

Every run compares ``mon_alert`` at each ``clk`` edge with a model of the
hold of *Collector interface*, section Monitor port (``alert_hold_model`` in
``tb/collector_model_pkg.sv``). The model keeps the unheld alert and the
clears of the last 17 edges and gives ``mon_alert`` after each edge. Each of
its inputs is 0, 1 or unknown to the testbench, and the result is unknown
only where an unknown input can decide it. The testbench derives the unheld
alert from the level that it drives into the monitor model and from the
settings that the core can hold at that edge. Every run prints how many
edges were compared and how many were left open, for example (``alert_hold``
at 800 MHz, internal checks)::

   alert model: mon_alert compared at 4940 clk edges (3476 of them high), left open at 0

A single hold lasts 16 ``clk`` cycles, less than 2 ``pclk`` cycles, while
``MON_CODE`` returns a sample at least 3 ``pclk`` cycles old and the settings
take up to 40 ``pclk`` cycles to reach the core. A read or write aimed into
one hold therefore cannot tell a held alert from an unheld one, so the
``alert_hold`` run keeps the hold alive while it reads and writes:

.. list-table::
   :header-rows: 1

   * - Step
     - Covers
   * - Crossings of 1 cycle alone, with gaps of 1, 15, 16 and 17 cycles, and a crossing of 40 cycles
     - The rise at the unheld alert's edge and the exact fall, 17 edges after the last crossing. The gap of 17 gives exactly one low edge and the gap of 16 none. Each edge is checked against the model and against the edges that the step computes itself
   * - Chatter of one-cycle crossings 2 to 15 edges apart, every fourth 15 apart, for more than 60 ``pclk`` cycles
     - ``mon_alert`` never falls. Every ``MON_CODE`` read from 50 ``pclk`` cycles into the chatter shows bit 16 at 1 and the code of one of the two levels
   * - ``COMMIT`` of a 4x2 picture, ``ERROR`` clear, ``MON_THRESHOLD`` write and a ``CTRL`` write of 1 during the chatter, each followed by 45 ``pclk`` cycles of reads
     - A reload of the settings with the enable at 1 leaves the hold alone. The picture leaves the filter port and is checked as in every run
   * - ``CTRL`` write of 0 during the chatter
     - ``mon_alert`` is 0 within the settings' bound and stays 0 while the level keeps crossing
   * - Enable again, then a core reset asserted at a random point of a cycle during the chatter
     - ``mon_alert`` is 1 up to the reset's edge and 0 from it
   * - ``CTRL`` write in the first ``pclk`` cycle after the reset, then ``MON_CODE`` reads until they complete without ``pslverr``
     - The access completes normally, and ``mon_alert`` stays 0 in the reset and after it until the settings have surely arrived and 24 edges more
   * - Chatter again, ended by a disable
     - The first enable after a reset starts with no hold, and the second disable ends the hold

The build with internal checks takes the enable register, the threshold
register and the reset of ``u_monitor_ctrl`` from the design, so the model
knows E and the reset's edge exactly, and the fourth internal check above
checks both edges. Sign-off's build knows the settings only from the APB
writes. There a setting counts as arrived 40 ``pclk`` cycles and 2 ``clk``
edges after the write that sends it completes (322 edges at 800 MHz, 363 at
900 MHz), and the core reset counts from the third edge after the ``rst_n``
fall to the fourth edge after its rise. That build checks that ``mon_alert``
is 0 from 2 edges after that bound of a disable write (324 edges at 800 MHz,
365 at 900 MHz) and from the fourth edge of a core reset, but it cannot place
E+2 or the reset's edge. A design that ends the hold one edge early at a
disable passes it, and only the build with internal checks catches it.

Each check of the hold was seen failing on a bad input when release 1.3
added the hold as an ECO. Release 1.2's RTL fails ``alert_hold`` in both
builds, and each bad copy of the hold or of the bench that the ECO's own page
lists fails the build with internal checks. That page and the ECO's patches
stay at release 1.3's commit ``d98b67c``, and ``runs/eco_alert_hold.rst``
records the ECO's runs.

Hold counter mutants
~~~~~~~~~~~~~~~~~~~~

No mutant of sign-off's draw lies in the hold count, so single changes of it
are made by hand, in the classes that sign-off draws from: each bit of the
loaded 16 and of the decrement inverted, both conditions and both terms of
the clear stuck at 0 and at 1, the output OR made an AND and its count term
stuck at 0 and at 1, and each register bit stuck at 0, stuck at 1 and
inverted. On commit ``145539b`` the 36 changes ran through all twelve runs in
the four-state simulator, in both builds (``runs/alert_hold_rtl.rst``). Both
builds catch 31, always in ``alert_hold`` and ``monitor``. Five survive both:

* The decrement by 3, 5, 9 and 17 instead of 1. These are equivalent. From 16, an odd decrement reaches 0 first after 16 steps modulo 32, and only a count other than 0 is seen.
* The core reset term of the clear stuck at 0. The core reset also clears the enable register at its first edge, so the enable term clears the count at the next edge, while the reset holds ``mon_alert`` at 0. Only a core reset of one edge would show it, which the interface's 6 cycles at least exclude, so no legal test can.

A 37th change, which clears the count at E, one edge early, by a settings
load with the enable at 0, fails ``alert_hold`` in the build with internal
checks and passes every run of sign-off's build.

What the hold's tests leave out:

* The ``MON_CODE`` reads check bit 16 and the code's level, not the age of the sample.
* The settings loads while the alert is held are counted from ``cfg_load``, not matched to the transfer that caused each.
* The core reset during the chatter is asserted once, at one random point of a cycle.

Mutants
-------

The mutant check was last run with the default seed in the record runs of
both grades on the build of commit ``fea7c7e`` (release 2.3): 28 of 30 and
19 of 20 caught. The survivors are 10, 18 and 106 (engine 2's unit clock
gate held open, numbered 107 in the draw below), and mutant 1 is set aside. Its draws are described in full for commit ``145539b``,
the first RTL with the alert hold (``runs/alert_hold_rtl.rst``), where both
grades drew the same 30 and 20 mutants and gave the same verdicts. To run the check alone::

   signoff run signoff/collector.toml --only mutants -j 4 --out build/mutants/run

In the draws of ``a9d3903`` and ``1b5d294``, mutant 32 (bit 4 of P's list 1
code stuck at 0 in the crossed comparison with Q's list 0 code, lane 1) was
caught by the crossed-reference picture of ``edges``. Without that picture it
survives, because nearly all random summaries use reference codes below 8, so
bit 4 of a code is seldom set. The draw of ``145539b`` holds mutants 0 to 31
and 90 to 110, so not that one.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Set aside
     - Survived
     - Result
     - Bar
   * - All modules
     - 27 of 30
     - 1
     - 1
     - 3
     - 90.0%
     - 85%
   * - Control logic
     - 19 of 20
     - 1
     - 0
     - 1
     - 95.0%
     - 70%

The sign-off mutant check builds the bench without the internal checks, so
mutants 10 and 107 survive it, as they did in the runs of ``a9d3903`` and
``1b5d294``. On ``145539b`` each of the two was applied by hand to a copy of
the RTL outside the repository and run through the twelve runs in the
four-state simulator, with and without the internal checks. Without them
every run passes. With them:

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - Mutant
     - Change in the copy
     - Runs that fail
     - First error
   * - 10
     - ``threshold <= 8'hdf`` in the reset branch of ``monitor_ctrl``
     - All twelve
     - ``monitor threshold is df at the end of a core reset, not ff (reset value of MON_THRESHOLD)``
   * - 107
     - ``eng_valid`` replaced by ``1'b1`` in ``unit_enable`` of a copy of ``engine_ingress`` that only ``u_ingress2`` instantiates
     - ``workload`` and ``reset``
     - ``unit clock gate of u_ingress2 has enable 1 while the block is idle``

In the earlier runs both were also seen in Verilator. With mutant 107 the
other ten runs pass, because they have no idle stretch. The unchanged RTL
passes every run of both builds.

The survivors and the mutants set aside, and what they change at the ports:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Seen at the ports
   * - 18
     - Bit 14 of the engine's last *S* read as 0 in the admission check (``dependency_tracker``)
     - Once *S* is 16,384 or more, a HEAD that precedes the engine's last CTU can be admitted instead of dropped, and a HEAD two pictures ahead is dropped instead of waiting. The ``sequence`` run catches it, see below
   * - 10
     - Bit 5 of the reset value of the monitor threshold inverted (``monitor_ctrl``)
     - Nothing. The internal check of the monitor inputs catches it, see below
   * - 107
     - Engine 2's unit clock gate held open (``engine_ingress``)
     - Nothing. The internal check of the idle unit gates catches it, see below
   * - 1
     - Queue 3's unit clock gate not opened by the core reset (``reorder_queue``). The check's analysis does not end, so it counts as a survivor
     - Nothing, proved by the project's own proof, see below
   * - 15
     - A clock gate's test enable held at 0, set aside by the check
     - Only in scan shift

Coverage
--------

The coverage check was last run in the record runs of both grades on the
build of commit ``fea7c7e`` (release 2.3), with the same result in each. CI
runs it on every landing.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Result
     - Bar
   * - Lines
     - 1,113 of 1,115
     - 99.8%
     - 90%
   * - Branches
     - 437 of 438
     - 99.8%
     - 90%

The only lines missed are the ``default`` arm of the lane phase case in
``ctu_readout``, which no input reaches because the phase register only ever
holds its four named codes.

Weaknesses
----------

**Sequence numbers above 16,384.** Mutant 18 needs *S* of 16,384 or more,
that is, 16,384 CTUs released since the last core reset. At the best rate of
about 57 cycles per CTU this takes about 950,000 cycles, or 30 s in Verilator
(31.5 s in the mutant check's build, where the eleven runs take 5.7 s). The
limit for all sign-off runs together is 40 s, and every gate-level and mutant
repetition would carry the run. It therefore stands outside ``design.json``,
and the mutant stays a survivor of the sign-off check. The ``sequence`` run
catches it with either of its checks alone. With the mutant, the copy sent out
of order is admitted and the filter port stops at that CTU. The HEAD two
pictures ahead is dropped, so its CTU never leaves either. You should run ``make bench-long`` before a release and after any
change to how the tracker numbers or compares CTUs. The ``wrap`` run of the
same target takes *S* through all its bits and its wrap, see below.

**Wrap of S and G.** *S* and *G* start at 0 at a core reset and are compared
modulo 2^16, so a core that decodes for hours without a reset passes 65,535
every 65,536 CTUs and every 65,536 CTU rows. The ``wrap`` run takes both
through their wrap after one reset, in 2,894,479 cycles, which take 76 to
95 s in Verilator and 258 MB. It first sends 1,030 CTUs in pictures four and
three CTUs wide, so that *S* runs ahead of *G*. Most of the run is pictures
one CTU wide and 16 rows tall, with a tile row per CTU row and row *r* on
engine *r* mod 4, so that all four engines deliver into one column and a row
passes in about 44 cycles. The bench adds a picture whenever fewer than 96
CTUs wait ahead of the filter port, so it holds only a few pictures at a
time. Every filter beat is compared with the model as in the other runs, and
the internal check compares the *S* of all 66,430 releases.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Wrap
     - Where
     - Faults placed across it
     - Outcome checked
   * - *S*
     - CTU (1,2) of a 4x4 picture in four one-CTU tile columns, after 65,536 CTUs, at *G* 64,741
     - Engines 2 and 3 each send, after their first CTU past the wrap (*S* 0 and 1), a copy of a CTU before it (65,535 and 65,534), which its owner holds back until then. Engines 0 and 1 send copies of CTUs before the wrap once the pointer has passed it. Engine 2 sends CTU (2,3) together with engine 3. Engines 2 and 3 skip the next picture and send their HEADs of the one after while the pointer is held in the last row. Placed in the current picture such a HEAD numbers before the wrap (65,532 and 65,533) and the engine's last CTU after it (8 and 9)
     - The four copies are dropped and ``ERROR`` reads ``0x00f``, one copy of (2,3) leaves, and the two HEADs wait until the pointer leaves the picture and are then admitted in the picture that the engines meant
   * - *G*
     - Row 8 of a picture one CTU wide and 16 rows tall, after 65,536 rows, at *S* 66,342 (806 modulo 2^16)
     - Rows 0 to 7 go to engines 0 and 1 and rows 8 to 15 to engines 2 and 3, whose first HEADs (row 8, *G* 0) wait at the window. Engine 2 sends a copy of row 7 after its own row 8, once row 7 has left. Engine 3 sends row 8 together with engine 2. Engine 0 sends a HEAD of row 20
     - The copy and the HEAD outside the picture are dropped with the order flags of engines 2 and 0, one copy of row 8 leaves, and engine 3's order flag is set only if its copy was dropped

In the default run the CTU with *S* 65,536 leaves the filter port at clock
edge 2,854,202 and the one with *G* 65,536 at edge 2,890,176. The run was
seen to fail on a bad input. A scratch build whose tracker compared *S* in
the admission checks as unsigned numbers passed the eleven runs and
``sequence``, and failed ``wrap`` at the wrap of *S*, where the copies sent by
engines 2 and 3 were admitted in place of the CTUs that their owners held
back. A scratch bench that compared the release's *S* with the unreduced
count failed the internal check at release 65,537. The record
``runs/sequence_wrap.rst`` gives the lines.

What the run leaves out:

* The design keeps no 16-bit *G*. The tracker holds the global row only modulo 8, as the scoreboard row, and measures an engine's lead from the rows within the pictures, so row 65,536 is an ordinary row for it. The run shows that traffic across the wrap of *G* is handled, and the faults there test the ordinary rules.
* In a picture one CTU wide the bottom row of row *r* waits for row *r* - 1 to be read out, so an engine cannot get a CTU past a row that is held back. The copy at the wrap of *G* is therefore always below the pointer.
* The ownership rules compare the read-out count with *S* across the wrap in the 4x4 pictures. A scratch build with that comparison unsigned stalls at the first right column of ``monitor`` and ``workload``, so every run catches it. No form that is correct after a reset and wrong only at the wrap was tried.
* Engines wait at the window only at the wrap of *G*. Elsewhere an engine cannot get far enough ahead: in a narrow picture it finishes row *r* only after row *r* - 1 has been read out, so its next HEAD is at most four rows past the pointer, and in the 4x4 pictures its queue of 5 CTUs stops it first.
* One wrap of each, with one seed, and no core reset in the run.

**Upper neighbour last.** A tracker whose reset sets the bottom-row
arrivals of the scoreboard to 1 instead of 0 (the reset branch of the
scoreboard in ``dependency_tracker``) passes all fourteen runs of the bench
of commit ``29ae991`` in Verilator, in a copy of the RTL outside the
repository. No run of that bench sends the bottom row of a CTU's upper
neighbour after everything else that the CTU needs, in a scoreboard row
that no release has cleared since a reset. The latency run measured only
CTUs waiting on their own record or their left neighbour. At the ports the
fault releases a CTU before the bottom row of the CTU above it has arrived,
whenever the scoreboard row of the CTU above has not been cleared by a
release below it since the last core reset, as in the first eight CTU rows
after a reset. The readout can then read the line buffer before that bottom
row is written.

The ``latency`` run now has a picture in which each CTU below row 0 waits for
that beat alone (row *r* on engine *r* mod 4, the upper CTU's beat 130 sent
24 cycles after the CTU's own beat 98). With the fault, in copies of the RTL
outside the repository, the run fails in Verilator and in the four-state
simulator::

   ERROR [7197.5 ns, clk edge 5758] CTU (1,0) of picture 1 left before beat 130 of its upper neighbour was taken

CTUs (1,0) to (5,0) and (8,0) of that picture fail in this way; rows 6 and 7
read scoreboard rows that the first picture's releases had cleared. The
unchanged RTL passes all fourteen runs in both simulators. The run's own
checks were each seen failing on a bad copy of the bench: sending the upper
beat 130 before the CTU's own record fails with ``bench: upper last: CTU (1,0)
of picture 1 waited on own beat 98``, and leaving the picture out fails with
``bench: no uncontended CTU waited on its upper neighbour``.

The same fault in the other three scoreboard resets (claims, records and
right-column arrivals set to 1) was also tried in copies, with the bench of
commit ``3971b16``. Each fails at least 13 of the fourteen runs in Verilator. What the
new picture leaves out:

* It runs once, after the run's first reset, with one seed. A core reset in mid-picture followed by a CTU that waits on its upper neighbour is not run.
* Of the eight scoreboard rows (global CTU row modulo 8), six are read as the row above before any release has cleared them; a fault that affects only scoreboard rows 0 or 1 is not shown by it.

**Reset value of the monitor threshold.** The threshold and the enable of
the monitor are loaded together from ``MON_THRESHOLD`` and ``CTRL``, and the
core reset clears the enable. While the enable is 0 the monitor drives its
code and alert to 0 whatever the threshold, so ``mon_alert`` and
``MON_CODE`` stay 0. After a core reset the APB side sends both registers again
within 40 ``pclk`` cycles, which replaces the reset value before the enable can
rise. Mutant 10 therefore changes nothing at any port. The internal check
reads the monitor's pins as each core reset ends, before that transfer, and
fails on a threshold other than ``0xff``. With the mutant every run fails at
the end of its first reset.

**A unit clock gate held open.** A gate that stays open only adds clock edges
in cycles where the unit is idle. In engine 2's ingress, every register then
loads its own value again, except the port type and data registers, which take
the idle port's values. Those two are read only after a beat has been taken,
and the edge that takes the beat loads them with or without the mutant.
Mutant 107 only costs clock power while the port is quiet, which the idle
power check of *Project checks* measures as a whole. The internal check
names the gate. It fails in the first cycle of the idle window of
``workload``, and in the idle stretch of ``reset``, where the enable of
``u_ingress2`` stays 1. A gate that is held open only while other units are
busy, or a gate of the monitor path, is not caught by it.

**A queue gate not opened by reset.** Outside its two macros, a reorder queue
holds only its read-done flags and its read data registers. The flags keep the
gate open until they clear, and the data registers are loaded only after a
read, so a queue that is idle at the reset has nothing left to reset. Its
macros see no clock edge during the reset, with chip enable low in either
case, so no test can show mutant 1. Sign-off's check set it aside for this
reason on release 1.2, but on the RTL with the alert hold its analysis of
the whole design does not end within its time limit, and the mutant counts
as a survivor.

``scripts/queue_gate_proof.sh`` proves the same on the queue alone. It
builds a miter of ``reorder_queue`` and a copy without the reset term, from
one start state, with any inputs and read data that is free at every macro
edge but equal in both copies once both have read. It then proves by
k-induction that the outputs and the read-done flags stay equal, and that at
every edge at which a macro works (its gate open and chip enable high) both
copies have the same edges, write enable and address. The macro changes its
contents and read data only at such edges, so the copies cannot diverge. A
cover run reaches an edge that only the unmutated gate lets through and reads
through both macros, and a copy without the read-done term of the enable must
fail the proof, which it does at its second step. The script passes only
when all three end as expected::

   scripts/queue_gate_proof.sh build/queue_gate_proof

The macros hang on ``u_ram_gate``, a clone of the unit gate ``u_clock_gate``
with the same enable, and the read-done flags and read data registers stay on
the unit gate. The script reads the gate that drives both macros' clock pins
from ``rtl/reorder_queue.sv`` and prints it, and it fails when the macros hang
on two gates or on a net that no gate drives. The mutant removes the reset
term from the shared enable. The proof last ran on the uncommitted working
tree above ``294b78d`` that adds the clone, and passed with the same three
verdicts as on ``145539b`` (``runs/alert_hold_rtl.rst``).
