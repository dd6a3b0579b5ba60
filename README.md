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

Release 1.0 is commit ffd75a4 and release 1.0.1 is commit 1bcfb87, with
the same layout and new views (`doc/release.rst`). Release 1.1 adds an
error-cause register (ERROR at 0x08, the clear mask ERROR_CLEAR at 0x09)
and the count-out of refused tiles. It is built as a functional ECO on
the routed database of 1.0.1, with its pins, outline and placement kept.
Both releases stand at `SIGNOFF OPEN`, open on one TopMetal2 density
rule alone, which the chip judges (run r020, section "Release 1.1"
below).

<img src="runs/eco_1_1_area_r019.png" alt="Area changed by the ECO of release 1.1" width="480">

The routed GDS of release 1.1 around the densest cluster of new cells,
filled in yellow: 110 of the 212 new cells. Runs r019 (commit 54a0002)
and r020 (commit a1c2db6) drew this picture byte for byte alike
(`runs/r020_release_1_1.rst`, section 3).

## Targets and results

Each figure comes from run r016, a `make signoff SIGNOFF_ARGS=--record`
on a clean clone of commit 1bcfb87 whose build folder began empty
(`runs/r016_release.rst`). Its routed database is that of run r015
(release 1.0) byte for byte, and every sign-off figure equals r015's. The sign-off command's verdict is
`SIGNOFF OPEN`: every check passes except one global density rule of
the kit's deck, TopMetal2's (TM2.c), which stands in `signoff/pending`
as a fault of the command's judgement of a block (`tool:`), with
`make top-layer-check` in its place. The macro is therefore not signed
off by the command's own verdict.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Setup at slow, func | 9.433 ns, slack >= 0 | +0.342 ns | r016 | `1bcfb87` |
| Setup at slow, shift | 40 ns, slack >= 0 | +1.664 ns | r016 | `1bcfb87` |
| Hold at fast, both modes | slack >= 0 | +0.071 ns | r016 | `1bcfb87` |
| Constrained ports and endpoints, exceptions | pass | pass | r016 | `1bcfb87` |
| Clock insertion, slow | <= 2.7 ns | 2.087 ns | r016 | `1bcfb87` |
| Clock skew, slow | <= 0.6 ns | 0.410 ns | r016 | `1bcfb87` |
| Port-register window, slow | <= 0.4 ns | 0.144 ns | r016 | `1bcfb87` |
| Slew, capacitance, fanout | Liberty limits | 0 pins over | r016 | `1bcfb87` |
| Global route overflow, routing violations | 0 | 0, 0 | r016 | `1bcfb87` |
| Static IR drop, VDD / VSS | <= 2% | 0.078% / 0.070% | r016 | `1bcfb87` |
| Power, workload run (estimate) | | 66.80 mW | r016 | `1bcfb87` |
| Cells after synthesis | about 32,000 (ceiling 64,000) | 39,531 | r016 | `1bcfb87` |
| Standard cells after ECO, without fill and decap | | 57,721, 1.161 mm2 | r016 | `1bcfb87` |
| Utilization | 53% | 53.0% | r016 | `1bcfb87` |
| Die and aspect ratio | 1.6 | 2770.08 x 1731.24 um, 1.60006 | r016 | `1bcfb87` |
| First pass of a tile, worst of the workload run | <= 16,384 cycles | 12,505 cycles | r016 | `1bcfb87` |
| DRC, kit deck with extra rules | 0 | 0 | r016 | `1bcfb87` |
| Density, kit deck | global and window rules | Activ 36.38% (min 35%) met; TopMetal2 0% (min 25%) open, `tool:` | r016 | `1bcfb87` |
| TopMetal2 and TopVia2 left free (own check for TM2.c) | no shape | none | r016 | `1bcfb87` |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | r016 | `1bcfb87` |
| Mutants, all / control | 85% / 70% | 100% / 95% | r016 | `1bcfb87` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | r016 | `1bcfb87` |
| Own checks and their bad inputs | pass | pass | r016 | `1bcfb87` |
| Timing models against flat extracted timing, both with the sign-off derates (5% early and late on cells and nets, the model's as in integration notes 2.1), every figure at every index point and every midpoint between them, three corners | 3% of flat | miss: at the index points every figure within 3%; between them, beyond 3% at slow / typ / fast, setup 3 / 7 / 37, hold 100 / 107 / 62, delays 0 / 0 / 0, output transitions 57 / 148 / 221; worst setup 3.0 ps on -7.6 ps (39.5%, `mbist_bm[1]`, slow), hold 2.0 ps on 0.4 ps (500%, `reg_wdata[12]`, slow), delay 2.9% (`reg_rdata[23]`, fast), transition 37.4 ps (6.6%, `mbist_rdata[7]`, fast) | r020 | `a1c2db6`, judged at `017abd2` |
| Two abutted instances, setup at slow / hold at fast, with 0.28 ns of neighbour skew | slack >= 0 | +5.534 / +0.010 ns flat, +5.531 / +0.014 ns with the models | r016 | `1bcfb87` |
| Antenna figures of the LEF view against the final database | every signal pin, within 1e-6 um2 | 370 pins | r016 | `1bcfb87` |
| Scan shift from the STIL view, SRAM enables under `scan_en`, tied SRAM pins | pass | 8 chains, 56 enables low, 1,307 tied bits | r016 | `1bcfb87` |
| Power-up and scan-test sequences, RTL and final netlist | tile matches | pass | r016 | `1bcfb87` |
| Seam DRC of two abutted instances | 0 markers from the seam | 0 | r016 | `1bcfb87` |

The sign-off command's min and max RC corners are the kit's nominal
extraction scaled by 0.88 and 1.12, so the fast and slow wire figures
are estimates. Runs r017 (commit da57530) and r020 (commit a1c2db6,
on a new machine), each a `make signoff` from a clean clone with an
empty build folder, rebuilt 1.0.1 with every figure that the command
records equal to r016's, and the same verdict. The row of the timing
models gives r020's figures as the views check of commit 017abd2 judges
them, at 3% of flat on every figure; it stands in `signoff/pending`
as an unmet own check (`views_check`).

### Release 1.1

Run r020 built release 1.1 on the database of 1.0.1 in the same `make
signoff`, from the same empty build folder, and judged it with
`signoff/dabchick_enc_1_1.toml`. The sign-off command gave `SIGNOFF
OPEN`: 30 checks passed, `frozen`, `rebuilt` and `goals` among them, and
only the TM2.c `tool:` row is open, as for 1.0.1. The ECO's layout step
gave the counts of run r019 (commit 54a0002) and the same picture. The
figures of 1.1 rest on the same estimates as those of 1.0.1. Record:
`runs/r020_release_1_1.rst`; `runs/signoff.csv` holds the figures that
the command recorded for both releases in r020. `.ci/run` passed on a clean clone
of commit d509456 with an empty HOME in 1,773 s.

| Target | Limit or goal | 1.0.1 | 1.1 | Run | Commit |
|---|---|---|---|---|---|
| Setup at slow, func / shift | slack >= 0 | +0.342 / +1.664 ns | +0.284 / +1.659 ns | r020 | `a1c2db6` |
| Hold at fast, both modes | slack >= 0 | +0.071 ns | +0.064 ns | r020 | `a1c2db6` |
| Clock insertion / skew at slow (clk) | <= 2.7 / 0.6 ns | 2.087 / 0.410 ns | 2.091 / 0.410 ns | r020 | `a1c2db6` |
| Port-register window (clk) | <= 0.4 ns | 0.144 ns | 0.145 ns | r020 | `a1c2db6` |
| Clock-pin slew, typical | <= 150 ps | 90.8 ps | 143.6 ps | r020 | `a1c2db6` |
| Power, workload run (estimate) | | 66.80 mW | 67.01 mW | r020 | `a1c2db6` |
| Cells after synthesis / placed / registers | | 39,531 / 57,721 / 9,938 | 39,966 / 57,851 / 9,979 | r020 | `a1c2db6` |
| Ports, pins, pin order, outline, placement against 1.0.1 (`frozen`) | unchanged | | unchanged | r020 | `a1c2db6` |
| Cells added / removed / moved / resized (goals) | <= 1,400 / 700 / 0 / 20 | | 138 / 15 / 0 / 0 | r020 | `a1c2db6` |
| Nets rerouted (goal) | <= 400 | | 369 | r020 | `a1c2db6` |
| DRC, LVS, equivalence, RTL match, gate-level bench | pass | pass, TM2.c open (`tool:`) | pass, TM2.c open (`tool:`) | r020 | `a1c2db6` |
| Abutted pair, hold margin at 0.28 ns skew, flat / models | slack >= 0 | +0.010 / +0.014 ns | +0.007 / +0.011 ns | r020 | `a1c2db6` |
| Timing models within 3% of flat, between the index points, setup / hold / delays / transitions beyond 3% at slow, typ, fast | 3% of flat | miss: 3, 7, 37 / 100, 107, 62 / 0, 0, 0 / 57, 148, 221 | miss: 3, 6, 25 / 92, 86, 37 / 0, 0, 0 / 58, 148, 221 | r020 | `a1c2db6`, judged at `017abd2` |
| Own checks on the ECO's database and GDS | pass | pass | pass | r020 | `a1c2db6` |

The goals are the ECO's own targets, set from the synthesized patch
before its first layout run (`signoff/dabchick_enc_1_1.toml`). The ECO
holds every wire that the patch does not need to change, lets swept
cells of a copied gate's master take that gate in place, and moves new
cells to free Metal2 (`doc/release.rst`, section 8.1).

The margins of 1.0.1 are not all kept, and all stay within the
specification's limits: setup at slow lost 58 ps, because the net that
`_29045_` drives on the worst path gained 9 fF in the ECO's routing and
the launch clock arrives 9 ps later; clock-pin slew rose by 53 ps to
143.6 ps, at five new `cfg_clk` flops on an existing leaf 530 to 650 um
away; hold at fast lost 7 ps on the path whose capture leaf takes two
new flops; the hold margin of the abutted pair fell by 3 ps, for a cause
not traced (`runs/r020_release_1_1.rst`, section 4).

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
  written and timed in a session of its own. Their setup and hold tables
  hold the macro's own 5% derates, and their delay arcs take the chip's
  (integration notes, section 2.1). Two abutted instances timed with
  the models and flat agree within 4 ps on the pixel chain, with a
  tolerated neighbour skew of 0.28 ns (section 2.2). The models' own
  figures are held to flat at 3% (open, below).
- Antenna figures on every signal pin of the LEF view, from the final
  database, checked against it by `make antenna-check` (section 6.1).
- The scan chains as a STIL view, traced from the final netlist and held
  to the flow's chain list. `make scan-sim` runs its test setup and
  shift, and fails if an SRAM enable rises while `scan_en` is high.
  `make sram-tie-check` holds every tied SRAM pin to its value (review
  item R7).
- `make sequence-sim` runs the power-up and scan-test sequences of the
  integration notes on RTL and the final netlist, each with a tile that
  matches the reference.
- `make abutment-check` places two instances of the final GDS edge to
  edge and runs the kit's DRC across the seam, in the own checks.
- The integration notes: pin order, timing between instances, resets
  and test, the SRAM test port, scan chains, power feed, fill and
  density, views and estimates.
- Release 1.0 at commit ffd75a4, judged by run r015, and release 1.0.1
  at commit 1bcfb87, judged by run r016 (`doc/release.rst`), each from a
  clean checkout with an empty build folder: `SIGNOFF OPEN`, with only
  the `tool:` row below open. 1.0.1 keeps the routed database of 1.0
  byte for byte.
- Release 1.1 in RTL, model and benches, as `eco/release_1_1.patch` on a
  copy of the sources: the error-cause register, the clear mask and the
  count-out, with the specification, interface and review rows U1 to U4
  and V1 to V5. The bench's twelve runs pass on the patched RTL and, in
  the sign-off command's `gatesim`, on its synthesized and final
  netlists; mutants 100% / 95% and coverage 100% / 100% on the patched
  RTL (commit b50fb9d).
- The ECO as scripted stages (`make release-1-1`): the patched RTL
  through the flow's synthesis, every reused net proved equal by Yosys
  (`make bad-eco-proof` shows unequal pairs rejected), new flops stitched
  at the ends of chains 2 and 7, placement in free space with every
  start cell fixed, swept cells reused in place, new cells moved to
  free Metal2, repair on the patch's nets, routing of the patch's nets
  with every other wire held (`make bad-eco-splice` shows the DEF splice
  refusing its bad inputs), fill and GDS. Ports, pins, pin order,
  outline and placement of 1.0.1 are kept (`frozen`), every goal of the
  ECO is met (369 rerouted nets against 400), and `make signoff` builds
  and judges both releases from a clean checkout (r020).
- Release 1.1, judged by run r020 at commit a1c2db6: `SIGNOFF OPEN`,
  with only the `tool:` row of TM2.c open, as for 1.0.1.
- The own checks and the pair check on the ECO's database and GDS
  (`make checks-1-1`).

Open:

- Release 1.1 keeps every limit but not every margin of 1.0.1: setup at
  slow lost 58 ps, hold at fast 7 ps, clock-pin slew rose by 53 ps to
  143.6 ps of 150 ps, and the hold margin between abutted instances fell
  from 10 to 7 ps (`runs/r020_release_1_1.rst`, section 4). The routed
  length of the `cfg_clk` leaf behind the slew was not measured, and the
  causes of the shift-mode and pair losses were not traced.
- The crossing of the cause bits is checked for structure by the
  sign-off command and in simulation by the bench; no proof covers the
  read-latency bound of four `cfg_clk` edges.
- TopMetal2 density is 0% against 25% (`signoff/pending`, TM2.c). The
  specification leaves TopMetal2 to the chip, which must fill it over
  the macro, and the sign-off command judges it over the block alone.
  The row is marked as a fault of that judgement (`tool:`), and
  `make top-layer-check` stands in for it: the final GDS holds no shape
  on TopMetal2 or TopVia2. Because of this row the verdict is
  `SIGNOFF OPEN`, not `SIGNOFF PASS`.
- The worst setup path (+0.342 ns in 1.0.1, +0.284 ns in 1.1) runs from
  `coder_write` in the Co slice to the residual buffer's data registers,
  a select that fans out to 64 data bits along 770 um of the macro edge
  in half a period.
- The timing models miss the 3% of the statement of work between their
  index points (`signoff/pending`, `views_check`). `make views-check`
  holds every figure, setup, hold, delay and output transition, to 3%
  of flat timing at three corners. At the index points every figure is
  within 3%; between them, in run r020, 1.0.1's models have setup 3 / 7
  / 37, hold 100 / 107 / 62, delays 0 / 0 / 0 and output transitions
  57 / 148 / 221 figures beyond 3% at slow / typ / fast, and 1.1's
  setup 3 / 6 / 25, hold 92 / 86 / 37, delays 0 / 0 / 0 and output
  transitions 58 / 148 / 221. The setup and hold misses lie on figures under 150 ps and are
  at most 4.0 ps off; the worst transition is 37.4 ps (6.6%) off,
  `mbist_rdata[7]` at 0.96 pF, fast (integration notes, section 6). On
  the code chain of the abutted pair the models give 25 ps less setup
  slack at slow than flat, on the safe side, for a cause not traced.
- The antenna check holds the by-layer figures of 35 side pins only to
  their sum on the top layer, and no chip-level antenna tool has read
  the LEF view. Only the shift simulation's own parser has read the
  STIL view.
- The slow and fast SPEF files and sign-off's RC corners scale the kit's
  nominal extraction by 1.12 and 0.88, and power uses the activity of a
  simulation without gate delays, so these figures are estimates.
- The fast corner takes the SRAM Liberty at -55 C with the standard
  cells at -40 C.
- The equivalence and RTL checks compare with `scan_en` and `test_mode`
  low. `make scan-sim` shifts a pattern through every chain of the final
  netlist, and scan capture is neither simulated nor constrained. Two
  neighbouring cells swapped in the STIL view shift the same bits, and
  only the netlist trace of `scan-sim` finds them.
- The sequence runs drive one instance, so the 16-cycle flush of a row
  of four is derived, not simulated, and they carry no gate delays.
- The decap cells add 84,383 instances. On an idle machine the route
  stage then took 27 minutes against 18, and the ECO 24 against 10. A
  whole `make signoff` from an empty build folder took 2 hours 21
  minutes in run r016 (1.0.1 alone) and 6 hours 7 minutes in run r020
  (both releases, on a new machine, with routing 49 minutes).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, the sign-off command's checks `lock`,
`design`, `bench`, `mutants` and `coverage` on release 1.0.1 and on the
patched sources of release 1.1, the bench with its probes,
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
| `make eco`            | last slew, fanout and hold repairs on the routed database, the diodes of input ports and SRAM pins, then Activ and metal fill in the GDS |
| `make stage-repeat`   | reruns the resize stage at several environment sizes     |
| `make own-checks`     | scan shift, four-state, clock, floorplan, formal, abutment, top-layer, SRAM tie, sequence and GDS antenna checks on the final design |
| `make own-checks-bad` | runs each own check on a bad input, which it must fail   |
| `make flow-image`, `routed-image` | placed and routed pictures                   |
| `make views`          | writes the hand-off views into `build/views`             |
| `make views-check`    | every figure of the models against 3% of flat timing with the sign-off derates, an abutted pair, and the LEF's antenna figures |
| `make scan-sim`       | test setup and shift of the STIL chain view on the final netlist, SRAM enables watched |
| `make sram-tie-check` | every tied SRAM pin of the final netlist at its value    |
| `make sequence-sim`   | the power-up and scan-test sequences of the integration notes, RTL and netlist |
| `make abutment-check` | two instances of the final GDS edge to edge, DRC across the seam |
| `make top-layer-check`| the final GDS holds no shape on TopMetal2 or TopVia2, the chip's layers |
| `make antenna-gds-check` | a stricter copy of the kit's antenna deck on the final GDS, where a driver or diode protects a gate only from the layer that joins them |
| `make signoff`        | rebuilds what changed to GDS for both releases, runs `signoff` on each and beside it the views check, the own checks and their bad inputs |
| `make eco-source`     | applies `eco/release_1_1.patch` to a copy of the sources in `build/eco/source` |
| `make eco-synth`, `eco-patch`, `eco-layout` | the ECO of release 1.1: synthesis of the patched RTL, the proved patch, placement, repair, routing, fill and GDS |
| `make release-1-1`    | all ECO stages of release 1.1                            |
| `make checks-1-1`     | own checks and views of release 1.1, in the patched copy |
| `make signoff-1-1`    | `signoff` on release 1.1 with its checks beside it       |
| `make eco-image`, `eco-paths` | picture of the changed area; worst paths through the new cells |
| `make bad-eco-proof`  | the ECO's equivalence proof on a bad input, which it must reject |
| `make bad-eco-splice` | the ECO's DEF splice on a good pair and three bad inputs, which it must refuse (`tests/cases/eco_splice_*`; the list of released nets is `eco_splice_released.txt`) |

Each stage saves its database and restarts only when the content of its
inputs changes. `make signoff SIGNOFF_ARGS=--record` also writes the
run's figures to `runs/signoff.csv`, which the sign-off command compares
on later runs. The views, the own checks and their bad inputs run
beside the sign-off command in two lines, one for the views and one for
the other checks. In run r016 the flow took 78 minutes from an empty
build folder to the filled GDS on six threads, the sign-off command 63
minutes, 62 of them in the kit's DRC deck, and both side lines finished
within it. In run r017, which builds and judges both releases, the flow
of 1.0.1 took 63 minutes, the ECO of 1.1 36 minutes beside the sign-off
of 1.0.1, the sign-off of 1.1 68 minutes, and the whole command 2 hours
48 minutes.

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
| KLayout                 | layout pictures, GDS, abutment DRC, antenna deck |
| Python 3                | reference model and case generator            |
| IHP SG13G2 PDK          | cells, SRAM macros, rules                     |

## Layout of the repository

| Folder        | Contents                                               |
|---------------|--------------------------------------------------------|
| `doc/`        | specification, interface, design review, integration notes, release note |
| `rtl/`        | SystemVerilog, one module per file                     |
| `eco/`        | the patch of release 1.1 to RTL, model and benches     |
| `tb/`         | self-checking testbench                                |
| `model/`      | Python reference model, decoder, case generator        |
| `tests/cases/`| bench inputs and expected words, made by the model     |
| `formal/`     | induction proof of the `row_lift` feed mutant          |
| `constraints/`| SDC by mode                                            |
| `flow/`       | ORFS configuration and hook scripts                    |
| `scripts/`    | check, view and simulation scripts                     |
| `signoff/`    | sign-off configurations of both releases, locked limits, open items |
| `runs/`       | table of runs, run records, layout picture             |
