# Dabchick-ENC

Dabchick-ENC is a 64x64-tile progressive wavelet image encoder, built as an
arrayable hard macro (`dabchick_enc`) on IHP SG13G2 for a 106 MHz core
clock. Pixels arrive on a valid-only chain at the west edge and leave east
four cycles later. The instance whose ID matches a tile converts it to
YCoCg-R, runs a three-level 5/3 lifting transform per component, quantizes
each subband and codes it with RLGR1. Up to two upgrade passes then send
refinement bits. Code leaves as tagged 32-bit words in empty slots of a
second chain. Each component slice holds its own coefficient and residual
buffers, so the macro contains seven kit SRAMs.

<img src="runs/layout.png" alt="Placed layout" width="640">

Slices in orange (Y), yellow (Co) and purple (Cg), shared units in blue, SRAM pin
registers in red, macros dark (run r010, placed database). The routed
GDS of the same run is in `runs/routed.png`.

## Targets and results

The figures below come from run r010: `make signoff` on a clean
checkout of commit `7d8cacf`, recorded in `runs/r010_views.rst` and
`runs/signoff.csv`. The RTL is that of the freeze at `be2b037`.
There is one level, so flat timing equals the level's timing.

| Target | Limit | Result |
|---|---|---|
| Core clock, setup at slow, func / shift | 9.433 ns, slack >= 0 | +0.326 / +1.564 ns |
| Hold at fast, both modes | slack >= 0 | +0.051 ns |
| Configuration clock | 20 ns | met |
| First pass of a tile | <= 12,288 cycles | 10,425 cycles |
| Cells after synthesis | about 32,000 (ceiling 64,000) | 44,623 |
| Utilization | 53% | 53.4% routed |
| Aspect ratio | 1.6 | 1.6000 (2824.32 x 1765.26 um) |
| Clock insertion, slow | <= 2.7 ns | 2.374 ns (`make clock-check`) |
| Clock skew, slow | <= 0.6 ns | 0.455 ns (`make clock-check`) |
| Port-register window, slow | <= 0.4 ns | 0.254 ns (clk), 0.070 ns (cfg_clk) |
| Static IR drop per rail | <= 2% | VDD 0.077%, VSS 0.095% |
| Power, workload run (estimate, zero-delay activity) | | 62.5 mW |
| Slew, capacitance, fanout | Liberty limits | 0 pins over at any corner |
| DRC, kit deck with extra rules | 0 | 0 (density rules not run) |
| LVS, equivalence, RTL match, gate-level bench | pass | pass |
| Mutants, all / control | 85% / 70% | 100% / 95% |
| Coverage, lines / branches | 90% | 100% / 100% |
| Timing models within 3% of extracted timing | 3% | worst 1.93% (fast), 724 port figures a corner |
| Two abutted instances, models: setup at slow / hold at fast | slack >= 0 | +5.845 / +0.334 ns (pixel chain) |
| Two abutted instances, flat | slack >= 0 | +5.694 / +0.260 ns (pixel chain) |

The sign-off command gave `SIGNOFF PASS` on r010, as on r009, in both
modes at the slow, typical and fast corners, so `signoff/pending` is empty. Its min
and max RC corners are the kit's nominal extraction scaled by 0.88 and
1.12, so the fast and slow wire figures are estimates.

## Status

Closed: the specification and review table (`doc/`), the Python model
and cases, the full RTL at size, the self-checking bench with twelve
runs, the mutant draw and coverage in CI, the constraints by mode, and
the flow from synthesis to GDS with the project's own floorplan, pin,
grid, scan, clock-tree, repair and ECO scripts. Two runs of
`make signoff` from a clean checkout (r009 and r010) passed the sign-off
command and the own checks, and each own check failed on its bad input.

RTL freeze is declared at commit `be2b037`. The routed standard cells
took 1.258 mm2 and the macros 1.338 mm2 in run `next`, so 53%
utilization and a width of 1.6 times the height give a core of
4.90 mm2, that is a die of 2824.32 x 1765.26 um (463 rows, core
2804.16 um wide, which keeps the two SRAM strips). Runs r009 and r010 used this
outline (`runs/r006_rtl_freeze.rst`). Later RTL changes need a reason
from a report, a review or a failing test, written in the commit.

The hand-off views (GDS, LEF abstract, netlist, SPEF and a timing model
at each corner, SDC by mode) are built by `make views` and checked by
`make views-check`, which `make signoff` runs. The integration notes
(`doc/integration.rst`) describe them.

Open:

- One control mutant lives (`rtl/row_lift.sv:166`, `active & from_buffer`
  stuck at 1 in `feed`). Reading the RTL shows that the counters it
  gates are zero whenever the term is zero, but this is not proved, and
  no test tells the two apart.
- The timing models give setup and hold as single values at an input
  transition of zero. A 0.1 ns input transition moves the flat figures
  by up to 0.06 ns at slow, which the models do not show.
- The slow and fast SPEF files and sign-off's RC corners scale the kit's
  nominal extraction by 1.12 and 0.88, so their wire delays are
  estimates.
- The kit's density rules were not run. The chip's fill is expected to
  meet them.
- The equivalence and RTL checks compare with `scan_en` and `test_mode`
  low. `make scan-sim` shifts a pattern through every chain of the
  final netlist; scan capture is not simulated.
- Two builds of the same commit with the same thread count gave equal
  routed databases (the working build and r010). The routed results of
  r009 and r010 differ by two cells and a few picoseconds, although only
  a comment in the constraints and the check scripts changed between
  them. The cause was not found.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, the sign-off command's checks `lock`, `design`,
`bench`, `mutants` and `coverage`, the four-state check on the RTL and
on its bad input, and the flow through global placement with its
constraint, floorplan and early sign-off checks. It takes about six
minutes on 15 cores.

| Target                | What it does                                             |
|-----------------------|----------------------------------------------------------|
| `make cases`          | writes the bench cases in `tests/cases/` from the model  |
| `make model-test`     | runs the model's self-test                               |
| `make sim TEST=name`  | builds and runs one bench run in Verilator               |
| `make synth`          | synthesis in ORFS                                        |
| `make floorplan`      | floorplan, macro placement, grid and pins                |
| `make place`          | global and detailed placement                            |
| `make check-floorplan`| holds the placed design to the floorplan targets         |
| `make early`          | `signoff run --early` on the placed database             |
| `make cts`, `route`, `final` | clock tree, routing, fill and GDS                 |
| `make eco`            | last slew, fanout and hold repairs on the routed database, GDS |
| `make own-checks`     | scan shift, four-state, clock and floorplan checks on the final design |
| `make own-checks-bad` | runs each own check on a bad input, which it must fail |
| `make flow-image`, `routed-image` | placed and routed pictures            |
| `make views`          | writes the hand-off views into `build/views`             |
| `make views-check`    | models against flat timing, and an abutted pair          |
| `make signoff`        | rebuilds what changed to GDS, runs `signoff`, the own checks, their bad inputs and the views check |

Each stage saves its database and restarts only when the content of its
inputs changes. `make signoff SIGNOFF_ARGS=--record` also writes the
run's figures to `runs/signoff.csv`, which the sign-off command compares
on later runs. From a clean checkout it took about 40 minutes to the
GDS and 65 minutes of sign-off in r010, most of it the DRC deck, then
about 20 minutes for the own checks, their bad inputs and the views.

## Tools

The project needs the installed tools below. They are not part of the
repository.

| Tool                    | Use                                           |
|-------------------------|-----------------------------------------------|
| `signoff`               | the project's sign-off command                |
| OpenROAD-flow-scripts   | synthesis, floorplan, placement, routing      |
| Yosys with `read_slang` | synthesis front end                           |
| Verilator, Icarus       | bench, scan and four-state simulation         |
| KLayout                 | layout pictures, GDS                          |
| Python 3                | reference model and case generator            |
| IHP SG13G2 PDK          | cells, SRAM macros, rules                     |

## Layout of the repository

| Folder        | Contents                                               |
|---------------|--------------------------------------------------------|
| `doc/`        | specification, interface, design review                |
| `rtl/`        | SystemVerilog, one module per file                     |
| `tb/`         | self-checking testbench                                |
| `model/`      | Python reference model, decoder, case generator        |
| `tests/cases/`| bench inputs and expected words, made by the model     |
| `constraints/`| SDC by mode                                            |
| `flow/`       | ORFS configuration and hook scripts                    |
| `signoff/`    | sign-off configuration, locked limits, open items      |
| `runs/`       | table of runs, run records, layout picture             |
