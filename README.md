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

## Status

The block is **not signed off**. The last whole sign-off run
(`signoff run signoff/collector.toml --record`, out folder
`build/signoff/final`, on the layout of commit `e3b044b`) passed every check
but one: `electrical` found 73 pins over the slew limit at SS, all on the
scan enable tree. That item now stands in `signoff/pending`, with the
project's own reset check (`xreset`), which fails on `scan_out` only.
Timing is met in both modes at SS, TT and FF, DRC and LVS are clean, and the
drop is 0.58% of the supply.

The RTL is frozen at `2cef32a` (`LANES` = 2), with the outline that commit
`ea819dc` pins in the floorplan: core 206.334 x 332.100 um, die 209.574 x
335.340 um. CI (`.ci/run`) passed on a clean checkout of `11186d8` in 28
minutes.

## Targets

Figures come from the layout of commit `e3b044b` (`LANES` = 2, 51,954
cells after synthesis), measured by the run named in each row. The bench
figures are those of the sign-off run's own bench build.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | 800 MHz (1.25 ns) | worst setup slack +104.8 ps (func, SS); +292 ps at TT, +379 ps at FF | sign-off run `final` |
| Hold, 10 ps uncertainty | at least 0 at SS, TT and FF | +12.2 ps (FF), +13.8 ps (TT), +20.6 ps (SS) | sign-off run `final` |
| Scan shift mode, 100 MHz | met | setup +4.15 ns, hold +12.2 ps | sign-off run `final` |
| Port budgets | engine 500 ps, filter 560 ps, APB 4.5 ns, alert 680 ps | all ports constrained, slack met | sign-off run `final` |
| Monitor arcs, every mode | met | met in func and shift at every corner | sign-off run `final` |
| Starting utilization | 54% | 54.00% (aspect 1.600) | floorplan stage |
| SLVT share | at most 25% of cells | 2.23% | `make slvt-share` on the ECO-stage DEF |
| Static IR drop, each rail | at most 3% | VDD 0.55%, VSS 0.58% | sign-off run `final` (estimate: typical-only SRAM view) |
| Drop at the monitor's supply pins | at most 1.5% | VDD 0.55% (3.48 mV), VSS 0.58% (3.63 mV) | `make monitor-drop` on run `final` |
| Idle standard-cell power | at most 15% of full load | 4.7% (0.778 mW idle, 16.56 mW busy, at SS) | `make idle-power` on run `final` |
| CTU interval, 1920x1080 workload | at most 64 cycles | 56.6 cycles | bench `test=workload` |
| Release latency | at most 8 cycles | 7 cycles | bench `test=latency` |
| CTU interval, 4096 wide, four 8-CTU tile columns | recorded | 92.7 cycles (limit of the queue size, see below) | bench `test=wide` |
| Cells | planned 48,000, ceiling 96,000 | 51,954 after synthesis | synthesis |
| Slew, capacitance, fanout | Liberty and SDC limits | **73 pins over the slew limit at SS** on the scan enable tree | sign-off run `final` |
| DRC, LVS | no class beyond a stock block's | 0 markers beyond stock, LVS clean | sign-off run `final` |
| Coverage | 90% of lines and branches | 99.8%, 99.8% | sign-off run `final` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off run `final` |
| Scan shift through every chain | 8 chains shift a pattern | pass, 2,646 to 2,647 flops a chain | `make scan-shift` on the ECO-stage netlist |
| No control output unknown after reset | none | **fails on `scan_out`**, every other output known | `make xreset` on the ECO-stage netlist |

Short excerpt of the last whole run:

    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 73 pins over; worst scan_en_buffer_2_1090/A 0.6427 ns (at most 0.32)
    SIGNOFF FAIL collector (not signed off): 27 passed; failed: electrical

The run's main figures are recorded in `runs/signoff.csv`, which
`signoff run --record` writes. Power on the workload is 74.9 mW at SS, of
which 58.2 mW is the SRAMs' and the monitor's stated power.

## Open items

* **Slew on the scan enable tree** (`collector:electrical`). Case analysis
  holds `scan_en` constant in both modes, so the layout's repairs pass by its
  nets while sign-off still times their slew. A tree built by span as well as
  load count is being tried in the stitching script.
* **`scan_out` unknown after reset** (`xreset`). Each chain ends on a flop
  without reset. Gating `scan_out` with `scan_en` in the stitching would
  remove it.
* **4096-wide rate.** A 4096-wide picture in four 8-CTU tile columns leaves a
  CTU every 92.7 cycles, not 64. Each engine's queue holds the specified 5
  CTUs, and the engine must refill it on the same single-port macros while
  its 8 CTUs of a row are read. This is a limit of the specified queue size,
  recorded by sign-off as `bench_ctu_interval_4096_cycles`.
* **Mutant survivors.** Three mutants survive within the bars: a reset value
  that is never seen, a clock gate held open (power only) and bit 14 of the
  sequence number, which only `make bench-long` reaches (30 s, too long for
  the sign-off list). See the verification page.
* **Estimates.** The SRAM view is typical-only and the monitor's views are
  written from the power team's figures, so the power, drop and SRAM timing
  figures are estimates.
* **Protocol limits.** An engine that repeats a HEAD after its picture has
  left, or starts picture N+2 in the cases that the interface forbids, is
  taken as delivering a later picture's CTU. `no_supplier` needs all four
  engines to have delivered.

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
| `make bench-long` | the long sequence run, outside the sign-off list |
| `make model` | the Murphi models of the release and ownership protocol (needs the Debian package `rumur`; about 3 minutes) |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make floorplan`, `place`, `cts`, `route`, `final`, `eco` | the layout stages, each from the database of the one before |
| `make block-views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make signoff` | the layout to GDS through the ECO stage, then the whole sign-off run |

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
