Design review
=============

The plan of the collector was reviewed before design work, from the
requirements and the plan alone, by working concrete cases through it. A
second round worked four more cases through the plan later, a third round
the plan of the 900 MHz grade, a fourth the plan of the alert hold ECO of
release 1.3, cycle by cycle through the change, and a fifth the plan of the
release 2.0 re-spin. Each finding below has its failing case, the change
that the plan and the interface took, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``); the
protocol models are described in the protocol models page.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Store slots granted first come. With two 16-CTU tile columns, the right column of (0,16) takes left slot 0 ahead of (0,0), engine 0 waits on (0,0)'s right column, and (0,1) is never released: deadlock. With a 2x2 tile grid, (8,0) takes line buffer 0 column 0 ahead of (2,0). Without a stall, (0,1) would read (0,16)'s column and get wrong strengths.
     - Every store entry is owned in raster order. A bottom row of (r, c) waits until (r-1, c) is read out. A right column of CTU *S* waits until CTU *S* - 15 is read out.
     - Both protocol models (slots reused). ``test=ownership`` (two 16-CTU tile columns with engine 1 ahead, 2x2 tile grid), strengths checked against the reference model.
   * - R2
     - high
     - Edge data that no CTU reads is never read. At 4096 wide the right column of (0,31) holds slot 15 for ever and row 1 hangs. The last row's bottom rows hold buffer 0 and the next picture hangs.
     - The right column of the last column and the bottom row of the last row are accepted and dropped.
     - ``test=ownership`` (4096x256 then a second picture, 128-wide picture), ``test=workload`` (1920 wide).
   * - R3
     - medium
     - The scoreboard has 8 rows, but 9 are live if engines may run 7 rows ahead. With tile rows split at row 8, the record of (8, c) lands in the cell that still holds row 0's bottom arrival.
     - Engines wait at 7 or more global rows past the pointer's row, so the 8 rows are r-1 to r+6.
     - ``test=ownership`` (2x2 tiles split at row 8). Cycle model with a 2-row window.
   * - R4
     - high
     - Unit clock gates enabled only by work, with synchronous reset everywhere. An idle unit sees no clock edge during reset and keeps random pointers, and after a mid-traffic reset an idle queue keeps stale records.
     - Every unit gate is enabled by its work or its domain's reset. Resets are held for at least 6 cycles.
     - Gate-level runs from random states. ``test=reset`` (reset while a queue holds CTUs and is idle, and while the block is idle).
   * - R5
     - medium
     - A registered ready or valid with synchronous reset stays high until the edge after the reset falls, and that edge completes a transfer that the logic in reset loses.
     - Superseded by S3 below: the handshake registers clear one cycle before the logic behind them.
     - ``test=reset``, ``test=apbreset``: a checker fails on a transfer that the model does not see taken.
   * - R6
     - medium
     - Port groups constrained in one mode only leave the scan ports unconstrained in ``func`` and the functional ports in ``shift``.
     - Every port is constrained in every mode, with ``scan_en`` and ``test_mode`` held by case analysis in ``func``.
     - Sign-off's early check in CI, and its timing check in both modes.
   * - R7
     - high
     - "One tile at a time" does not give liveness with more tile columns than engines. Eight tile columns of 4 CTUs, engine k on tiles k and k+4: the pointer waits at (0,16), which no engine has started, while the queues fill.
     - Each engine delivers in increasing raster order over the picture, so at most four tile columns. A CTU out of order or delivered twice is dropped with the ``order`` flag, except a repeat sent after its own picture has left, which one parity bit cannot tell from a CTU two pictures later (engines must never repeat a HEAD). The ``no_supplier`` flag is set when no engine can supply the pointer's CTU, counting engines whose HEAD waits at the window.
     - Message model with 3x3 CTUs and 2 engines. ``test=errors`` (eight tile columns, out-of-order and duplicate CTUs), ``test=protocol`` (each counterexample of the protocol models).
   * - R8
     - high
     - One CTU every 64 cycles is out of reach for a 4096-wide picture in four 8-CTU tile columns: the queue of 5 CTUs empties within each engine's 8-CTU release window, and writes share the single-port macros.
     - The queue stays as specified. The rate is measured where the output pipeline sets it (1920x1080, tile columns of at most 4 CTUs). The 4096-wide rate is printed as its own figure and stated as a limit of the queue size.
     - ``test=workload`` (``ctu_interval_cycles``), ``test=wide`` (``ctu_interval_4096_cycles``).
   * - R9
     - medium
     - Lanes cannot run 4 segments a cycle from two single-port macros, so 16 cycles for 64 segments with 4 lanes is false and extra lanes would idle.
     - The readout stages each edge's own and neighbour summaries, so the lanes take ``LANES`` segments a cycle.
     - Strengths checked against the reference model in every run. Cell count against ``LANES`` at the first synthesis.
   * - R10
     - medium
     - Pictures whose size is not a multiple of 128 have partial CTUs, so a fixed 163-beat count does not hold as written.
     - Every CTU has all 163 beats. Summaries of 4x4 blocks outside the picture carry ``outside`` and give no strength.
     - ``test=workload`` (1080 lines, partial bottom row).

Also noted without a change: a four-phase handshake for the configuration
crossing is safe across an APB reset and a toggle handshake is not, so
``cdc_config`` uses four phases. Leakage at SS and 100 C takes part of the
15% idle budget. The monitor's halo lies about 5 um from queue 2's pins, so
channel AB is at least 27 um wide.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Left-store slots collide between pictures. In 1920x1080 (CTUs 0 to 134) CTU 128 uses slot 0 and CTU 129 reads it. If the raster index restarted, CTU 0 of the next picture would use slot 0 once CTU 120 was read out, and overwrite CTU 128's column before CTU 129 reads it.
     - The sequence number *S* runs on across pictures, for the slot and for the *S* - 15 rule.
     - ``test=ownership`` (1920x1080 followed by a picture of another size). Message model with a 3x3 picture (odd CTU count).
   * - S2
     - high
     - Two pictures can be in the block with only one configuration. A new tile map written while picture N is still released takes tile-edge flags from N's CTUs; waiting for N to finish leaves engine 0's first CTUs of N+1 under the old settings.
     - Two configuration sets, each committed whole through ``COMMIT`` and selected by the picture parity in the HEAD beat. A HEAD whose set is not committed waits. A set is freed when the pointer leaves its picture.
     - ``test=ownership`` and ``test=edges`` (two pictures with different tile maps back to back).
   * - S3
     - high
     - A reset asserted asynchronously and ANDed into ``eng*_ready``, ``flt_valid`` and ``apb_pready`` changes them in mid-cycle, next to logic that is not in reset, which can take a beat on one side only.
     - Reset assertion is synchronized as well as release. The handshake registers are cleared synchronously in the first cycle of the synchronized reset, with no gate after them, and the logic behind them one cycle later. The minimum reset pulse is 6 cycles.
     - ``test=reset``, ``test=apbreset``: the handshake outputs are checked not to move between clock edges, and no transfer is lost at the reset edge.
   * - S4
     - medium
     - A core reset alone clears the core's copy of the settings while the APB registers keep theirs, so the monitor is off and the engines meet a core without a picture size.
     - After a core reset the APB side resends the monitor enable and threshold without a write. The configuration sets are cleared with the pictures, ``STATUS.set_valid`` shows it, and engines hold until software commits a set.
     - ``test=reset`` (monitor settings return, engines wait, traffic after a new commit matches the model).

900 MHz grade
-------------

The plan of the 900 MHz grade was reviewed before its work, from the
requirements, the plan and the limits of both grades, by working cases
through the budgets and mode changes. Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - With one design description (``clk`` at 1.25 ns) the grade's bench, power and drop figures would be taken at 800 MHz, about 5 mW low, and the idle ratio at the wrong clock.
     - The grade has its own design description (``design_900.json``, ``clk`` at 1.111 ns), and the project's checks take the grade's period.
     - The bench log of the grade's sign-off run (``run workload: clk 1.111 ns``). Its power check reads 79.2 mW at 1.111 ns (``runs/grade_900.rst``).
   * - G2
     - high
     - The crossing and ``rst_n`` bounds of 1,250 ps would let a reset that falls just after an edge arrive after the next 900 MHz edge. Neither grade's limits bound a maximum delay, so sign-off would pass it.
     - Every bound of one core period follows the clock: 1,111 ps in ``constraints/func_900.sdc``.
     - The grade's sign-off timing with its own constraints, and the derivation in the constraints page.
   * - G3
     - medium
     - Without a bar on placed timing, a layout 120 ps short after the tree could be routed and left to repair.
     - Placed and tree-stage setup at SS within 5% of 1.111 ns (-56 ps) before routing; a larger miss goes to the RTL.
     - The grade's closure record, ``runs/grade_900.rst``, with the placed and tree-stage slack of each run.
   * - G4
     - medium
     - Views, the views check and the port timing written for 1,250 ps would stand for both grades and be 139 ps too kind at 900 MHz.
     - The views, their check and the port timing run for each grade at its period.
     - ``make views-check`` and ``make port-timing`` for each grade, recorded in the integration notes.

Alert hold ECO
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - A single hold lasts 16 ``clk`` cycles, under 2 ``pclk`` cycles, while a ``MON_CODE`` read returns a sample 3 or more ``pclk`` cycles old and new monitor settings reach the core within 40 ``pclk`` cycles. A read or a write aimed into one hold sees the same as in release 1.2, so tests built that way pass on the released RTL.
     - The tests keep the hold alive: a chatter of one-cycle alerts at most 15 cycles apart for more than 60 ``pclk`` cycles, with reads, a COMMIT, an ERROR clear and a threshold write inside it, and single crossings with gaps of 1, 15, 16 and 17 cycles checked at the exact fall cycle.
     - ``test=alert_hold``, part of the bench in ``tb/`` since release 2.0. Its failure on release 1.2's RTL is recorded in the ECO's own page at release 1.3's commit ``d98b67c``.
   * - A2
     - high
     - The disable rule was tied to the cycle after the alert's fall, which does not exist while the hold keeps ``mon_alert`` high, and "an enable" could be read as any reload of the monitor settings, so that each COMMIT would end the hold and give the power manager the rising edge that the change removes.
     - A disable ends the hold at edge E+2, E being the edge at which the enable register loads 0. Only a load of the enable register from 0 to 1 starts from no hold; reloads with the enable at 1 leave it.
     - The bench build with internal checks (exact E+2 and core reset edge); ``test=alert_hold`` at the port (disable and core reset during the chatter, COMMIT, ERROR clear and threshold write inside it).
   * - A3
     - medium
     - CI ran the released configurations' bench and the floorplan check read only the placed design, so a fault of the ECO's bench, netlist or layout would land unseen.
     - While the ECO stood, CI applied it, ran the bench of both ECO configurations (mutants and coverage at 800 MHz), proved the ECO's netlist, and held the ECO's final DEF to the keep-outs, pins and chains. Since release 2.0 the hold is in ``rtl/`` and ``tb/``, so CI's bench, mutants, coverage and proof of the placed netlist judge it like any other logic.
     - At ``d98b67c``: ``.ci/run``, ``make floorplan-check`` on the ECO's DEF and ``make eco-equiv`` (``runs/eco_alert_hold.rst``). On main: ``.ci/run`` (``make ci``).


Release 2.0 re-spin
-------------------

The plan of release 2.0 folds the alert hold into the RTL and changes the
clock structure to cut the hold cells. It was reviewed before its work, from
the requirements, the plan, the released RTL, bench, flow, clocking and hold
records and the sign-off command's help, by working cases through the plan
at mode changes and against the budgets. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The plan put the registers that drive an SRAM on that SRAM's gated clock. Each engine's ``beat_data`` registers feed three stores at once (the queue, the line store through the write arbiter, and the left store), each behind its own gate. On the line store's gate, which opens for reset, a line write request, a line read or read done, a record beat raises only the queue write. The gate stays shut, the beat is not loaded, and the queue writes a stale entry.
     - No register moves onto another store's gate. Each reorder queue's two macros are clocked by ``u_ram_gate``, a clone of the queue's unit gate with the same enable, which the layout hangs on an early branch of the tree (``flow/clock_early.tcl``). No write registers are added.
     - The bench on the changed RTL (``test=workload``, ``test=latency``, ``test=ownership``). The equivalence proofs. The hold breakdown before and after (``make hold-breakdown``, and ``make hold-trial`` on a tree trial).
   * - P2
     - high
     - Clocking the port registers ahead of their unit gate breaks equivalence. ``port_data`` and ``port_type`` load with no enable of their own, so with the gate shut (no valid beat, nothing pending) a change on ``eng_data`` is loaded by the netlist and held by the RTL. About 528 register points differ, and the equivalence and RTL checks fail. Only ``make signoff`` would show it, because CI's proof ends at global placement.
     - The port and beat registers are clocked by ``u_data_gate``, a clone of the ingress unit gate with the same enable, on an early branch. The port registers keep their enable. The early branch is bounded by sign-off's port skew (62.5 ps at 800 MHz, 55.6 ps at 900 MHz), while clearing the input hold by the branch alone would need about 47 to 53 ps at SS.
     - The equivalence proofs in CI and in sign-off. Sign-off's clocks check (port skew). The hold breakdown.
   * - P3
     - high
     - Spare flip-flops as first planned fail the checks. A tied clock pin leaves a register without a clock. ``dont_touch`` on a flip-flop that sits on the tree stops the tree builder. The floorplan check fails any scan flip-flop that is on no chain. Listing the spares' failures as a fault of the sign-off command contradicts a release that needs ``SIGNOFF PASS``.
     - Each spare flip-flop hangs on a leaf of its region's gated clock with D, SI and SE tied. ``dont_touch`` is set only on spare gates and tie cells. The floorplan check exempts ``spare_*`` by name and still fails any other scan flip-flop off a chain. The spares are designed to pass every check, and the release needs ``SIGNOFF PASS`` with them (floorplan page, section Spare cells).
     - The early sign-off runs and the floorplan check of ``runs/spare_cells.rst``. ``make floorplan-check-bad``, which shows each spare item failing on broken copies. The early run was seen to pass a copy with one spare clock tied, so only the floorplan check (``spare_isolation``) catches that. The release's sign-off run (constrained, structure, equivalence, clocks).
   * - P4
     - medium
     - The lock now holds release 1.3's bench, which no release commit has in ``tb/``, so signing off release 1.2 or 1.3 again at its own commit fails the lock check. The plan also asked every surviving mutant for a better test, which the locked bench cannot take.
     - Release 1.3's release run was made before the lock moved. ``make`` at an earlier release's commit rebuilds its database and GDS, and signing it off again needs the locked bench and limits of its time. The mutant bars are held on the locked bench, and a survivor that needs a new test is listed with the test that would show it.
     - ``runs/release_1_3.rst`` (lock check passed at ``d98b67c``). The README's note on earlier releases. The verification page, section Mutants, with each survivor and the test or proof that shows it.
   * - P5
     - medium
     - The hold cells were counted by instance name (``hold*``), so a delay cell placed under another name by the input stage or a flow script would empty the input class while the paths carry the same delay. Run 27's count also differed from its repair messages by 31 cells, which were not traced.
     - Every delay cell, and every buffer that the breakdown traces to a hold endpoint, is counted with its area, whatever its name or source. Run 27 is recounted that way first, and the 31 cells are traced.
     - ``runs/hold_buffers.rst``, sections Run 27 counted by cause and the 31 cells that the repair messages miss. ``make hold-breakdown`` on run 27 and on the release 2.0 layout, and ``make hold-trial``.

Also noted without a change: ungating about 530 port flip-flops would add
roughly 0.2 to 0.3 mW at idle against about 1.5 mW of room under the 15%
limit. The 900 MHz input paths keep their setup with an early port branch.
About 650 spare cells add about 0.15 point of utilization. The alert hold
brings the bench to twelve runs.
