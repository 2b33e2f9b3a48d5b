# Bataano-FPC collector

The collector is the filter parameter collector of one decoder core of a
multi-engine VVC decoder. Four entropy engines send CTU records and 4x4-block
edge summaries out of raster order. The collector stores them in 18 SRAMs,
releases each CTU in picture raster order once its left and upper neighbours'
summaries are in, derives the H.266 deblocking boundary strengths across the
CTU's left and top edges, and sends the record, the strengths and the tile,
subpicture and slice edge flags to the filter pipeline. It is built flat in
ASAP7, with the power team's droop and temperature monitor in place, in two
speed grades of one layout: 800 MHz and 900 MHz. Release 1.3 adds the hold of
the monitor alert as an ECO on release 1.2's routed layout.

<img src="doc/layout.png" alt="Routed layout" width="260">

The picture shows the routed layout of release 1.3 (`make layout-picture`): engine ports on
the west edge, the filter port on the east edge, APB, clocks and scan on the
south edge, three rows of three SRAM pairs, and the monitor in the west
channel of the middle row.

## Release 1.3

Release 1.3 is commit `d98b67c`: the alert hold ECO on release 1.2's routed
database. From release 1.3 on, `mon_alert` stays high until the monitor's
alert has been low for 16 `clk` cycles, so that a supply hovering at the
threshold gives the power manager one rising edge (the interface page,
Monitor port). Both speed grades are signed off on the layout of run 33,
which is run 27 with 23 cells added and nothing moved. On a fresh clone of
`d98b67c` itself, beside the locked limits, with an empty build folder and
an empty `HOME`, `make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=12`
rebuilt release 1.2 to GDS, applied the ECO and ended with `SIGNOFF PASS` at
the release bars for `collector_alert_hold` and `collector_900_alert_hold`
(30 passed each, the lock, frozen, goals and record checks among them);
each grade's own checks, the floorplan check of the placed design and of
the ECO's DEF, and the ECO's proofs passed, in 51 minutes. Its netlists and
DEFs are byte for byte those of the record runs' build. The record is
`runs/release_1_3.rst`.

Release 1.2 is commit `958845b` (both grades on run 27), release 1.1 is
commit `9e4307c` (the 800 MHz grade alone, run 24) and release 1.0 is commit
`76c1dfc` (run 21); their records are `runs/release_1_2.rst`,
`runs/release_1_1.rst` and `runs/release_1.rst`. Release 1.2 lacks the
alert hold.

## The alert hold ECO

Release 1.2's RTL, bench, constraints and layout scripts stay as they are,
and `make eco` still rebuilds release 1.2's routed database byte for byte
(the same checksum of `build/flow/7_eco.odb` in every rebuild here). The
ECO stands in `eco/alert_hold/`: an RTL patch, a bench and model patch, and
the ECO's page (`eco/alert_hold/change.rst`) with the rule, the tests and
the layout change. Make applies the patches to a copy in
`build/alert_hold/src` and never edits `rtl/` or `tb/`.

| Step | Target | Product |
|---|---|---|
| Patched copy of the RTL and bench, and its design descriptions | `make eco-copy-alert_hold` | `build/alert_hold/src`, `build/alert_hold/design.json`, `design_900.json` |
| Bench runs on the copy | `make eco-bench`, `eco-bench-long`, `eco-bench-4state` | logs in `build/alert_hold/bench` |
| Synthesis of the patched RTL | `make eco-synth` | `build/alert_hold/synth/collector.v` |
| ECO stage on release 1.2's routed database (`flow/eco_alert_hold.tcl`) | `make eco-layout` | `build/alert_hold/flow/alert_hold.{odb,def,v,gds}` |
| Proofs of the resynthesized and the ECO's netlist against the patched RTL | `make eco-equiv` | `build/alert_hold/equiv` |

The stage finds its objects by query, adds the hold counter's five scan
registers and 18 gates in free sites beside `u_monitor_ctrl`, outside the
monitor's 3 um keep-out, legalizes only them, stitches the registers into
the nearest link of scan chain 2 on the unit's gated clock, and routes the
changed nets incrementally. The ECO's own targets stand as goals in its
sign-off configurations, on the figures of the frozen check against release
1.2's routed DEF (ports, pins, pin order, outline, placement and clock tree
frozen; the five new registers are the tree's only new sinks):

| ECO target | Goal | Measured (record runs) |
|---|---|---|
| Cells moved | 0 | 0 |
| Cells resized | 0 | 0 |
| Cells removed | 0 | 0 |
| Cells added | at most 23 (5 registers, 18 gates) | 23 |
| Nets rerouted | recorded | 44 (30 changed, 14 neighbours that the router rewired) |

The runs of the stage, their failures and causes, and the figures before
and after are in `runs/eco_alert_hold.rst`.

## Speed grades

Both grades are one RTL and one layout, signed off twice, as two speed bins
of one die would be. Synthesis and the layout flow work at the 900 MHz
period, so every path of the core clock has 139 ps more slack at 800 MHz.
The port budgets keep their values in ps in both grades, and the bounds of
the crossings and of `rst_n` are one core period (`doc/constraints.rst`).

| Grade | `clk` | Sign-off configuration | Design description | Functional constraints |
|---|---|---|---|---|
| 800 MHz | 1.25 ns | `signoff/collector_alert_hold.toml` | `build/alert_hold/design.json` | `constraints/func.sdc` |
| 900 MHz | 1.111 ns | `signoff/collector_900_alert_hold.toml` | `build/alert_hold/design_900.json` | `constraints/func_900.sdc` |

Release 1.2's configurations, `signoff/collector.toml` and
`signoff/collector_900.toml` with `design.json` and `design_900.json`, stay
runnable (`make signoff-release-1.2`, or `ECO=none` on any target); `make
signoff-release-1.2` on the working build of `72a4be7` ended with `SIGNOFF
PASS` for both (29 passed each, with the record check) and their checks
passing.
`GRADE=900` runs the project's checks, the hand-off views, their check and
the reports for the 900 MHz grade (`GRADE=800` is the default), and `ECO`
picks the change they judge (`alert_hold` by default).

## Status

Both grades are **signed off** with the alert hold, on the layout of run 33
(`runs/runs.rst`, `runs/eco_alert_hold.rst`). On the build folder of commit
`8756d7f`, `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12` rebuilt
nothing of release 1.2, applied the ECO, and ended with `SIGNOFF PASS` for
`collector_alert_hold` and for `collector_900_alert_hold` (29 passed each, 5
with nothing to judge), then each grade's own checks, the floorplan check on
the placed design and on the ECO's DEF (9 of 9 each) and the ECO's proofs
passed, in 44 minutes. The runs wrote their figures to `runs/signoff.csv`.
`signoff/pending` is empty.

What is signed off, for each grade: the patched RTL, the patched bench at
the grade's clock, its mutants and coverage, the resynthesized netlist, the
ECO's layout to GDS, the frozen check against release 1.2's routed DEF and
the ECO's goals, timing in both modes at SS, TT and FF, clocks, electrical
limits, DRC on the sampled windows, LVS, IR drop, power and the
specification's goals, all as sign-off judges them, and the project's own
checks (SLVT share, drop at the monitor, idle power, scan shift, reset from
an unknown state, floorplan, the ECO's equivalence proofs). What stays open
or limited, each with its figure and cause, is listed under *Open items*
below.

The RTL of release 1.2 is frozen at `2cef32a` (`LANES` = 2), with the
outline that commit `ea819dc` pins in the floorplan: core 206.334 x 332.100
um, die 209.574 x 335.340 um (70,278.5 um2 against the goal of 70,279 um2).
Release 1.3 is that RTL with `eco/alert_hold/rtl.patch`.

## Targets, 800 MHz grade

Figures come from the record run of `collector_alert_hold` on run 33 (build
folder of commit `8756d7f`; 52,393 standard cells in the resynthesized
netlist as sign-off counts them, 64,967 placed cells without fill and taps),
and the project's checks on the same build.

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 800 MHz (1.25 ns) | worst setup slack +219.1 ps (func, SS); +332.5 ps at TT, +393.3 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +6.9 ps (FF), +13.4 ps (TT), +22.1 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.38 ns, hold +6.9 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 21.1 ps at SS (at most 62.5) |
| Monitor arcs, every mode | met | met in func and shift at every corner |
| Starting utilization | 54% | 54.13% (aspect 1.600), `make floorplan-check` |
| Die area | goal at most 70,279 um2 | 70,278.5 um2 |
| SLVT share | at most 25% of cells | 4.41%, `make slvt-share` |
| Static IR drop, each rail | at most 3% | 0.55% (VDD), 0.57% (VSS) (estimate: typical-only SRAM view) |
| Drop at the monitor's supply pins | at most 1.5% | 0.55% (VDD), 0.57% (VSS), `make monitor-drop` |
| Idle standard-cell power | at most 15% of full load | 5.38% at SS (0.858 mW idle, 15.96 mW busy), `make idle-power` |
| Power on the workload at SS | recorded | 74.44 mW |
| CTU interval, 1920x1080 workload | at most 64 cycles | 56.6 cycles, bench `test=workload` |
| Release latency | at most 8 cycles | 7 cycles, bench `test=latency` |
| CTU interval, 4096 wide, four 8-CTU tile columns | recorded | 92.7 cycles (limit of the queue size, see below), bench `test=wide` |
| Cells | planned 48,000, ceiling 96,000 | 52,393 after synthesis |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 276 ps against 320 ps at SS) |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock (143 of 714 windows), LVS clean |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%) |
| Scan shift through every chain | 8 chains shift a pattern | pass, 2,642 to 2,647 flops a chain, `make scan-shift` |
| No control output unknown after reset | none | pass, `make xreset` |

## Targets, 900 MHz grade

Figures come from the record run of `collector_900_alert_hold` on the same
layout and build, and the project's checks with `GRADE=900`.

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 900 MHz (1.111 ns) | worst setup slack +80.1 ps (func, SS); +193.5 ps at TT, +254.3 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +6.9 ps (FF), +13.4 ps (TT), +22.1 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.38 ns, hold +6.9 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 21.1 ps at SS (at most 55.6) |
| Monitor arcs, every mode | met | met in func and shift at every corner |
| Placed and tree-stage setup at SS, before routing | within 5% of the period (-56 ps) | placement -17.6 ps before repair, tree stage +3.3 ps before repair (run 27, which the ECO keeps; `runs/grade_900.rst`) |
| Starting utilization | 54% | 54.13% (aspect 1.600), `make floorplan-check` |
| Die area | goal at most 70,279 um2 | 70,278.5 um2 |
| SLVT share | at most 25% of cells | 4.41%, `make slvt-share GRADE=900` |
| Static IR drop, each rail | at most 3% | 0.56% (VDD), 0.58% (VSS) (estimate: typical-only SRAM view) |
| Drop at the monitor's supply pins | at most 1.5% | 0.56% (VDD), 0.58% (VSS), `make monitor-drop GRADE=900` |
| Idle standard-cell power | at most 15% of full load | 4.96% at SS (0.888 mW idle, 17.92 mW busy), `make idle-power GRADE=900` |
| Power on the workload at SS | recorded | 79.24 mW |
| CTU interval, 1920x1080 workload | at most 64 cycles | 56.6 cycles, bench `test=workload` at 1.111 ns |
| Release latency | at most 8 cycles | 7 cycles, bench `test=latency` at 1.111 ns |
| CTU interval, 4096 wide, four 8-CTU tile columns | recorded | 92.7 cycles, bench `test=wide` at 1.111 ns |
| Cells | planned 48,000, ceiling 96,000 | 52,393 after synthesis |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 276 ps against 320 ps at SS) |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock (143 of 714 windows), LVS clean |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%) |
| Scan shift through every chain | 8 chains shift a pattern | pass, 2,642 to 2,647 flops a chain, `make scan-shift GRADE=900` |
| No control output unknown after reset | none | pass, 0 outputs unknown in 288 samples, `make xreset GRADE=900` |

Short excerpt of the 900 MHz record run:

    PASS  frozen       7 of 7 items passed, 279 s
    PASS  electrical   13 of 13 items passed, 419 s
    PASS  slack        36 of 36 items passed, 422 s
    PASS  ir           2 of 2 items passed, 877 s
    PASS  routing      5 of 5 items passed, 1095 s
    PASS  clocks       16 of 16 items passed, 1147 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS collector_900_alert_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The checks with nothing to judge say why: the kit has no antenna rules, no
view is listed to rebuild, no macro is a hardened block, no fault is listed,
and `--record` writes `runs/signoff.csv` rather than
comparing with it. Of the power that sign-off reads on the workload at SS,
the SRAMs and the monitor account for most: their views' own power plus the
stated 1.8 mW a SRAM and 0.4 mW for the monitor, which sign-off adds on top,
so the power and drop figures are conservative against the specification's
macro figures (32.8 mW stated in all).

## Open items

Nothing stands in `signoff/pending`. What is still limited or unchecked:

* **4096-wide rate.** A 4096-wide picture in four 8-CTU tile columns leaves a
  CTU every 92.7 cycles, not 64, in both grades. Each engine's queue holds
  the specified 5 CTUs, and the engine must refill it on the same
  single-port macros while its 8 CTUs of a row are read. This is a limit of
  the specified queue size, recorded by sign-off as
  `bench_ctu_interval_4096_cycles`.
* **Mutant survivors.** Four mutants survive sign-off's mutant check within
  its bars, in both ECO configurations: the reset value of the core's
  monitor threshold (10), engine 2's unit clock gate held open (107), bit 14
  of the sequence number (18), as in release 1.2, and the reset term of
  queue 3's unit clock gate enable stuck at 0 (1). The bench's internal
  checks catch 10 and 107, and `make bench-long` catches 18, but sign-off's
  bench build leaves the internal checks out (its bench may not reach inside
  the design) and `bench-long` is too long for its list. Mutant 1 changes
  only a SRAM's idle pins: on release 1.2 sign-off's analysis proved that in
  3.6 s and set it aside, and on the patched RTL the same analysis did not
  end within its time limit, so it counts as a survivor; no test was written
  for it. See the verification page and the ECO's page.
* **Alert hold, what the bench cannot see.** Sign-off's bench build checks
  the alert hold at the port only, and knows a disable's edge only to
  within the settings' 40 `pclk` cycles, so a design that ends the hold one
  edge early at a disable passes it; the bench build with internal checks
  (`make eco-bench`) checks E+2 exactly, and sign-off does not run it. Of 35
  hand-made mutants of the hold counter, three survive both builds: a
  decrement by 3 and by 17, which are equivalent, and the reset term of the
  hold's clear stuck at 0, which no legal reset can show, because the reset
  also clears the enable register and holds `mon_alert` at 0 for its 6 or
  more cycles (`eco/alert_hold/change.rst`).
* **DRC sample.** The deck runs on a sample of the die's windows, 143 of
  714 a run. On run 33 the default draw found no marker beyond stock in
  both grades' record runs. Two more draws (`--seed 2` and `--seed 3`) ran
  on run 27 of release 1.2 and found none either; they were not repeated on
  run 33. The other windows have not been judged.
* **Hold cells left.** Of run 27's 2,979 hold cells (`make
  hold-breakdown`), 1,331 sit behind input ports, whose specified minimum
  delay is 0 at the mean clock arrival, and 954 on SRAM inputs, which ask
  for 50 ps of hold. Both causes are stated in `runs/hold_buffers.rst`, and
  neither class is fixed at its cause.
* **Views.** The views' parasitics now come from the same extraction as
  sign-off's (OpenROAD's extractor with the platform's rules and sign-off's
  via resistances, `scripts/views_parasitics.tcl`), and the views check's
  flat mean `clk` arrival at SS equals sign-off's (430.7 ps on run 27, where
  it was 6.2 ps below). An explanation entry of the views check that
  explains no difference now fails the check, and the unused `apb_psel`
  entry is gone (`runs/views_eco.rst`). The layout stages still time on the
  router's own extraction, which they must keep for release 1.2 to rebuild
  as it is. The via resistances of the views' extraction are typed into its
  script, and no check compares the views' SPEF with sign-off's; that was
  done by hand on run 27, run 33 and the record runs (equal but for the
  date). On the same parasitics the router's timer gives 0.6 to 0.7 ps less
  setup than sign-off. A probe that proved the ECO's views' netlist against
  release 1.2's RTL ended undecided after 14 minutes, so it does not show
  that the views' proof would catch a wrong ECO; one inverted output does
  fail it (`make equiv-views-bad`).
* **Clock page counts.** The clocking page gives run 27's tree figures; its
  hold cells counted from the repair messages (2,948) are 31 fewer than in
  the stage DEFs (2,979), and the difference was not traced.
* **Not tried for 900 MHz.** The layout met the 900 MHz grade without the
  RTL candidates and the implementation steps that `runs/worst_paths.rst`
  lists for that clock, so none of them was tried (`runs/grade_900.rst`).
* **Estimates.** The SRAM view is typical-only and the monitor's views are
  written from the power team's figures, so the power, drop and SRAM timing
  figures are estimates.
* **Protocol limits.** An engine that repeats a HEAD after its picture has
  left, or starts picture N+2 in the cases that the interface forbids, is
  taken as delivering a later picture's CTU. `no_supplier` needs all four
  engines to have delivered.

CI (`.ci/run`) passed on a clean checkout of `0b8fa68` (release 1.3 and its
records) with an empty `HOME` in 10 minutes 22 seconds. On a clean checkout
of `72a4be7` it failed after 5 minutes: its two grades' bench runs wrote the
patched copy's checksum file at once. With the copy made once before them
(`2cb0401`), CI passed on a clean checkout of `2cb0401` with an empty `HOME`
in 10 minutes 35 seconds, beside a sign-off run of release 1.2.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It applies the alert hold ECO to a copy of the RTL and bench, runs the
sign-off command's lock, design and bench checks of both ECO configurations
(mutants and coverage at 800 MHz only: release 1.2's RTL is frozen, and its
mutants and coverage are not run again), beside synthesis and the layout
flow through routing and the ECO stage; then the equivalence proofs of the
placed netlist against the released RTL and of the ECO's netlists against
the patched RTL, the sign-off command's early check of release 1.2's
placement against each grade's configuration, and the floorplan check of
the placed design and of the ECO's final DEF.

Other targets (add `GRADE=900` for the 900 MHz grade where the target
judges one grade, and `ECO=none` to judge release 1.2):

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make bench-4state` | every testbench run in the four-state simulator |
| `make bench-long` | the two long runs, `sequence` and `wrap` (through the wrap of the sequence numbers), outside the sign-off list |
| `make model` | the Murphi models of the release and ownership protocol (needs the Debian package `rumur`; about 3 minutes) |
| `make model-wrap` | the same models with the sequence numbers compared modulo a small range, so that they wrap |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make floorplan`, `place`, `cts`, `route`, `final`, `eco` | the layout stages of release 1.2, each from the database of the one before |
| `make block-views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make views-check` | the checks of the hand-off views against the layout, flat timing, the RTL and the specification |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make hold-breakdown` | the hold cells of the final layout by endpoint class, stage, mode and corner, and the endpoints under the margin after the tree |
| `make worst-paths`, `make power-split` | the worst paths of the final layout on a sign-off run's parasitics, and that run's power split into standard cells and macros |
| `make checks-bad`, `make reports-bad`, `make views-check-bad` | each own check and report shown failing on a bad input |
| `make floorplan-picture` | `build/flow/floorplan.png`, the placed design with the macros' halos and names, as in `doc/floorplan.png` |
| `make integration-figures` | clock insertion delay, block power and static drop of the final layout and its sign-off run, for `doc/integration.rst` |
| `make port-timing` | the worst setup and hold slack of each port group of the views' flat netlist at SS, TT and FF, under the views check's port budgets, for `doc/integration.rst` |
| `make tree-paths` | the setup paths after the tree, before repair, to judge a layout against the bar for placed timing |
| `make eco-copy-alert_hold`, `make eco-bench`, `eco-bench-long`, `eco-bench-4state` | the patched copy of the alert hold ECO, and the bench runs on it |
| `make eco-synth`, `make eco-layout`, `make eco-equiv` | synthesis of the patched RTL, the ECO stage on release 1.2's routed database, and the proofs of both netlists against the patched RTL |
| `make signoff` | release 1.2's layout to GDS, the ECO stage, the whole sign-off run of each ECO configuration in turn, each grade's `make checks`, then the floorplan check and the ECO's proofs; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make signoff-release-1.2` | the same for release 1.2's own configurations on run 27 |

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
| `eco/alert_hold/change.rst` | the alert hold ECO: rule, patches, tests and layout change |
| `runs/` | the run table and the records of the runs that decided something |
