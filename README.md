# Bataano-FPC collector

The collector is the filter parameter collector of one decoder core of a
multi-engine VVC decoder. Four entropy engines send CTU records and 4x4-block
edge summaries out of raster order. The collector stores them in 18 SRAMs,
releases each CTU in picture raster order once its left and upper neighbours'
summaries are in, derives the H.266 deblocking boundary strengths across the
CTU's left and top edges, and sends the record, the strengths and the tile,
subpicture and slice edge flags to the filter pipeline. It is built flat in
ASAP7 at 800 MHz, with the power team's droop and temperature monitor in
place.

<img src="doc/layout.png" alt="Routed layout" width="260">

The picture shows the routed layout (`make layout-picture`): engine ports on
the west edge, the filter port on the east edge, APB, clocks and scan on the
south edge, three rows of three SRAM pairs, and the monitor in the west
channel of the middle row.

## Release 1.1

Release 1.1 is commit `9e4307c`, the layout of run 24 of
`runs/runs.rst`, whose clock and input port nets are kept short so that the
block's timing models match its flat timing. On a fresh clone of it with an
empty build folder, `make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=10`
rebuilt run 24 exactly and ended with `SIGNOFF PASS` at the release bars
(29 passed, the lock and record checks among them), the project's own
checks and the floorplan check passed after it, and `make views-check`
passed all six of its checks. The record is `runs/release_1_1.rst`.

What is signed off in release 1.1, and what stays open or limited with its
figure and cause, is given under *Status* and *Open items* below; the
targets table takes its figures from the record run of `5fc53ed`, which the
release run repeated (its record check compared them).

Release 1.0 is commit `76c1dfc`, the layout of run 21. Its
release run ended with `SIGNOFF PASS` at the release bars and
`make views-check` passed five of its six checks, the timing models missing
the check's 3 ps tolerance by up to 2.5 ps (`runs/release_1.rst`).

## Status

The block is **signed off**. `make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=10`, run on a fresh clone of commit `5fc53ed` with an empty
build folder, rebuilt synthesis and the layout to GDS (run 24), ended with
`SIGNOFF PASS` (27 checks passed, 7 with nothing to judge), and the
project's own checks and the floorplan check (9 of 9) passed after it. It
took 67 minutes. The record is `runs/signoff_5.rst`, and `signoff/pending`
is empty. That clone had no locked limits beside it, so its lock check
compared nothing; `signoff lock` in the working checkout passed.

`make views-check` on the same build passed all six of its checks: the
timing models now agree with flat timing within 2.4 ps at every corner,
explained ports aside (`runs/block_views.rst`).

What is signed off: the RTL, the bench, its mutants and coverage, synthesis,
the layout of run 24 to GDS, its timing in both modes at SS, TT and FF, its
clocks, electrical limits, DRC on the sampled windows, LVS, IR drop, power
and the specification's goals, all as sign-off judges them, and the project's
own checks (SLVT share, drop at the monitor, idle power, scan shift, reset
from an unknown state, floorplan). What stays open or limited, each with its
figure and cause, is listed under *Open items* below.

The flow of run 24 inserted 3,076 hold cells (2,199 at the clock tree stage,
754 at routing, 123 at the ECO, by its logs); run 21 carried 3,550 and the
layout signed off before those (run 15, commit `a9d3903`) 13,518. The clock tree
stage orders the scan chains by the tree, delays `pclk` at its root to
`clk`'s arrival, estimates wires from the extraction rules and lets hold
repair use the kit's delay cells with a measured margin of 7 ps.
`runs/hold_buffers.rst` classes every hold cell of run 21 by endpoint,
stage, mode and corner, and gives the cause of each class; it was not
repeated on run 24.

The RTL is frozen at `2cef32a` (`LANES` = 2), with the outline that commit
`ea819dc` pins in the floorplan: core 206.334 x 332.100 um, die 209.574 x
335.340 um (70,278.5 um2 against the goal of 70,279 um2).

## Targets

Figures come from the clean-checkout run of commit `5fc53ed` (run 24,
`LANES` = 2, 51,954 cells after synthesis, 65,147 placed cells without fill
and taps). Sign-off figures are from its report, and the project's checks
ran on the same build in the same target. The bench figures are those of
the sign-off run's own bench build.

| Target | Limit | Measured |
|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 800 MHz (1.25 ns) | worst setup slack +145.4 ps (func, SS); +311.6 ps at TT, +377.8 ps at FF |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +7.3 ps (FF), +11.6 ps (TT), +18.2 ps (SS) |
| Scan shift mode, 100 MHz | met | setup +4.07 ns, hold +7.3 ps |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met; port timing of the views in `doc/integration.rst` |
| Monitor arcs, every mode | met | met in func and shift at every corner |
| Starting utilization | 54% | 54.00% (aspect 1.600), `make floorplan-check` |
| Die area | goal at most 70,279 um2 | 70,278.5 um2 |
| SLVT share | at most 25% of cells | 2.93%, `make slvt-share` |
| Static IR drop, each rail | at most 3% | 0.55% (VDD), 0.57% (VSS); share left for the core in `doc/integration.rst` (estimate: typical-only SRAM view) |
| Drop at the monitor's supply pins | at most 1.5% | 0.55% (VDD), 0.57% (VSS), `make monitor-drop` |
| Idle standard-cell power | at most 15% of full load | 4.78% at SS (0.768 mW idle, 16.06 mW busy), `make idle-power` |
| CTU interval, 1920x1080 workload | at most 64 cycles | 56.6 cycles, bench `test=workload` |
| Release latency | at most 8 cycles | 7 cycles, bench `test=latency` |
| CTU interval, 4096 wide, four 8-CTU tile columns | recorded | 92.7 cycles (limit of the queue size, see below), bench `test=wide` |
| Cells | planned 48,000, ceiling 96,000 | 51,954 after synthesis |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 297 ps against 320 ps at SS) |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock (143 of 714 windows), LVS clean |
| Coverage | 90% of lines and branches | 99.8%, 99.8% |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 19 of 20 (95%) |
| Scan shift through every chain | 8 chains shift a pattern | pass, 2,642 to 2,643 flops a chain, `make scan-shift` |
| No control output unknown after reset | none | pass, 0 outputs unknown in 256 samples, `make xreset` |

Short excerpt of the run:

    PASS  crossings    5 of 5 items passed, 363 s
    PASS  slack        36 of 36 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 2114 s
    PASS  ir           2 of 2 items passed, 2344 s
    PASS  routing      5 of 5 items passed, 2604 s
    SIGNOFF PASS collector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks with nothing to judge say why: the clone had no locked limits
beside it, nothing is frozen, the kit has no antenna rules, no view is
listed to rebuild, no macro is a hardened block, no fault is listed, and
`--record` writes `runs/signoff.csv` rather than comparing with it. Of the
74.5 mW that sign-off reads on the workload at SS, the SRAMs and the monitor
account for 58.3 mW: their views' own power plus the stated 1.8 mW a SRAM
and 0.4 mW for the monitor, which sign-off adds on top, so the power and
drop figures are conservative against the specification's macro figures
(32.8 mW stated in all). `runs/worst_paths.rst` gives the split on run 21,
and `doc/integration.rst` the block's power, insertion delay and drop for
the integrator.

## Open items

Nothing stands in `signoff/pending`. What is still limited or unchecked:

* **4096-wide rate.** A 4096-wide picture in four 8-CTU tile columns leaves a
  CTU every 92.7 cycles, not 64. Each engine's queue holds the specified 5
  CTUs, and the engine must refill it on the same single-port macros while
  its 8 CTUs of a row are read. This is a limit of the specified queue size,
  recorded by sign-off as `bench_ctu_interval_4096_cycles`.
* **Mutant survivors.** Three mutants survive sign-off's mutant check within
  its bars: the reset value of the core's monitor threshold (10), engine 2's
  unit clock gate held open (107) and bit 14 of the sequence number (18).
  The bench's internal checks catch 10 and 107, and `make bench-long`
  catches 18, but sign-off's bench build leaves the internal checks out (its
  bench may not reach inside the design) and `bench-long` is too long for
  its list. See the verification page.
* **DRC sample.** The deck runs on a sample of the die's windows, 143 of
  714 a run. On run 24 only the default draw was run and found no marker
  beyond stock. On run 15 two more draws (`--seed 2` and `--seed 3`) found
  none either. The other windows have not been judged.
* **Hold cells left.** Of run 21's 3,550 hold cells, 1,702 sat behind input
  ports, whose specified minimum delay is 0 at the mean clock arrival, and
  1,068 on SRAM inputs, which ask for 50 ps of hold. Both causes are stated
  in `runs/hold_buffers.rst`; neither class is fixed at its cause, and run
  24 was not classed again.
* **Views, two small gaps.** The `apb_psel` model difference (12.9 ps at
  SS, on the safe side) is larger than the 11 ps that its stated cause
  covers, and the views check's flat mean `clk` arrival at SS (459.6 ps)
  lies 7.1 ps below sign-off's (466.7 ps). Neither was looked into
  (`runs/block_views.rst`, `doc/integration.rst`).
* **Estimates.** The SRAM view is typical-only and the monitor's views are
  written from the power team's figures, so the power, drop and SRAM timing
  figures are estimates.
* **Protocol limits.** An engine that repeats a HEAD after its picture has
  left, or starts picture N+2 in the cases that the interface forbids, is
  taken as delivering a later picture's CTU. `no_supplier` needs all four
  engines to have delivered.

CI (`.ci/run`, with an empty `HOME`) passed on a clean checkout of
`5fc53ed` in 21 minutes, beside the views check of run 24.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis and the layout flow through global placement, the
equivalence proof of the placed netlist against the RTL, the sign-off
command's early check of the placed design and the floorplan check.

Other targets:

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
| `make signoff` | the layout to GDS through the ECO stage, the whole sign-off run, then `make checks` and the floorplan check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |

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
