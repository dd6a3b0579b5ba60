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

Slices in orange (Y), yellow (Co) and purple (Cg), shared units in blue,
SRAM pin registers in red, macros dark. The picture is still the placed
database of run r010, the four-lane design on its larger outline, and
will be drawn again from the first complete two-lane run.

## Targets and results

Each figure names the run that measured it and the commit it ran on.
Runs r011 and r012 took the two-lane design to the ECO stage, and the
sign-off command timed r012 with `--only timing`
(`runs/r012_closure.rst`). The outline was derived from r011 and frozen
at `9b82c02` (`runs/r011_two_lanes.rst`). Rows marked open have not yet
been measured on the two-lane design.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Setup at slow, func | 9.433 ns, slack >= 0 | +0.303 ns | r012 | `9b82c02` |
| Setup at slow, shift | 40 ns, slack >= 0 | +1.618 ns | r012 | `9b82c02` |
| Hold at fast | slack >= 0 | +0.041 ns | r012 | `9b82c02` |
| Constrained ports and endpoints | pass | pass | r012 | `9b82c02` |
| Clock insertion, slow | <= 2.7 ns | 2.130 ns | r012 | `9b82c02` |
| Clock skew, slow | <= 0.6 ns | 0.402 ns | r012 | `9b82c02` |
| Global route overflow, routing violations | 0 | 0, 0 | r012 | `9b82c02` |
| Standard cells, after ECO | | 1.161 mm2 | r012 | `9b82c02` |
| Utilization | 53% | 53.0% routed | r012 | `9b82c02` |
| Cells after synthesis | about 32,000 (ceiling 64,000) | 39,538 | r011 | `a47262c` |
| Die and aspect ratio | 1.6 | 2770.08 x 1731.24 um, 1.60006 | r012 | `9b82c02` |
| First pass of a tile, worst of the workload run | <= 16,384 cycles | 12,505 cycles | bench, recorded in r011 | `b441fc1` |
| Port-register window, slow | <= 0.4 ns | open | | |
| Static IR drop per rail | <= 2% | open | | |
| Power, workload run (estimate) | | open | | |
| Slew, capacitance, fanout | Liberty limits | open | | |
| DRC, kit deck with extra rules and density | 0 | open | | |
| LVS, equivalence, RTL match, gate-level bench | pass | open | | |
| Mutants, all / control | sign-off command's | open | | |
| Coverage, lines / branches | sign-off command's | open | | |
| Timing models against extracted timing | `make views-check` | open | | |
| Two abutted instances, setup at slow / hold at fast | slack >= 0 | open | | |

The sign-off command's min and max RC corners are the kit's nominal
extraction scaled by 0.88 and 1.12, so the fast and slow wire figures
are estimates. `runs/signoff.csv` still holds the figures that run r010
recorded for the four-lane design.

## Status

Closed:

- The specification, interface and review table at two lanes (`doc/`),
  with the 16,384-cycle bound and the test port's half-word mask.
- The RTL at `LANES` = 2, frozen again at `9b82c02` with the outline
  derived from run r011.
- The self-checking bench at two lanes, with its coefficient-buffer
  monitor and its probes, the Python model and cases, and the mutant
  draw and coverage in CI.
- The control mutant that lived in runs r009 and r010
  (`rtl/row_lift.sv:166`) is proved equivalent by induction
  (`make formal`, in CI and in the own checks).
- The published pin order (`flow/dabchick_enc.pins`), placed from and
  checked against.
- Metal fill by the kit's fill rules in the final GDS.
- The difference between runs r009 and r010 is explained. The resize
  stage removed freed tie nets in the order of their handles, which
  follows the size of the environment. It now removes them in id order,
  and `make stage-repeat` reruns the stage at several environment sizes.
- `make abutment-check` places two instances of the final GDS edge to
  edge and runs the kit's DRC across the seam.
- `signoff/pending` is empty.

Open:

- No whole `make signoff` has run on the two-lane design. DRC, LVS,
  static drop, power, the gate-level bench, equivalence, the own checks,
  the views check and the abutment check were last run on the four-lane
  design (r010).
- The ECO hold margin of 0.08 ns and the id-order tie removal
  (`d119995`) came after run r012 and are not yet confirmed by a run.
- The worst setup path of r012 (+0.303 ns) runs from `coder_write` in the
  Co slice to the residual buffer's data registers. That select fans out
  to 64 data bits along 770 um of the macro edge in half a period, and
  it was left unchanged.
- The worst hold path of r012 (+0.041 ns at fast) is the test port's
  input registers behind `mbist_wdata`, whose budget allows 0 ns of input
  delay.
- The kit's density rules have not been run in a recorded run.
- The slow and fast SPEF files and sign-off's RC corners scale the kit's
  nominal extraction by 1.12 and 0.88, and power uses the activity of a
  simulation without gate delays, so these figures are estimates.
- The fast corner takes the SRAM Liberty at -55 C with the standard
  cells at -40 C.
- The timing models of runs r009 and r010 gave setup and hold as single
  values at an input transition of zero, and on the database of r009 a
  0.1 ns input transition moved the flat figures by up to 0.06 ns at
  slow. The current limits of the models are in the integration notes,
  section 5.
- The equivalence and RTL checks compare with `scan_en` and `test_mode`
  low. `make scan-sim` shifts a pattern through every chain of the final
  netlist, and scan capture is neither simulated nor constrained.
- The tied SRAM BIST pins and the SRAM enables held low under `scan_en`
  are not covered by a bench run (review item R7).
- The chain order (`scan_chains.txt`) is written beside the flow's
  netlists and is not among the hand-off views.
- The layout pictures are those of run r010.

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
| `make cts`, `route`, `final` | clock tree, routing, fill and GDS                 |
| `make eco`            | last slew, fanout and hold repairs on the routed database, GDS |
| `make stage-repeat`   | reruns the resize stage at several environment sizes     |
| `make own-checks`     | scan shift, four-state, clock, floorplan and formal checks on the final design |
| `make own-checks-bad` | runs each own check on a bad input, which it must fail   |
| `make flow-image`, `routed-image` | placed and routed pictures                   |
| `make views`          | writes the hand-off views into `build/views`             |
| `make views-check`    | models against flat timing, and an abutted pair          |
| `make abutment-check` | two instances of the final GDS edge to edge, DRC across the seam |
| `make signoff`        | rebuilds what changed to GDS, runs `signoff`, the own checks, their bad inputs and the views check |

Each stage saves its database and restarts only when the content of its
inputs changes. `make signoff SIGNOFF_ARGS=--record` also writes the
run's figures to `runs/signoff.csv`, which the sign-off command compares
on later runs. From a clean checkout, run r009 took about 40 minutes
to the GDS, and the kit's DRC deck took 63 minutes of the sign-off
command's run in r010.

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
