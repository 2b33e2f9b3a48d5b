# Bataano-FPC collector

The collector is the filter parameter collector of one decoder core of a
multi-engine VVC decoder. Four entropy engines send CTU records and 4x4-block
edge summaries out of raster order. The collector stores them in 18 SRAMs,
releases each CTU in picture raster order once its left and upper neighbours'
summaries are in, derives the H.266 deblocking boundary strengths across the
CTU's left and top edges, and sends the record, the strengths and the tile,
subpicture and slice edge flags to the filter pipeline. It is built flat in
ASAP7, with the power team's droop and temperature monitor in place, in two
speed grades of one layout: 800 MHz and 900 MHz.

<img src="doc/layout.png" alt="Routed layout" width="260">

The picture shows the routed layout (`make layout-picture`): engine ports on
the west edge, the filter port on the east edge, APB, clocks and scan on the
south edge, three rows of three SRAM pairs, and the monitor in the west
channel of the middle row.

## Release 1.2

Release 1.2 is commit `958845b`: both speed grades on the layout of run 27.
On a fresh clone of the project beside the locked limits, with an empty
build folder and an empty `HOME`, `make signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=12` ended with `SIGNOFF PASS` at the release bars for
`collector` and for `collector_900` (29 passed each, the lock and record
checks among them), each grade's own checks passed, and the floorplan check
passed. The clone's layout was built at commit `196a68a` and the clone then
brought to `958845b`, which changes no input of synthesis or layout, so make
rebuilt nothing; netlist and DEF are the same files as in the record runs'
build. `make views-check` passed all six checks for each grade on the same
layout. The record is `runs/release_1_2.rst`.

Release 1.1 is commit `9e4307c` (the 800 MHz grade alone, run 24) and
release 1.0 is commit `76c1dfc` (run 21); their records are
`runs/release_1_1.rst` and `runs/release_1.rst`.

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
the reports for the 900 MHz grade (`GRADE=800` is the default).

## Status

Both grades are **signed off** on the layout of run 27 (`runs/runs.rst`).
On the build folder of commit `196a68a`, `signoff run --record` ended with
`SIGNOFF PASS` for `collector_900` (28 passed, 5 with nothing to judge) and
for `collector` (28 passed, 5 with nothing to judge), and wrote their
figures to `runs/signoff.csv`. The project's own checks passed for each
grade on its run, and the floorplan check passed (9 of 9). How the 900 MHz
grade was closed, with the failing paths and figures before and after each
change, is in `runs/grade_900.rst`. `signoff/pending` is empty.

What is signed off, for each grade: the RTL, the bench at the grade's clock,
its mutants and coverage, synthesis, the layout of run 27 to GDS, its timing
in both modes at SS, TT and FF, its clocks, electrical limits, DRC on the
sampled windows, LVS, IR drop, power and the specification's goals, all as
sign-off judges them, and the project's own checks (SLVT share, drop at the
monitor, idle power, scan shift, reset from an unknown state, floorplan).
What stays open or limited, each with its figure and cause, is listed under
*Open items* below.

The RTL is frozen at `2cef32a` (`LANES` = 2), with the outline that commit
`ea819dc` pins in the floorplan: core 206.334 x 332.100 um, die 209.574 x
335.340 um (70,278.5 um2 against the goal of 70,279 um2). Release 1.1
stays buildable as it is.

## Targets, 800 MHz grade

Figures come from the record run of `collector` on run 27 (build folder of
commit `196a68a`; 52,629 standard cells after synthesis, 64,944 placed
cells without fill and taps), and the project's checks on the same build.

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 800 MHz (1.25 ns) | worst setup slack +219.2 ps (func, SS); +332.6 ps at TT, +393.0 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.2 ps (FF), +13.4 ps (TT), +22.5 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.39 ns, hold +7.2 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 21.2 ps at SS (at most 62.5) |
| Monitor arcs, every mode | met | met in func and shift at every corner |
| Starting utilization | 54% | 54.13% (aspect 1.600), `make floorplan-check` |
| Die area | goal at most 70,279 um2 | 70,278.5 um2 |
| SLVT share | at most 25% of cells | 4.41%, `make slvt-share` |
| Static IR drop, each rail | at most 3% | 0.55% (VDD), 0.57% (VSS) (estimate: typical-only SRAM view) |
| Drop at the monitor's supply pins | at most 1.5% | 0.55% (VDD), 0.57% (VSS), `make monitor-drop` |
| Idle standard-cell power | at most 15% of full load | 5.34% at SS (0.858 mW idle, 16.06 mW busy), `make idle-power` |
| Power on the workload at SS | recorded | 74.44 mW |
| CTU interval, 1920x1080 workload | at most 64 cycles | 56.6 cycles, bench `test=workload` |
| Release latency | at most 8 cycles | 7 cycles, bench `test=latency` |
| CTU interval, 4096 wide, four 8-CTU tile columns | recorded | 92.7 cycles (limit of the queue size, see below), bench `test=wide` |
| Cells | planned 48,000, ceiling 96,000 | 52,629 after synthesis |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 276 ps against 320 ps at SS) |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock (143 of 714 windows), LVS clean |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 19 of 20 (95%) |
| Scan shift through every chain | 8 chains shift a pattern | pass, 2,642 to 2,643 flops a chain, `make scan-shift` |
| No control output unknown after reset | none | pass, `make xreset` |

## Targets, 900 MHz grade

Figures come from the record run of `collector_900` on the same layout and
build, and the project's checks with `GRADE=900`.

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 900 MHz (1.111 ns) | worst setup slack +80.2 ps (func, SS); +193.6 ps at TT, +254.0 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.2 ps (FF), +13.4 ps (TT), +22.5 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.39 ns, hold +7.2 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port skew 21.2 ps at SS (at most 55.6) |
| Monitor arcs, every mode | met | met in func and shift at every corner |
| Placed and tree-stage setup at SS, before routing | within 5% of the period (-56 ps) | placement -17.6 ps before repair, tree stage +3.3 ps before repair (`runs/grade_900.rst`) |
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
| Cells | planned 48,000, ceiling 96,000 | 52,629 after synthesis |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 276 ps against 320 ps at SS) |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock (143 of 714 windows), LVS clean |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 19 of 20 (95%) |
| Scan shift through every chain | 8 chains shift a pattern | pass, 2,642 to 2,643 flops a chain, `make scan-shift GRADE=900` |
| No control output unknown after reset | none | pass, 0 outputs unknown in 288 samples, `make xreset GRADE=900` |

Short excerpt of the 900 MHz record run:

    PASS  electrical   13 of 13 items passed, 1301 s
    PASS  slack        36 of 36 items passed, 1312 s
    PASS  ir           2 of 2 items passed, 2823 s
    PASS  clocks       16 of 16 items passed, 3628 s
    PASS  routing      5 of 5 items passed, 3716 s
    SIGNOFF PASS collector_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks with nothing to judge say why: nothing is frozen, the kit has no
antenna rules, no view is listed to rebuild, no macro is a hardened block,
no fault is listed, and `--record` writes `runs/signoff.csv` rather than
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
* **Mutant survivors.** Three mutants survive sign-off's mutant check within
  its bars: the reset value of the core's monitor threshold (10), engine 2's
  unit clock gate held open (107) and bit 14 of the sequence number (18).
  The bench's internal checks catch 10 and 107, and `make bench-long`
  catches 18, but sign-off's bench build leaves the internal checks out (its
  bench may not reach inside the design) and `bench-long` is too long for
  its list. See the verification page.
* **DRC sample.** The deck runs on a sample of the die's windows, 143 of
  714 a run. On run 27 the default draw found no marker beyond stock in
  both grades' runs, and two more draws of the 900 MHz configuration
  on the same layout (`--seed 2` and `--seed 3`, 143 windows each) found
  none either. The other windows have not been judged.
* **Hold cells left.** Of run 27's 2,979 hold cells (`make
  hold-breakdown`), 1,331 sit behind input ports, whose specified minimum
  delay is 0 at the mean clock arrival, and 954 on SRAM inputs, which ask
  for 50 ps of hold. Both causes are stated in `runs/hold_buffers.rst`, and
  neither class is fixed at its cause.
* **Views, one small gap.** `make views-check` passed all six checks for
  each grade on run 27, the timing models within 1.7 ps of flat timing at
  every corner. The views check's flat mean `clk` arrival at SS (424.5 ps)
  lies 6.2 ps below sign-off's (430.7 ps). The views' flat session run with
  sign-off's SS parasitics gives 430.7 ps at every sink, so the gap is the
  extraction: most of it sits on `clknet_0_clk`, the 130 um root wire, which
  sign-off's extraction writes as one 1,590 ohm resistor with its coupling at
  the far end and the flow's as about 40 segments. Writing the views from
  sign-off's parasitics, or a buffer midway on the root wire, would close
  it; neither was done. The `apb_psel` difference of run 24 (12.9 ps) is
  0.1 ps on run 27. Its cause is a gate with both inputs on one net, on
  which the router's timer adds delay that grows with the input slew (3 ps
  at 10 ps, 10.5 ps at 100 ps, 18.7 ps at 200 ps, falling), so the stated
  11 ps holds at one slew only; the explanation entry in the views check is
  now unused and was not restated.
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

CI (`.ci/run`) was last run on a clean checkout of `5fc53ed` (release 1.1),
where it passed in 21 minutes. It now runs the bench, mutants and coverage
and the early check for both grades, and was not run again; its early
checks of both grades passed on run 27's placement (`make ci-early`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks for each grade, synthesis and the layout flow through global
placement, the equivalence proof of the placed netlist against the RTL, the
sign-off command's early check of the one placement against each grade's
configuration, and the floorplan check.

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
| `make hold-breakdown` | the hold cells of the final layout by endpoint class, stage, mode and corner, and the endpoints under the margin after the tree |
| `make worst-paths`, `make power-split` | the worst paths of the final layout on a sign-off run's parasitics, and that run's power split into standard cells and macros |
| `make checks-bad`, `make reports-bad`, `make views-check-bad` | each own check and report shown failing on a bad input |
| `make floorplan-picture` | `build/flow/floorplan.png`, the placed design with the macros' halos and names, as in `doc/floorplan.png` |
| `make integration-figures` | clock insertion delay, block power and static drop of the final layout and its sign-off run, for `doc/integration.rst` |
| `make port-timing` | the worst setup and hold slack of each port group of the views' flat netlist at SS, TT and FF, under the views check's port budgets, for `doc/integration.rst` |
| `make tree-paths` | the setup paths after the tree, before repair, to judge a layout against the bar for placed timing |
| `make signoff` | the layout to GDS through the ECO stage, the whole sign-off run of each grade in turn, each grade's `make checks`, then the floorplan check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |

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
| `runs/` | the run table and the records of the runs that decided something |
