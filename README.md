# Dabchick-ENC

Dabchick-ENC is a 64x64-tile progressive wavelet image encoder, built as an
arrayable hard macro (`dabchick_enc`) on IHP SG13G2 for a 106 MHz core
clock. Four instances are abutted in a row. Pixels arrive on a valid-only
chain at the west edge and leave east four cycles later. The instance
whose ID matches a tile converts it to YCoCg-R, runs a three-level 5/3
lifting transform per component, quantizes each subband and codes it
with RLGR1. Up to two upgrade passes then send refinement bits. Code
leaves as tagged 32-bit words in empty slots of a second chain.

Each component slice holds its own coefficient and residual buffers, so
the macro contains seven kit SRAMs. Two column lanes per component
(`LANES` = 2) run the column passes, each strip in two halves, and write
half words through the coefficient buffers' bit mask. The SRAM test port
carries a matching half-word mask (`mbist_bm[1:0]`). A tile's first pass
completes within 16,384 cycles.

<img src="runs/layout.png" alt="Placed layout" width="640">

The placed database of run r015 (commit ffd75a4), equal byte for byte to
that of run r014. Slices in orange (Y), yellow (Co) and purple (Cg),
shared units in blue, SRAM pin registers in red, macros dark. The routed
layout of r015 is in `runs/routed.png`.

Release 1.0 is commit ffd75a4 (`doc/release.rst`).

## Targets and results

Each figure comes from run r015, a `make signoff SIGNOFF_ARGS=--record`
on a clean clone of commit ffd75a4 whose build folder began empty
(`runs/r015_release.rst`). The sign-off command's verdict is
`SIGNOFF OPEN`: every check passes except one global density rule of
the kit's deck, TopMetal2's (TM2.c), which stands in `signoff/pending`
as a fault of the command's judgement of a block (`tool:`), with
`make top-layer-check` in its place. The macro is therefore not signed
off by the command's own verdict.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Setup at slow, func | 9.433 ns, slack >= 0 | +0.342 ns | r015 | `ffd75a4` |
| Setup at slow, shift | 40 ns, slack >= 0 | +1.664 ns | r015 | `ffd75a4` |
| Hold at fast, both modes | slack >= 0 | +0.071 ns | r015 | `ffd75a4` |
| Constrained ports and endpoints, exceptions | pass | pass | r015 | `ffd75a4` |
| Clock insertion, slow | <= 2.7 ns | 2.087 ns | r015 | `ffd75a4` |
| Clock skew, slow | <= 0.6 ns | 0.410 ns | r015 | `ffd75a4` |
| Port-register window, slow | <= 0.4 ns | 0.144 ns | r015 | `ffd75a4` |
| Slew, capacitance, fanout | Liberty limits | 0 pins over | r015 | `ffd75a4` |
| Global route overflow, routing violations | 0 | 0, 0 | r015 | `ffd75a4` |
| Static IR drop, VDD / VSS | <= 2% | 0.078% / 0.070% | r015 | `ffd75a4` |
| Power, workload run (estimate) | | 66.80 mW | r015 | `ffd75a4` |
| Cells after synthesis | about 32,000 (ceiling 64,000) | 39,531 | r015 | `ffd75a4` |
| Standard cells after ECO, without fill and decap | | 57,721, 1.161 mm2 | r015 | `ffd75a4` |
| Utilization | 53% | 53.0% | r015 | `ffd75a4` |
| Die and aspect ratio | 1.6 | 2770.08 x 1731.24 um, 1.60006 | r015 | `ffd75a4` |
| First pass of a tile, worst of the workload run | <= 16,384 cycles | 12,505 cycles | r015 | `ffd75a4` |
| DRC, kit deck with extra rules | 0 | 0 | r015 | `ffd75a4` |
| Density, kit deck | global and window rules | Activ 36.38% (min 35%) met; TopMetal2 0% (min 25%) open, `tool:` | r015 | `ffd75a4` |
| TopMetal2 and TopVia2 left free (own check for TM2.c) | no shape | none | r015 | `ffd75a4` |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | r015 | `ffd75a4` |
| Mutants, all / control | 85% / 70% | 100% / 95% | r015 | `ffd75a4` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | r015 | `ffd75a4` |
| Own checks and their bad inputs | pass | pass | r015 | `ffd75a4` |
| Timing models against flat extracted timing | 3% or 5 ps | pass, three corners | r015 | `ffd75a4` |
| Two abutted instances, setup at slow / hold at fast | slack >= 0 | +5.534 / +0.010 ns flat, +5.675 / +0.055 ns with the models, with 0.28 ns of neighbour skew | r015 | `ffd75a4` |
| Seam DRC of two abutted instances | 0 markers from the seam | 0 | r015 | `ffd75a4` |

The sign-off command's min and max RC corners are the kit's nominal
extraction scaled by 0.88 and 1.12, so the fast and slow wire figures
are estimates. `runs/signoff.csv` holds the figures recorded by r015.

## Status

Closed:

- The two-lane design (`LANES` = 2, the count nearest the planned size),
  frozen at `9b82c02` with the outline derived from run r011, and its
  specification, interface and review table (`doc/`).
- Timing closure on that outline, with every margin of run r010 kept
  (runs r013 to r015).
- The self-checking bench at two lanes, with its coefficient-buffer
  monitor and its probes, the Python model and cases, and the mutant
  draw and coverage in CI.
- The control mutant that lives (`rtl/row_lift.sv:166`) is proved
  equivalent by induction (`make formal`).
- The published pin order (`flow/dabchick_enc.pins`), placed from and
  checked against.
- Metal and Activ fill in a fill stage of its own, and decap cells in
  every other row before detailed routing (`flow/decap.tcl`), which
  took Activ from 33.48% (r014) to 36.38% (r015) against the kit's
  minimum of 35%. The kit's DRC deck, its extra rules and every density
  rule but TopMetal2's pass.
- The resize stage is repeatable (`make stage-repeat` passes, and
  `make bad-stage-repeat` fails on the old tie-net order), and a clean
  clone builds the same database byte for byte (runs r013 to r015).
- Timing models with tables over input transition and load, each corner
  written and timed in a session of its own, checked against flat
  timing at every index point and between them at three corners, and
  two abutted instances timed with the models and flat, with a
  tolerated neighbour skew of 0.28 ns (integration notes, section 2.1).
- `make abutment-check` places two instances of the final GDS edge to
  edge and runs the kit's DRC across the seam, in the own checks.
- The integration notes: pin order, timing between instances, resets
  and test, the SRAM test port, scan chains, power feed, fill and
  density, views and estimates.
- Release 1.0 at commit ffd75a4 (`doc/release.rst`), judged by run r015
  from a clean checkout with an empty build folder: `SIGNOFF OPEN`, with
  only the `tool:` row below open.

Open:

- TopMetal2 density is 0% against 25% (`signoff/pending`, TM2.c). The
  specification leaves TopMetal2 to the chip, which must fill it over
  the macro, and the sign-off command judges it over the block alone.
  The row is marked as a fault of that judgement (`tool:`), and
  `make top-layer-check` stands in for it: the final GDS holds no shape
  on TopMetal2 or TopVia2. Because of this row the verdict is
  `SIGNOFF OPEN`, not `SIGNOFF PASS`.
- The worst setup path (+0.342 ns) runs from `coder_write` in the Co
  slice to the residual buffer's data registers, a select that fans out
  to 64 data bits along 770 um of the macro edge in half a period.
- The timing models read 45 ps more hold slack and 141 ps more setup
  slack than flat timing of the pair, because a model's checks carry no
  derate of the instance's own clock tree. Output transitions are not
  judged between index points, where the flat value follows the
  driver's own Liberty table.
- The slow and fast SPEF files and sign-off's RC corners scale the kit's
  nominal extraction by 1.12 and 0.88, and power uses the activity of a
  simulation without gate delays, so these figures are estimates.
- The fast corner takes the SRAM Liberty at -55 C with the standard
  cells at -40 C.
- The equivalence and RTL checks compare with `scan_en` and `test_mode`
  low. `make scan-sim` shifts a pattern through every chain of the final
  netlist, and scan capture is neither simulated nor constrained.
- The tied SRAM BIST pins and the SRAM enables held low under `scan_en`
  are not covered by a bench run (review item R7).
- The chain order (`scan_chains.txt`) is written beside the flow's
  netlists and is not among the hand-off views.
- The power-up and test-mode sequences of the integration notes are
  derived from the specification and the RTL, and the bench has not run
  those exact sequences.
- The decap cells add 84,383 instances. On an idle machine the route
  stage then took 27 minutes against 18, and the ECO 24 against 10, so
  a whole `make signoff` from an empty build folder took 2 hours 45
  minutes in run r015.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, the sign-off command's checks `lock`,
`design`, `bench`, `mutants` and `coverage`, the bench with its probes,
the four-state check and the induction proof each on the design and on
its bad inputs, and the flow through global placement with its
floorplan and early sign-off checks.

| Target                | What it does                                             |
|-----------------------|----------------------------------------------------------|
| `make cases`          | writes the bench cases in `tests/cases/` from the model  |
| `make model-test`     | runs the model's self-test                               |
| `make sim TEST=name`  | builds and runs one bench run in Verilator               |
| `make sim-probes`     | runs each bench check on a bad input, which it must fail |
| `make formal`         | induction proof of the `row_lift` feed mutant            |
| `make synth`          | synthesis in ORFS                                        |
| `make floorplan`      | floorplan, macro placement, grid and pins                |
| `make place`          | global and detailed placement                            |
| `make check-floorplan`| holds the placed design to the floorplan targets and the pin order |
| `make early`          | `signoff run --early` on the placed database             |
| `make cts`, `route`, `final` | clock tree, routing, filler cells and GDS         |
| `make eco`            | last slew, fanout and hold repairs on the routed database, then Activ and metal fill in the GDS |
| `make stage-repeat`   | reruns the resize stage at several environment sizes     |
| `make own-checks`     | scan shift, four-state, clock, floorplan, formal, abutment and top-layer checks on the final design |
| `make own-checks-bad` | runs each own check on a bad input, which it must fail   |
| `make flow-image`, `routed-image` | placed and routed pictures                   |
| `make views`          | writes the hand-off views into `build/views`             |
| `make views-check`    | models against flat timing, and an abutted pair          |
| `make abutment-check` | two instances of the final GDS edge to edge, DRC across the seam |
| `make top-layer-check`| the final GDS holds no shape on TopMetal2 or TopVia2, the chip's layers |
| `make signoff`        | rebuilds what changed to GDS, runs `signoff` and beside it the views check, the own checks and their bad inputs |

Each stage saves its database and restarts only when the content of its
inputs changes. `make signoff SIGNOFF_ARGS=--record` also writes the
run's figures to `runs/signoff.csv`, which the sign-off command compares
on later runs. The views, the own checks and their bad inputs run
beside the sign-off command. In run r015 the flow took 92 minutes from an
empty build folder to the filled GDS on six threads, while another
sign-off run shared the machine, and the kit's DRC deck took 65 minutes
of the sign-off command's run of 65 minutes.

## Tools

The project needs the installed tools below. They are not part of the
repository.

| Tool                    | Use                                           |
|-------------------------|-----------------------------------------------|
| `signoff`               | the project's sign-off command                |
| OpenROAD-flow-scripts   | synthesis, floorplan, placement, routing      |
| Yosys with `read_slang` | synthesis front end                           |
| SymbiYosys with Yices   | induction proof                               |
| Verilator, Icarus       | bench, scan and four-state simulation         |
| KLayout                 | layout pictures, GDS, abutment DRC            |
| Python 3                | reference model and case generator            |
| IHP SG13G2 PDK          | cells, SRAM macros, rules                     |

## Layout of the repository

| Folder        | Contents                                               |
|---------------|--------------------------------------------------------|
| `doc/`        | specification, interface, design review, integration notes, release note |
| `rtl/`        | SystemVerilog, one module per file                     |
| `tb/`         | self-checking testbench                                |
| `model/`      | Python reference model, decoder, case generator        |
| `tests/cases/`| bench inputs and expected words, made by the model     |
| `formal/`     | induction proof of the `row_lift` feed mutant          |
| `constraints/`| SDC by mode                                            |
| `flow/`       | ORFS configuration and hook scripts                    |
| `scripts/`    | check, view and simulation scripts                     |
| `signoff/`    | sign-off configuration, locked limits, open items      |
| `runs/`       | table of runs, run records, layout picture             |
