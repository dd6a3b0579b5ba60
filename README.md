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
registers in red, macros dark (run r004, detailed placement).

## Targets and results

The figures below come from the runs named in the last column, recorded
in `runs/`. Every flow run listed uses the RTL of commit `be2b037`. Run
`next` used the flow scripts of `bda3558` and had the whole sign-off run
but DRC; run `fix` (scripts of `1797ed0`) was rebuilt from the clock tree
on the same placement and had the timing, electrical, routing and antenna
checks run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at slow (func) | 9.433 ns, WNS >= 0 | +0.158 ns | `fix`, sign-off `slack` |
| Hold at fast, both modes | >= 0 | +0.011 ns | `fix`, sign-off `slack` |
| Configuration clock | 20 ns | met | `fix`, sign-off `slack` |
| First pass of a tile | <= 12,288 cycles | 10,425 cycles | bench `workload`, run `next` |
| Cells after synthesis (estimate) | about 32,000 (ceiling 64,000) | 44,630 | r004 |
| Utilization | 53% | 54.5% routed; frozen outline gives 52.9% | `next`, r006 |
| Aspect ratio | 1.6 | 1.6000 (2782.08 x 1738.80 um); frozen 2824.32 x 1765.26 um | `next`, r006 |
| Clock insertion, slow | <= 2.7 ns | 2.159 ns | `fix`, `make clock-check` |
| Clock skew, slow | <= 0.6 ns | 0.463 ns | `fix`, `make clock-check` |
| Port-register window | <= 0.4 ns | 0.307 ns (clk), 0.164 ns (cfg_clk, `next`) | `fix`, `make clock-check` |
| Static IR drop per rail | <= 2% | VDD 0.08%, VSS 0.09% | `next`, sign-off `ir` |
| Power, workload | | 60.7 mW | `next`, sign-off `ir` |
| Slew, capacitance, fanout | Liberty limits | 10 port buffers over capacitance, 7 pins over slew, 7 scan ports unbuffered | `fix`, sign-off `electrical` |
| DRC, kit deck | 0 | not judged (run ended before the extra rule sets finished) | `next` |
| Routing DRC, antennas | 0 | 0, 0 | `fix` |
| LVS, equivalence, RTL match | pass | pass | `next` |
| Gate-level bench, crossings, structure | pass | pass | `next` |
| Bench, mutants, coverage | pass | pass; 2 mutant survivors, 2 branch arms uncovered (the `test_mode` reset bypass) | `next` |
| Liberty within 3% of extracted timing | 3% | not built yet | |

The design is not signed off. `signoff/pending` lists every open item
with its figure. There is one level, so flat timing equals the level's
timing.

## Status

Closed: the specification and review table (`doc/`), the Python model
and cases, the full RTL at size (four lanes), the self-checking bench with
eight runs that pass on the RTL and on the design as Yosys reads it, the
mutant draw and coverage in CI, the constraints by mode, and the flow from
synthesis to GDS with the project's own floorplan, pin, grid, scan,
clock-tree and repair scripts.

RTL freeze is declared at commit `be2b037`. The routed standard cells
take 1.258 mm2 and the macros 1.338 mm2, so 53% utilization and a width of
1.6 times the height give a core of 4.90 mm2, that is a die of
2824.32 x 1765.26 um (463 rows, core 2804.16 um wide, which keeps the two
SRAM strips). The flow now uses this outline; the runs listed above used
the die of 2782.08 x 1738.80 um derived from the placed area.

Open: the electrical limits on four output-port buffers and the
unbuffered scan inputs, a DRC verdict from the kit's deck, a sign-off run
that finishes and records `runs/signoff.csv`, a run on the frozen outline,
the hand-off views (LEF, Liberty at three corners, SPEF, SDC), and one
complete `make signoff` from a clean checkout, which has not been run yet.
The own checks pass on run `next`: scan shift through all eight chains,
the four-state check, the clock check and the floorplan check.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, the sign-off command's checks `lock`, `design`,
`bench`, `mutants` and `coverage`, and the flow through global placement
with its constraint, floorplan and early sign-off checks.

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
| `make scan-sim`, `x-check`, `clock-check` | the project's own checks             |
| `make signoff`        | rebuilds what changed to GDS, runs `signoff` and the own checks |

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
