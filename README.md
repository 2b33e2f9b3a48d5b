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

The picture shows the routed layout of release 2.1 (`make layout-picture`,
run 42): engine ports on the west edge, the filter port on the east edge,
APB, clocks and scan on the south edge, three rows of three SRAM pairs, and
the monitor in the west channel of the middle row.

## Release 2.1

Release 2.1 mends two RTL defects of release 2.0 at the same outline, pins,
macro placement, flow and locked limits, and is signed off in both grades on
the layout of run 42 (`runs/release_2_1.rst`).

* **Early HEAD of picture N+2.** The tracker set an engine waiting when the
  HEAD's parity still matched the pointer's, so a HEAD picked while the
  pointer passed two pictures hung the block. It now tells any picture
  change since the pick by the picture base (`rtl/dependency_tracker.sv`).
  The bench's `early_head` run shows the case.
* **Interval behind a CTU taken by an idle readout.** The lanes waited for a
  whole edge of operands, so a released CTU that waited behind a CTU taken
  by an idle readout left up to 74 cycles after it. The readout now feeds
  each lane batch once its operands have landed (`rtl/ctu_readout.sv`), and
  that interval is 59 cycles for every `LANES` from 2 to 8 (bench
  `idle_gap`).
* **Every interval bounded.** The bench fails a run when the first beats of
  two consecutive CTUs leave more than 64 cycles apart where all needed
  beats of the later CTU were taken before the earlier CTU's first beat, and
  the workload reports its largest such interval as `ctu_interval_cycles`
  (the interface page, Filter port, Timing).
* **Reset bound.** The constraints give the true reason for the bound on
  `rst_n` and `presetn`: each drives only the first flop of its two-flop
  synchronizer, an asynchronous input into a synchronizer.

The record runs of both grades (`make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12` on the build folder of commit `08d88fa`, whose design,
bench and layout inputs are those of this release) ended with `SIGNOFF PASS`
for `collector` and `collector_900` (28 passed each; the frozen, antenna,
rebuilt, levels, faults and record checks had nothing to judge), and both
grades' own checks and the floorplan check passed. Release 2.1 is commit
`878289d`. On a fresh clone of that commit, beside the locked limits, with an
empty build folder and an empty `HOME`, `make signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=10` rebuilt the layout to the same DEF and ended with
`SIGNOFF PASS` at the release bars for `collector` and `collector_900` (29
passed each, the record check among them), and each grade's own checks and
the floorplan check passed, in 76 minutes. CI (`.ci/run`) passed on a clean
checkout of the same commit with an empty `HOME` in 15 minutes. The figures
in this README come from those runs; the commits after `878289d` change
records, documents and one bad-input maker of the views check only.

## Earlier releases

Release 2.0 is commit `97f05fd` (run 39), release 1.3 is commit `d98b67c`
(the alert hold ECO on run 27, signed off on run 33), release 1.2 is commit
`958845b` (both grades on run 27), release 1.1 is commit `9e4307c` and
release 1.0 is commit `76c1dfc`; their records are `runs/release_2_0.rst`,
`runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst` and
`runs/release_1.rst`.

To rebuild an earlier release, check out its commit into a clean clone with
an empty `build/` and run `make eco`, which builds its database, DEF and GDS
(`build/flow/7_eco.*`); at `d98b67c`, `make eco-layout` then applies the
alert hold ECO (`build/alert_hold/flow/alert_hold.*`), whose patches, stage
and configurations stay at that commit. The rebuilt databases are those of
the releases, byte for byte, as the flow is deterministic at its pinned
thread count (run 39 was rebuilt so for this release). Signing an earlier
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

Both grades are **signed off** on the layout of run 42, by the record runs
named under *Release 2.1*, which wrote their figures to `runs/signoff.csv`.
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
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 800 MHz (1.25 ns) | worst setup slack +186.4 ps (func, SS); +335.1 ps at TT, +396.0 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.1 ps (FF), +13.0 ps (TT), +24.4 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.31 ns, hold +7.1 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 44.5 ps at SS (at most 62.5) |
| Starting utilization | 54% | 54.13% (aspect 1.600), `make floorplan-check` |
| Die area | goal at most 70,279 um2 | 70,278.5 um2 |
| SLVT share | at most 25% of cells | 6.36%, `make slvt-share` |
| Static IR drop, each rail | at most 3% | 0.55% (VDD), 0.57% (VSS) (estimate: typical-only SRAM view) |
| Drop at the monitor's supply pins | at most 1.5% | 0.550% (VDD), 0.575% (VSS), `make monitor-drop` |
| Idle standard-cell power | at most 15% of full load | 6.36% at SS (1.048 mW idle, 16.48 mW busy), `make idle-power` |
| Power on the workload at SS | recorded | 74.25 mW |
| CTU interval, 1920x1080 workload | at most 64 cycles | largest 59 cycles where the later CTU waited, mean 57.4, bench `test=workload` |
| CTU interval behind a CTU taken by an idle readout | at most 64 cycles | 59 cycles for every `LANES` from 2 to 8, bench `test=idle_gap` |
| Release latency | at most 8 cycles | 7 cycles, bench `test=latency` |
| CTU interval, 4096 wide, four 8-CTU tile columns | recorded | mean 93.6 cycles for every `LANES` from 2 to 8 (see *Open items*), bench `test=wide` |
| Cells | planned 48,000, ceiling 96,000 | 52,995 after synthesis, 64,898 placed |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 276.5 ps against 320 ps at SS) |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock (143 of 714 windows), LVS clean |
| Coverage | 90% of lines and branches | 99.4%, 99.5% |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93%), 19 of 20 (95%) |
| Scan shift through every chain | 8 chains shift a pattern | pass, 2,651 to 2,652 flops a chain, `make scan-shift` |
| No control output unknown after reset | none | pass, `make xreset` |
| Hold cells | at most 1,500 | 1,860 (open, see *Hold cells*) |

## Targets, 900 MHz grade

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 900 MHz (1.111 ns) | worst setup slack +47.4 ps (func, SS); +196.1 ps at TT, +257.0 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.1 ps (FF), +13.0 ps (TT), +24.4 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.31 ns, hold +7.1 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 44.5 ps at SS (at most 55.6) |
| Placed and tree-stage setup at SS, before routing | within 5% of the period (-55.6 ps) | placement +113.7 ps after its repair; tree stage -47.3 ps before its repair (the flow's figures) |
| SLVT share | at most 25% of cells | 6.36% |
| Static IR drop, each rail | at most 3% | 0.56% (VDD), 0.58% (VSS) (estimate) |
| Drop at the monitor's supply pins | at most 1.5% | 0.560% (VDD), 0.582% (VSS), `make monitor-drop GRADE=900` |
| Idle standard-cell power | at most 15% of full load | 5.91% at SS (1.088 mW idle, 18.40 mW busy), `make idle-power GRADE=900` |
| Power on the workload at SS | recorded | 79.01 mW |
| CTU intervals, release latency, 4096 wide | at most 64 cycles, 8 cycles, recorded | 59 (largest, mean 57.4), 59 (`idle_gap`), 7 and 93.6 cycles at 1.111 ns |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Cells, slew, DRC, LVS, mutants, scan shift, reset | as for 800 MHz | as for 800 MHz |

## Hold cells

Hold cells are counted by cause (`make hold-breakdown`): every delay cell,
and every buffer that a hold endpoint needs, whatever its name or the step
that placed it, the input stage's port buffers included. Run 39 is the
layout of release 2.0, run 42 that of release 2.1; both counts are on the
extracted final layout.

| Class | Run 39 | Area (um2) | Run 42 | Area (um2) | Cause of what remains |
|---|---|---|---|---|---|
| Input ports | 1,249 | 114.0 | 1,297 | 118.6 | the port skew lets an early branch lead the mean by at most 55.6 ps at SS, which gains some 20 ps at FF, where an input needs about 45 |
| SRAM inputs | 135 | 11.5 | 286 | 24.7 | each queue's macros lead its engine's beat registers by only 2 to 16 ps at FF on run 42's tree |
| Register to register | 8 | 0.6 | 128 | 10.0 | 119 on the tracker's configuration registers, within 5 to 7 ps of the margin after the tree |
| Scan links | 64 | 5.3 | 81 | 6.5 | chain neighbours on different leaves |
| Crossings, scan shift | 59 | 5.3 | 68 | 6.0 | `pclk` 30 ps past `clk`'s mean |
| Monitor | 1 | 0.1 | 0 | 0 | |
| Total | 1,516 | 136.8 | 1,860 | 165.8 | target at most 1,500: missed by 360 |

By hold repair's instance names run 39 had 1,561 and run 42 has 2,074.

## Before and after

Release 2.0 is run 39 and release 2.1 is run 42, each from its record runs.

| Figure | 2.0, 800 MHz | 2.1, 800 MHz | 2.0, 900 MHz | 2.1, 900 MHz |
|---|---|---|---|---|
| Setup at SS (ps) | +179.8 | +186.4 | +40.8 | +47.4 |
| Standard-cell area (sign-off, um2) | 12,964.1 | 12,944.5 | same | same |
| Busy standard-cell power (mW) | 16.56 | 16.48 | 18.62 | 18.40 |
| Idle standard-cell power (mW, share) | 0.968, 5.85% | 1.048, 6.36% | 1.018, 5.47% | 1.088, 5.91% |
| Power on the workload at SS (mW) | 75.05 | 74.25 | 79.93 | 79.01 |
| Mean `clk` arrival at SS (ps) | 501.7 | 498.0 | same | same |
| Clock latency, skew (sign-off, ps) | 547.2, 75.5 | 549.9, 87.5 | same | same |
| Clock power (sign-off, mW) | 7.26 | 6.70 | 8.15 | 7.52 |
| Hold cells by cause | 1,516 | 1,860 | same | same |
| Largest workload interval where the later CTU waited (cycles) | 64 | 59 | 64 | 59 |
| 4096-wide mean interval (cycles) | 92.7 | 93.6 | 92.7 | 93.6 |

## Open items

* **Hold-cell target.** 1,860 hold cells against at most 1,500 (run 42, in
  `signoff/pending`); release 2.0's run 39 had 1,516. The new netlist gave
  another top tree, where the early branches of queues 0 and 3 reached only
  -44.5 and -48.2 ps of their -60 at SS, and the beat registers' branches
  came nearer their own target, so the SRAM inputs need more cells. A trial
  with 16 tries an early branch instead of 6 gave 1,990 and was not kept.
  Earlier attempts are in `runs/respin_hold.rst`.
* **4096-wide rate.** A 4096-wide picture in four 8-CTU tile columns leaves a
  CTU every 93.6 cycles, not 64, for every `LANES` from 2 to 8 (92.7 at
  `LANES` 2 in release 2.0, 93.3 to 93.6 at 3 to 8). It is the mean from
  the first beat of CTU (1,0) to that of (2,31) of a 4096x384 picture, 63
  intervals. Each engine's queue holds the specified 5 CTUs, and the engine
  must refill it on the same single-port macros, where reads go first, while
  its 8 CTUs of a row are read. The readout's mend fills both macros for
  the whole burst, so the engine's writes wait longer, and the figure rose
  0.9 cycles above release 2.0's at `LANES` 2. Keeping it at 92.7 needs the
  writes to take a share of the macros during a burst, a change of the
  queue's arbitration that was not made.
* **Views check.** The hand-off views of both grades were rebuilt from run
  42, and the integration notes give run 42's figures
  (`runs/views_release_2_1.rst`). `make views-check` passes 6 of its 7
  checks in each grade; the views' parasitics equal sign-off's. The
  views-timing check fails on `apb_psel` hold: the model asks up to 15.8 ps
  more than flat timing at SS (9.1 ps at FF; tolerance 3 ps), on the safe
  side. The path runs through an AO32 gate with two inputs on one net, where
  the two timers have differed before; the cause is not confirmed.
* **Coverage at 800 MHz.** The readout's branch for a release accepted in
  the cycle that the CTU in the lanes retires (`rtl/ctu_readout.sv`, the
  `accept & retire` branch of the record reads) is reached at 900 MHz but
  not at 800 MHz, where sign-off reports four lines and one branch not
  covered.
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
* **Interface sentences not written.** The sentence that an engine port's
  `ready` is 1 unless two beats have been taken behind a waiting beat is not
  true of the RTL, which counts a `ready` that is high as one more beat, so
  it was left out of the interface page; the page says which `ERROR` writes
  reach the core as the RTL does them.
* **Not rerun on release 2.1.** The protocol models (`make model`), which do
  not read the RTL; the DRC draws of seeds 2 and 3 (the default draw of 143
  of 714 windows passed in the record and release runs); `make checks-bad`
  and `make reports-bad`. `make bench-4state`, `make bench-long` and
  `make views-check-bad` were rerun and passed.
* **Spare cells.** No change has yet been made through a spare, so the
  metal-only path of the floorplan page is described, not exercised.
  Sign-off's early run passes a spare flop with a tied clock, so only the
  floorplan check's isolation item catches one.
* **Estimates.** The SRAM view is typical-only and the monitor views come
  from the power team's figures, so the power, drop and SRAM timing figures
  are estimates.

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
| `runs/` | the run table and the records of the runs that decided something; `runs/release_2_1.rst` and `runs/views_release_2_1.rst` for release 2.1 |
