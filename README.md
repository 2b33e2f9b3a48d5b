# Bataano-FPC collector

The collector is the filter parameter collector of one decoder core of a
multi-engine VVC decoder. Four entropy engines send CTU records and 4x4-block
edge summaries out of raster order. The collector stores them in 18 SRAMs,
releases each CTU in picture raster order once its left and upper neighbours'
summaries are in, derives the H.266 deblocking boundary strengths across the
CTU's left and top edges, and sends the record, the strengths and the tile,
subpicture and slice edge flags to the filter pipeline. It is built flat in
ASAP7, with the power team's droop and temperature monitor in place, in two
speed grades of one layout: 800 MHz and 900 MHz. From release 2.0 on, the
hold of the monitor alert is part of the RTL.

<img src="doc/layout.png" alt="Routed layout" width="260">

The picture shows the routed layout of release 2.0 (`make layout-picture`,
run 39): engine ports on the west edge, the filter port on the east edge,
APB, clocks and scan on the south edge, three rows of three SRAM pairs, and
the monitor in the west channel of the middle row.

## Release 2.0

Release 2.0 is the re-spin of the block at the same outline, pins, macro
placement and locked limits. It takes release 1.3's alert hold into the RTL
(`mon_alert` stays high until the monitor's alert has been low for 16 `clk`
cycles; the interface page, Monitor port), recovers hold cells at their
cause, and places spare cells for metal-only ECOs. Both grades are signed
off on the layout of run 39 (`runs/runs.rst`, `runs/respin_hold.rst`).

* **Alert hold in the RTL.** `rtl/monitor_ctrl.sv` holds the counter exactly
  as release 1.3's patch gave it, and `tb/` is release 1.3's bench, which
  the lock holds. The alert hold ECO's patches, stage and configurations
  stay at commit `d98b67c` (`runs/eco_alert_hold.rst`).
* **Hold cells at their cause.** Each engine's port and beat registers and
  each reorder queue's macros hang on clones of their unit gate with the
  unit's own enable, which the tree stage moves onto early branches of the
  tree (`flow/clock_early.tcl`, the clocking page). Each data input's port
  buffer is an HB4 delay cell, and `pclk` is delayed 30 ps past `clk`'s mean
  for the crossings in scan shift. The ECO stage takes out hold cells that
  keep their own delay as slack.
* **Spare cells.** 44 clusters of 15 cells (660 cells, 1.0% of the placed
  cells), every register within 40 um of a cluster, by the rule of the
  floorplan page (Spare cells), which also says how a metal-only ECO reaches
  them. The floorplan check holds the rule.

The record runs of both grades (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12` on the build folder of commit `d055d9d`, whose layout
inputs are those of this release) ended with `SIGNOFF PASS` for
`collector` and `collector_900` (28 passed each; the frozen, antenna,
rebuilt, levels, faults and record checks had nothing to judge). The
floorplan check passed, and both grades' own checks passed, those of the
800 MHz grade on a second run after the scan trace learned to exempt the
spare cells by name (commit `ae11c81`; the first run failed on the 88 spare
flops off the chains). Release 2.0 is commit `97f05fd`. On a fresh clone of that
commit, beside the locked limits, with an empty build folder and an empty
`HOME`, `make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10` rebuilt the
layout to the same DEF and ended with `SIGNOFF PASS` at the release bars
for `collector` and `collector_900` (29 passed each, the record check
among them), and each grade's own checks and the floorplan check
with the spare-cell rule passed, in 71 minutes (`runs/release_2_0.rst`).

## Earlier releases

Release 1.3 is commit `d98b67c` (the alert hold ECO on run 27, signed off
on run 33), release 1.2 is commit `958845b` (both grades on run 27),
release 1.1 is commit `9e4307c` and release 1.0 is commit `76c1dfc`; their
records are `runs/release_1_3.rst`, `runs/release_1_2.rst`,
`runs/release_1_1.rst` and `runs/release_1.rst`.

To rebuild release 1.2 or 1.3, check out its commit into a clean clone with
an empty `build/` and run `make eco`, which builds release 1.2's database,
DEF and GDS (`build/flow/7_eco.*`); at `d98b67c`, `make eco-layout` then
applies the alert hold ECO (`build/alert_hold/flow/alert_hold.*`). The
rebuilt databases are those of the releases, byte for byte, as the flow is
deterministic at its pinned thread count. Signing either of them off again
needs the locked bench and limits of its time: the locked bench is now
release 1.3's, which neither release commit has in `tb/`, so the lock check
fails at those commits against today's lock.

## Speed grades

Both grades are one RTL and one layout, signed off twice, as two speed bins
of one die would be. Synthesis and the layout flow work at the 900 MHz
period, so every path of the core clock has 139 ps more slack at 800 MHz.
The port budgets keep their values in ps in both grades, and the bounds of
the crossings and of `rst_n` are one core period (`doc/constraints.rst`).

| Grade | `clk` | Sign-off configuration | Design description | Functional constraints |
|---|---|---|---|---|
| 800 MHz | 1.25 ns | `signoff/collector.toml` | `design.json` | `constraints/func.sdc` |
| 900 MHz | 1.111 ns | `signoff/collector_900.toml` | `design_900.json` | `constraints/func_900.sdc` |

`GRADE=900` runs the project's checks, the hand-off views, their check and
the reports for the 900 MHz grade (`GRADE=800` is the default). `ECO=NAME`
judges a functional ECO under `eco/NAME` on the released database (the
machinery of release 1.3, `eco/eco.mk`); main has none.

## Status

Both grades are **signed off** on the layout of run 39, by the record runs
named under *Release 2.0*, which wrote their figures to `runs/signoff.csv`.
The figures below come from those runs and the project's checks on the same
build.

What is signed off, for each grade: the RTL, the bench at the grade's
clock, its mutants and coverage, the synthesized netlist, the layout to GDS,
timing in both modes at SS, TT and FF, clocks, electrical limits, DRC on the
sampled windows, LVS, IR drop, power and the specification's goals, all as
sign-off judges them, and the project's own checks (SLVT share, drop at the
monitor, idle power, scan shift, reset from an unknown state, floorplan with
the spare-cell rule). What stays open or limited, each with its figure and
cause, is listed under *Open items* below. `signoff/pending` holds one row,
the hold-cell target.

## Targets, 800 MHz grade

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 800 MHz (1.25 ns) | worst setup slack +179.8 ps (func, SS); +320.0 ps at TT, +379.3 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.3 ps (FF), +12.2 ps (TT), +23.0 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.22 ns, hold +7.3 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 44.3 ps at SS (at most 62.5) |
| Starting utilization | 54% | 54.13% (aspect 1.600), `make floorplan-check` |
| Die area | goal at most 70,279 um2 | 70,278.5 um2 |
| SLVT share | at most 25% of cells | 3.93%, `make slvt-share` |
| Static IR drop, each rail | at most 3% | 0.55% (VDD), 0.57% (VSS) (estimate: typical-only SRAM view) |
| Drop at the monitor's supply pins | at most 1.5% | 0.55% (VDD), 0.57% (VSS), `make monitor-drop` |
| Idle standard-cell power | at most 15% of full load | 5.85% at SS (0.968 mW idle, 16.56 mW busy), `make idle-power` |
| Power on the workload at SS | recorded | 75.05 mW |
| CTU interval, 1920x1080 workload | at most 64 cycles | 56.6 cycles, bench `test=workload` |
| Release latency | at most 8 cycles | 7 cycles, bench `test=latency` |
| CTU interval, 4096 wide, four 8-CTU tile columns | recorded | 92.7 cycles (limit of the queue size, see below), bench `test=wide` |
| Cells | planned 48,000, ceiling 96,000 | 52,678 after synthesis, 64,826 placed |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 285 ps against 320 ps at SS) |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock (143 of 714 windows), LVS clean |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%) |
| Scan shift through every chain | 8 chains shift a pattern | pass, 2,642 to 2,643 flops a chain, `make scan-shift` |
| No control output unknown after reset | none | pass, `make xreset` |
| Hold cells (release 2.0) | at most 1,500 | 1,516 (open, see *Hold cells*) |

## Targets, 900 MHz grade

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 900 MHz (1.111 ns) | worst setup slack +40.8 ps (func, SS); +181.0 ps at TT, +240.3 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.3 ps (FF), +12.2 ps (TT), +23.0 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.22 ns, hold +7.3 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 44.3 ps at SS (at most 55.6) |
| Placed and tree-stage setup at SS, before routing | within 5% of the period (-55.6 ps) | placement +109.8 ps after its repair; tree stage -84.7 ps before its repair (open, see below) |
| SLVT share | at most 25% of cells | 3.93% |
| Static IR drop, each rail | at most 3% | 0.56% (VDD), 0.58% (VSS) (estimate) |
| Drop at the monitor's supply pins | at most 1.5% | 0.56% (VDD), 0.58% (VSS), `make monitor-drop GRADE=900` |
| Idle standard-cell power | at most 15% of full load | 5.47% at SS (1.018 mW idle, 18.62 mW busy), `make idle-power GRADE=900` |
| Power on the workload at SS | recorded | 79.93 mW |
| CTU interval, release latency, 4096 wide | at most 64 cycles, 8 cycles, recorded | 56.6, 7 and 92.7 cycles at 1.111 ns |
| Cells, slew, DRC, LVS, coverage, mutants, scan shift, reset | as for 800 MHz | as for 800 MHz; `make xreset GRADE=900` 0 outputs unknown in 288 samples |

## Hold cells

Hold cells are counted by cause (`make hold-breakdown`): every delay cell,
and every buffer that a hold endpoint needs, whatever its name or the step
that placed it, the input stage's port buffers included. Run 27 is the
layout of releases 1.2 and 1.3, run 39 that of release 2.0; both counts are
on the extracted final layout.

| Class | Run 27 | Area (um2) | Run 39 | Area (um2) | Cause of what remains |
|---|---|---|---|---|---|
| Input ports | 1,899 | 152.0 | 1,249 | 114.0 | 608 are the data inputs' delay cells at their pins; the port skew lets an early branch lead the mean by at most 55.6 ps at SS, which gains some 20 ps at FF, where an input needs about 45 |
| SRAM inputs | 999 | 66.8 | 135 | 11.5 | the queue macros lead by 60 ps at SS; more breaks their read data's hold |
| Register to register | 444 | 26.9 | 8 | 0.6 | |
| Scan links | 173 | 10.8 | 64 | 5.3 | chain neighbours on different leaves |
| Crossings, scan shift | 88 | 5.6 | 59 | 5.3 | `pclk` 30 ps past `clk`'s mean |
| Monitor | 2 | 0.1 | 1 | 0.1 | |
| Total | 3,605 | 262.1 | 1,516 | 136.8 | target at most 1,500: missed by 16 |

By hold repair's instance names, the counts of earlier pages, run 27 had
2,979 and run 39 has 1,561. The 31 cells by which run 27's repair messages
(2,948) fell short of its DEFs were the design repair's, which uses hold
repair's names and logs no count (`runs/hold_buffers.rst`).

## Before and after

Release 1.3 is run 33 (run 27 with the ECO's 23 cells), from its record
runs; its clock figures are sign-off's clocks check on run 27, run again on
this machine. Release 2.0 is run 39, from its record runs.

| Figure | 1.3, 800 MHz | 2.0, 800 MHz | 1.3, 900 MHz | 2.0, 900 MHz |
|---|---|---|---|---|
| Standard-cell area (sign-off, um2) | 12,892.9 | 12,964.1 | 12,892.9 | 12,964.1 |
| Cells and utilization (flow's own report, um2) | 38,601, 56% | 38,676, 56% | same | same |
| Busy standard-cell power (mW) | 15.96 | 16.56 | 17.92 | 18.62 |
| Idle standard-cell power (mW, share) | 0.858, 5.38% | 0.968, 5.85% | 0.888, 4.96% | 1.018, 5.47% |
| Power on the workload at SS (mW) | 74.44 | 75.05 | 79.24 | 79.93 |
| Mean `clk` arrival at SS (ps) | 430.7 | 501.7 | 430.7 | 501.7 |
| Clock latency, skew (sign-off, ps) | 458.9, 48.6 | 547.2, 75.5 | 458.9, 48.6 | 547.2, 75.5 |
| Clock power (sign-off, mW) | 6.51 | 7.26 | not run | 8.15 |
| Hold cells by cause | 3,605 | 1,516 | 3,605 | 1,516 |

The early branches, their buffers, the clone gates and the spare flops made
the tree later and wider: the root was not shortened (see *Open items*).

## Open items

* **Hold-cell target.** 1,516 hold cells against at most 1,500 (run 39, in
  `signoff/pending`). Three attempts are recorded in `runs/respin_hold.rst`:
  early branches for the port and beat registers and the queue macros,
  delay cells at the data inputs with the longest delay cells for repair,
  and the removal of unneeded cells in the ECO stage (with `pclk` delayed
  for the crossings). What limits it is the input class: the port skew
  bounds the early branch, and most inputs need a second cell behind their
  delay cell. A trunk of repeaters from the pin made the tree 48 ps later
  and was dropped, so the root stays a single BUFx12 at the pin.
* **Tree-stage setup at 900 MHz.** Before the tree stage's repair, setup at
  SS is -84.7 ps on run 39, against the bar of 5% of the period (-55.6 ps),
  on the enables of some clock gates and a few SRAM write-data bits. The
  placement's repair works on ideal clocks and does not see the early
  branches; the tree stage's repair closes it (setup +40.8 ps at
  sign-off). Placement itself was +109.8 ps after repair.
* **Clock latency.** The mean `clk` arrival at SS rose from 430.7 ps (run
  27, sign-off) to 501.7 ps with the early branches and their
  buffers; see *Before and after*.
* **4096-wide rate.** A 4096-wide picture in four 8-CTU tile columns leaves a
  CTU every 92.7 cycles, not 64, in both grades. Each engine's queue holds
  the specified 5 CTUs, and the engine must refill it on the same
  single-port macros while its 8 CTUs of a row are read. This is a limit of
  the specified queue size, recorded by sign-off as
  `bench_ctu_interval_4096_cycles`.
* **Mutant survivors.** Four mutants survive sign-off's mutant check within its bars in both grades: the reset value of the monitor threshold (10), engine 2's unit clock gate held open (107), bit 14 of the sequence number (18), and the reset term of queue 3's unit clock gate enable stuck at 0 (1). The bench's internal checks catch
  10 and 107, and `make bench-long` catches 18, but sign-off's bench build
  leaves the internal checks out and `bench-long` is too long for its list.
  Mutant 1 (the reset term of queue 3's gate enable) now has a proof that
  ends (`scripts/queue_gate_proof.sh`, on the RTL with the macros on
  `u_ram_gate`): no output changes, so no test can show it. A test that
  would show 10 or 107 at the ports needs the internal checks in sign-off's
  bench build. See `runs/alert_hold_rtl.rst`.
* **Alert hold, what the bench cannot see.** Sign-off's bench build checks
  the alert hold at the port only, so a design that ends the hold one edge
  early at a disable passes it; the internal-check build (`make bench`)
  checks E+2 exactly. Of 36 hand-made mutants of the hold counter, five
  survive both builds: decrements by 3, 5, 9 and 17, which are equivalent,
  and the reset term of the hold's clear, which no legal reset can show.
* **DRC sample.** The deck judges a sample of windows, 143 of the die's 714 a run. The default draw found no marker beyond stock on run 39 in both record runs; the draws of seeds 2 and 3 on run 39 found none either (3 times 143 windows). The other windows have not been judged.
* **Views.** The hand-off views of both grades were rebuilt from run 39
  (`runs/views_release_2_0.rst`). `make views-check` passes 6 of its 7
  checks in each grade; the views' parasitics equal sign-off's in nets,
  capacitance and resistance at every corner. The views-timing check fails
  on one figure: the model asks for `flt_ready` falling to be held 4.73 ps
  longer at SS than flat timing does (tolerance 3 ps), so the model is
  pessimistic; the two timers differ at one AO32 gate's conditional arcs, a
  cause not yet confirmed. The integration notes still give run 33's
  figures; run 39's (insertion delay 501.7 ps mean at SS for `clk`, 71 ps
  later than run 33, power, drop, port timing) are in the views record. The
  900 MHz power and drop figures of the integration notes were not rerun,
  and `make views-check-bad` was not rerun.
* **Spare cells.** 44 clusters of 15 cells (660 cells, 1.0% of the placed
  cells), every register within 40 um of a cluster, by the rule of the
  floorplan page (Spare cells), which also says how a metal-only ECO reaches
  them. The floorplan check holds the rule.

The record runs of both grades (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12` on the build folder of commit `d055d9d`, whose layout
inputs are those of this release) ended with `SIGNOFF PASS` for
`collector` and `collector_900` (28 passed each; the frozen, antenna,
rebuilt, levels, faults and record checks had nothing to judge). The
floorplan check passed, and both grades' own checks passed, those of the
800 MHz grade on a second run after the scan trace learned to exempt the
spare cells by name (commit `ae11c81`; the first run failed on the 88 spare
flops off the chains). Release 2.0 is commit `97f05fd`. On a fresh clone of that
commit, beside the locked limits, with an empty build folder and an empty
`HOME`, `make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10` rebuilt the
layout to the same DEF and ended with `SIGNOFF PASS` at the release bars
for `collector` and `collector_900` (29 passed each, the record check
among them), and each grade's own checks and the floorplan check
with the spare-cell rule passed, in 71 minutes (`runs/release_2_0.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks of both grades
(mutants and coverage at 800 MHz), beside synthesis and the layout flow
through global placement; then the equivalence proof of the placed netlist
against the RTL, the sign-off command's early check of the placement against
each grade's configuration, and the floorplan check of the placement with
the spare-cell rule.

Other targets (add `GRADE=900` for the 900 MHz grade where the target
judges one grade):

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make bench-4state` | every testbench run in the four-state simulator |
| `make bench-long` | the two long runs, `sequence` and `wrap` (through the wrap of the sequence numbers), outside the sign-off list |
| `make model` | the Murphi models of the release and ownership protocol (needs the Debian package `rumur`; about 3 minutes) |
| `make model-wrap` | the same models with the sequence numbers compared modulo a small range, so that they wrap |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make floorplan`, `place`, `cts`, `route`, `final`, `eco` | the layout stages, each from the database of the one before |
| `make block-views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make views-check` | the checks of the hand-off views against the layout, flat timing, the RTL and the specification |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make hold-breakdown` | the hold cells of the final layout by cause, class, stage and name, and the endpoints under the margin after the tree |
| `make hold-trial TRIAL_DIR=...` | the same for a clock tree trial's stage databases, on estimated wires |
| `make worst-paths`, `make power-split` | the worst paths of the final layout on a sign-off run's parasitics, and that run's power split into standard cells and macros |
| `make checks-bad`, `make reports-bad`, `make views-check-bad`, `make floorplan-check-bad` | each own check and report shown failing on a bad input |
| `make floorplan-picture` | `build/flow/floorplan.png`, the placed design with the macros' halos and names, as in `doc/floorplan.png` |
| `make integration-figures` | clock insertion delay, block power and static drop of the final layout and its sign-off run, for `doc/integration.rst` |
| `make port-timing` | the worst setup and hold slack of each port group of the views' flat netlist at SS, TT and FF, under the views check's port budgets, for `doc/integration.rst` |
| `make tree-paths` | the setup paths after the tree, before repair, to judge a layout against the bar for placed timing |
| `make signoff` | the layout to GDS, the whole sign-off run of each grade in turn, each grade's `make checks`, then the floorplan check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars |

The project needs the machine's sign-off command `signoff`, which judges the
design and is the only sign-off: only `SIGNOFF PASS` is signed off. It also
needs the implementation tools listed in `tools/README.rst` (synthesis,
placement and routing, four-state simulation and equivalence), Verilator,
OpenROAD, KLayout, ImageMagick for the picture, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Every build product goes to `build/`,
which should be a link to a folder outside the checkout.

## Documents

| Page | Contents |
|---|---|
| `doc/specification.rst` | units, stores, latency and rate tables, clocking, resets, scan, sizes, RTL freeze |
| `doc/interface.rst` | ports, beat formats, admission, release and ownership rules, filter-port format, strength rules, APB registers |
| `doc/units.rst` | ports between the RTL units |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/protocol_models.rst` | the Murphi models, what they check and what they found |
| `doc/verification.rst` | the testbench runs, mutant and coverage results |
| `doc/constraints.rst` | budgets, drivers, loads and timing exceptions |
| `doc/floorplan.rst`, `doc/clocking.rst` | outline, macros, pins, grid, scan chains and the clock tree |
| `doc/checks.rst` | the project's own checks |
| `doc/integration.rst` | notes for the decoder core integrator |
| `runs/` | the run table and the records of the runs that decided something; `runs/respin_hold.rst` and `runs/spare_cells.rst` for release 2.0 |
