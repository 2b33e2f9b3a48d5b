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

The picture shows the routed layout of releases 2.3 and 2.4 (`make
layout-picture`, run 48): engine ports on the west edge, the filter port on the east edge,
APB, clocks and scan on the south edge, three rows of three SRAM pairs, and
the monitor in the west channel of the middle row.

## Release 2.4

Release 2.4 adds a step to the bench's `latency` run; the RTL, constraints,
layout (run 48), outline, pins and locked limits are those of release 2.3
(`runs/release_2_4.rst`).

* **Upper neighbour last.** A picture one CTU wide and nine rows tall, with
  row *r* on engine *r* mod 4, in which each CTU's last needed beat is the
  last beat of the bottom row of the CTU above it, sent 24 cycles after the
  CTU's own record (commit `3971b16`). No run had such a CTU before, and a
  tracker whose reset set the scoreboard's bottom-row arrivals to 1 passed
  every run. With that fault the `latency` run now fails in both
  simulators, as six CTUs leave before their upper neighbour's bottom row;
  the unchanged RTL passes every run, still with a release latency of 7
  cycles (*Verification*, section Weaknesses).

The record runs of both grades (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=10` on a fresh clone of commit `3971b16` with an empty build
folder) rebuilt the layout to the DEF of run 48 and ended with `SIGNOFF
PASS` for `collector` and `collector_900` (28 passed each; the frozen,
antenna, rebuilt, levels, faults and record checks had nothing to judge),
and both grades' own checks and the floorplan check passed, in 99 minutes.
Their figures equal release 2.3's, so `runs/signoff.csv` is unchanged.
Release 2.4 is commit `56683e9`. On a fresh clone of that commit, beside
the locked limits, with an empty build folder and an empty `HOME`, `make
signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10` rebuilt the layout to the
same DEF and ended with `SIGNOFF PASS` at the release bars for `collector`
and `collector_900` (29 passed each, the record check among them), and each
grade's own checks and the floorplan check passed, in 81 minutes. CI
(`.ci/run`) passed on a clean checkout of the same commit with an empty
`HOME` in 16 minutes. The figures in this README come from those runs and
from release 2.3's runs on the same layout; the DRC draws of other seeds
and the views check were not rerun. The commits after `56683e9` change
records and documents only.

## Earlier releases

### Release 2.3

Release 2.3 meets the two layout targets that release 2.2 left open, the
tree stage's setup before its repair at 900 MHz and the count of hold
cells. The RTL, bench, outline, pins, macro placement and locked limits are
those of release 2.2. It is signed off in both grades on the layout of run
48 (`runs/release_2_3.rst`).

* **Early clock gates at placement.** Placement moves each clone gate of the
  early branches to the middle of its loads, as the tree builder later
  does, and times its clock pin with the lead that the tree gives it
  (`flow/early_gates_place.tcl`). The tree stage's setup before its repair
  is -12.0 ps at 900 MHz (-77.2 ps in release 2.2, bar -55.6 ps).
* **Scan links.** A scan link longer than 40 um that shares a functional net
  gets a buffer at its driver once the chains follow the tree
  (`flow/scan_reorder.tcl`), so that the net does not carry the link's wire.
* **Queue macros.** Each queue's macros are aimed 25 ps ahead, at FF, of the
  registers that drive their write data (`flow/clock_early.tcl`), rather
  than at a fixed offset at SS. Hold cells fell from 1,982 to 1,463, within
  the target of 1,500.

The record runs of both grades (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=10` on the build folder of commit `fea7c7e`, whose design,
bench and layout inputs are those of this release) ended with `SIGNOFF PASS`
for `collector` and `collector_900` (28 passed each; the frozen, antenna,
rebuilt, levels, faults and record checks had nothing to judge), and both
grades' own checks and the floorplan check passed, in 90 minutes. Release
2.3 is commit `bc2eae4`. On a fresh clone of that commit, beside the locked
limits, with an empty build folder and an empty `HOME`, `make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=10` rebuilt the layout to the same DEF
and ended with `SIGNOFF PASS` at the release bars for `collector` and
`collector_900` (29 passed each, the record check among them), and each
grade's own checks and the floorplan check passed, in 88 minutes. CI
(`.ci/run`) passed on a clean checkout of the same commit with an empty
`HOME` in 15 minutes. The commits from `bc2eae4` to `29ae991` changed
records and documents only.

### Before release 2.3

Release 2.2 is commit `03caff7` (run 44), release 2.1 is commit `878289d`
(run 42), release 2.0 is commit `97f05fd` (run 39), release 1.3 is commit
`d98b67c` (the alert hold ECO on run 27, signed off on run 33), release 1.2
is commit `958845b` (both grades on run 27), release 1.1 is commit
`9e4307c` and release 1.0 is commit `76c1dfc`; their records are
`runs/release_2_2.rst`, `runs/release_2_1.rst`, `runs/release_2_0.rst`,
`runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst` and
`runs/release_1.rst`.

To rebuild an earlier release, check out its commit into a clean clone with
an empty `build/` and run `make eco`, which builds its database, DEF and GDS
(`build/flow/7_eco.*`); at `d98b67c`, `make eco-layout` then applies the
alert hold ECO (`build/alert_hold/flow/alert_hold.*`), whose patches, stage
and configurations stay at that commit. The rebuilt databases are those of
the releases, byte for byte, as the flow is deterministic at its pinned
thread count (run 39 was rebuilt so for release 2.1). Signing an earlier
release off again needs the bench and limits of its time.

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

Both grades are **signed off** on the layout of run 48, by the record runs
named under *Release 2.4*, which wrote their figures to `runs/signoff.csv`.
The figures below come from those runs and the project's checks on the same
build.

What is signed off, for each grade: the RTL, the bench at the grade's
clock, its mutants and coverage, the synthesized netlist, the layout to GDS,
timing in both modes at SS, TT and FF, clocks, electrical limits, DRC on the
sampled windows, LVS, IR drop, power and the specification's goals, all as
sign-off judges them, and the project's own checks (SLVT share, drop at the
monitor, idle power, scan shift, reset from an unknown state, floorplan with
the spare-cell rule). What stays open or limited, each with its figure and
cause, is listed under *Open items* below. `signoff/pending` holds no row.

## Targets, 800 MHz grade

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 800 MHz (1.25 ns) | worst setup slack +205.8 ps (func, SS); +335.7 ps at TT, +395.8 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.8 ps (FF), +14.1 ps (TT), +23.3 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.21 ns, hold +7.8 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 50.8 ps at SS (at most 62.5) |
| Starting utilization | 54% | 54.23% (aspect 1.6001), `make floorplan-check` |
| Die area | goal at most 70,279 um2 | 70,278.5 um2 |
| SLVT share | at most 25% of cells | 6.07%, `make slvt-share` |
| Static IR drop, each rail | at most 3% | 0.68% (VDD), 0.63% (VSS) (estimate: typical-only SRAM view) |
| Drop at the monitor's supply pins | at most 1.5% | 0.547% (VDD), 0.571% (VSS), `make monitor-drop` |
| Idle standard-cell power | at most 15% of full load | 6.64% at SS (1.108 mW idle, 16.68 mW busy), `make idle-power` |
| Power on the workload at SS | recorded | 74.25 mW |
| CTU interval, 1920x1080 workload | at most 64 cycles | largest 59 cycles where the later CTU waited, mean 56.9, bench `test=workload` |
| CTU interval behind a CTU taken by an idle readout | at most 64 cycles | 59 cycles for every `LANES` from 2 to 8, bench `test=idle_gap` |
| Release latency | at most 8 cycles | 7 cycles over 27 CTUs whose last needed beat was their own record (13), the left neighbour's right column (6) or the upper neighbour's bottom row (8), bench `test=latency` |
| CTU interval, 4096 wide, four 8-CTU tile columns | at most 64 cycles | **missed**: mean 91.4 cycles for every `LANES` from 2 to 8, bench `test=wide`, which fails above 92.7 cycles (see *Open items*) |
| Cells | planned 48,000, ceiling 96,000 | 53,165 after synthesis, 65,034 placed |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 284.2 ps against 320 ps at SS) |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock (143 of 714 windows), LVS clean |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93%), 19 of 20 (95%) |
| Scan shift through every chain | 8 chains shift a pattern | pass, `make scan-shift` |
| No control output unknown after reset | none | pass, `make xreset` |
| Hold cells | at most 1,500 | 1,463, `make hold-breakdown` (see *Hold cells*) |

## Targets, 900 MHz grade

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 900 MHz (1.111 ns) | worst setup slack +66.8 ps (func, SS); +196.7 ps at TT, +256.8 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.8 ps (FF), +14.1 ps (TT), +23.3 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.21 ns, hold +7.8 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 50.8 ps at SS (at most 55.6) |
| Placed and tree-stage setup at SS, before routing | within 5% of the period (-55.6 ps) | placement +53.4 ps after its repair; tree stage -12.0 ps before its repair, +17.9 ps after it (the flow's figures; `make tree-paths` -15.6 ps) |
| SLVT share | at most 25% of cells | 6.07% |
| Static IR drop, each rail | at most 3% | 0.75% (VDD), 0.70% (VSS) (estimate) |
| Drop at the monitor's supply pins | at most 1.5% | 0.556% (VDD), 0.578% (VSS), `make monitor-drop GRADE=900` |
| Idle standard-cell power | at most 15% of full load | 6.21% at SS (1.158 mW idle, 18.66 mW busy), `make idle-power GRADE=900` |
| Power on the workload at SS | recorded | 79.02 mW |
| CTU intervals, release latency | at most 64 cycles, 8 cycles | 59 (largest, mean 56.9), 59 (`idle_gap`), 7 cycles at 1.111 ns |
| CTU interval, 4096 wide, four 8-CTU tile columns | at most 64 cycles | **missed**: mean 91.4 cycles at 1.111 ns, bench `test=wide`, which fails above 92.7 cycles (see *Open items*) |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Cells, slew, DRC, LVS, mutants, scan shift, reset, hold cells | as for 800 MHz | as for 800 MHz |

## Hold cells

Hold cells are counted by cause (`make hold-breakdown`): every delay cell,
and every buffer that a hold endpoint needs, whatever its name or the step
that placed it, the input stage's port buffers included. Run 44 is the
layout of release 2.2, run 48 that of release 2.3; both counts are on the
extracted final layout.

| Class | Run 44 | Area (um2) | Run 48 | Area (um2) | What holds it |
|---|---|---|---|---|---|
| Input ports | 1,289 | 118.7 | 986 | 91.9 | the port skew lets an early branch lead the mean by at most 55.6 ps at SS, which gains some 20 ps at FF, where an input needs about 45 |
| SRAM inputs | 287 | 24.7 | 216 | 17.7 | queue 2's macros came 15 ps ahead of their write data at FF, not 25 |
| Register to register | 275 | 24.0 | 114 | 9.7 | launch and capture branches within the hold margin of each other |
| Scan links | 57 | 4.6 | 84 | 6.6 | chain neighbours on different leaves, 18 of them the link buffers |
| Crossings, scan shift | 74 | 6.2 | 60 | 4.9 | `pclk` 30 ps past `clk`'s mean |
| Monitor | 0 | 0 | 3 | 0.3 | not traced |
| Total | 1,982 | 178.1 | 1,463 | 131.1 | target at most 1,500: met |

By hold repair's instance names run 44 had 1,550 and run 48 has 1,707.

## Before and after

Release 2.2 is run 44 and release 2.3 is run 48, each from its record runs.

| Figure | 2.2, 800 MHz | 2.3, 800 MHz | 2.2, 900 MHz | 2.3, 900 MHz |
|---|---|---|---|---|
| Setup at SS (ps) | +180.1 | +205.8 | +41.1 | +66.8 |
| Hold at FF (ps) | +8.3 | +7.8 | +8.3 | +7.8 |
| Tree stage before its repair (ps, at 1,111 ps) | -77.2 | -12.0 | same | same |
| Standard-cell area (sign-off, um2) | 12,897.4 | 12,940.1 | same | same |
| Placed cells | 64,638 | 65,034 | same | same |
| SLVT share | 3.23% | 6.07% | same | same |
| Busy standard-cell power (mW) | 16.58 | 16.68 | 18.66 | 18.66 |
| Idle standard-cell power (mW, share) | 0.888, 5.36% | 1.108, 6.64% | 0.928, 4.97% | 1.158, 6.21% |
| Power on the workload at SS (mW) | 74.10 | 74.25 | 78.87 | 79.02 |
| Static drop, VDD (%) | 0.55 | 0.68 | 0.56 | 0.75 |
| Mean `clk` arrival at SS (ps) | 483.3 | 453.1 | same | same |
| Clock latency, skew (sign-off, ps) | 534.8, 72.5 | 491.1, 108.8 | same | same |
| Clock power (sign-off, mW) | 7.05 | 6.85 | 7.91 | 7.69 |
| Hold cells by cause | 1,982 | 1,463 | same | same |

In the idle window the leakage rose from 0.518 to 0.738 mW, beside the rise
of the SLVT share; the cause of either was not traced.

## Open items

* **4096-wide CTU interval.** A 4096-wide picture in four 8-CTU tile columns
  leaves one CTU every 91.4 cycles on the mean (bench `test=wide`, every
  `LANES` from 2 to 8), against at most 64. Each engine refills its queue of
  5 CTUs on the same single-port macros that its CTUs are read from, so the
  queue size of the requirements limits the rate, as the specification's
  *Rates* section explains. The bench fails above 92.7 cycles.
* **Views check, `apb_psel`.** On run 48 the timing check of `make
  views-check` fails in both grades (6 of 7 checks pass): the Liberty
  model's setup requirement of `apb_psel` lies 11.07 ps above flat timing at
  SS (falling edge) and 7.14 ps at TT, where the check allows 3 ps. The
  model asks for more than the block needs, and the APB inputs have some
  5,130 ps of setup slack. The path is the one that differed on run 42 in
  hold; its cause is not traced (`runs/views_release_2_3.rst`).
* **Mutant survivors.** Three mutants survive sign-off's mutant check within
  its bars in both grades: the reset value of the monitor threshold (10),
  bit 14 of the sequence number (18) and engine 2's unit clock gate held
  open (106); mutant 1, the reset term of queue 3's unit clock gate enable,
  is set aside, and a proof shows that it changes no output
  (`scripts/queue_gate_proof.sh`). The bench's internal checks catch 10 and
  the held-open gate, and `make bench-long` catches 18, but sign-off's bench
  build leaves the internal checks out and `bench-long` is too long for its
  list (`runs/alert_hold_rtl.rst`).
* **Alert hold, what the bench cannot see.** Sign-off's bench build checks
  the alert hold at the port only, so a design that ends the hold one edge
  early at a disable passes it; the internal-check build (`make bench`)
  checks E+2 exactly.
* **Not rerun on releases 2.3 and 2.4.** The DRC draws of seeds 2 and 3 (the default
  draw of 143 of 714 windows passed in the record and release runs) and
  `make views-check-bad`. The RTL is release 2.2's, so `make model`, `make
  checks-bad` and `make reports-bad` were last run, and passed, on release
  2.2. `make bench`, `make bench-4state` and `make bench-long` passed on
  commit `3971b16`, which changed the bench.
* **Upper-neighbour picture of the latency run.** It runs once, after the
  run's first reset, with one seed, and reads two of the eight scoreboard
  rows as the row above only after a release has cleared them; no run puts
  a CTU that waits on its upper neighbour right after a core reset in
  mid-picture (*Verification*, section Weaknesses).
* **Spare cells.** No change has yet been made through a spare, so the
  metal-only path of the floorplan page is described, not exercised.
  Sign-off's early run passes a spare flop with a tied clock, so only the
  floorplan check's isolation item catches one.
* **Estimates.** The SRAM view is typical-only and the monitor views come
  from the power team's figures, so the power, drop and SRAM timing figures
  are estimates.

The hand-off views of run 48 pass six of the seven checks of `make
views-check` in each grade, and the integration notes and the clocking page
give run 48's figures (`runs/views_release_2_3.rst`).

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
| `runs/` | the run table and the records of the runs that decided something; `runs/release_2_4.rst` for release 2.4, `runs/release_2_3.rst` and `runs/views_release_2_3.rst` for release 2.3 |
