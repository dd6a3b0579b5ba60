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
The GDS of 1.0.1 and 1.1 break the kit's antenna rule at 13 gates,
twelve of them on input port nets. Releases 1.0.2 and 1.1.1 replace
them: the same logic and placement but for 226 inverters moved by up to
34 um, with a diode beside every gate on an input port's net, at every
SRAM input pin and at every gate that an SRAM output drives, added on
the routed database, and a stricter antenna check on the final GDS,
which both pass (`doc/release.rst`, section 9). Both stand at `SIGNOFF
OPEN`, open on one TopMetal2 density rule alone, which the chip judges
(run r021, below).

<img src="runs/diodes_r021.png" alt="Diodes above the pin edge of the Co coefficient buffer" width="640">

The routed GDS of release 1.0.2 (run r021) from x = 1240 to 1520 um and
y = 300 to 470 um, with the pin edge of the Co coefficient buffer at the
bottom: 126 antenna diodes filled in yellow, 125 of them placed by
`flow/diodes.tcl` and one by the router's repair (`make diode-image`).

<img src="runs/eco_1_1_area_r019.png" alt="Area changed by the ECO of release 1.1" width="480">

The routed GDS of release 1.1 around the densest cluster of new cells,
filled in yellow: 110 of the 212 new cells. Runs r019 (commit 54a0002)
and r020 (commit a1c2db6) drew this picture byte for byte alike
(`runs/r020_release_1_1.rst`, section 3).

## Targets and results

Each figure is that of release 1.0.2 and comes from run r021, a `make
signoff SIGNOFF_ARGS=--record` on a clean clone whose build folder began
empty at commit 2865c3e, and whose ECO stage and every step after it ran
again at commit 9a8c8ca, which changed only the ECO stage's antenna
repair (`runs/r021_antenna_diodes.rst`). The sign-off command's verdict
is `SIGNOFF OPEN`: every check passes except one global density rule of
the kit's deck, TopMetal2's (TM2.c), which stands in `signoff/pending`
as a fault of the command's judgement of a block (`tool:`), with
`make top-layer-check` in its place. The macro is therefore not signed
off by the command's own verdict.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Setup at slow, func | 9.433 ns, slack >= 0 | +0.174 ns | r021 | `9a8c8ca` |
| Setup at slow, shift | 40 ns, slack >= 0 | +1.596 ns | r021 | `9a8c8ca` |
| Hold at fast, both modes | slack >= 0 | +0.070 ns | r021 | `9a8c8ca` |
| Constrained ports and endpoints, exceptions | pass | pass | r021 | `9a8c8ca` |
| Clock insertion, slow | <= 2.7 ns | 2.176 ns | r021 | `9a8c8ca` |
| Clock skew, slow | <= 0.6 ns | 0.384 ns | r021 | `9a8c8ca` |
| Port-register window, slow | <= 0.4 ns | 0.140 ns | r021 | `9a8c8ca` |
| Slew, capacitance, fanout | Liberty limits | 0 pins over | r021 | `9a8c8ca` |
| Global route overflow, routing violations | 0 | 0, 0 | r021 | `9a8c8ca` |
| Static IR drop, VDD / VSS | <= 2% | 0.088% / 0.068% | r021 | `9a8c8ca` |
| Power, workload run (estimate) | | 67.02 mW | r021 | `9a8c8ca` |
| Cells after synthesis | about 32,000 (ceiling 64,000) | 39,531 | r021 | `9a8c8ca` |
| Standard cells after ECO, without fill and decap | | 60,313, 1.176 mm2, 2,597 of them diodes added by the ECO stage | r021 | `9a8c8ca` |
| Utilization | 53% | 53.3% | r021 | `9a8c8ca` |
| Die and aspect ratio | 1.6 | 2770.08 x 1731.24 um, 1.60006 | r021 | `9a8c8ca` |
| First pass of a tile, worst of the workload run | <= 16,384 cycles | 12,505 cycles | r021 | `9a8c8ca` |
| DRC, kit deck with extra rules | 0 | 0 | r021 | `9a8c8ca` |
| Density, kit deck | global and window rules | Activ 36.45% (min 35%) met; TopMetal2 0% (min 25%) open, `tool:` | r021 | `9a8c8ca` |
| TopMetal2 and TopVia2 left free (own check for TM2.c) | no shape | none | r021 | `9a8c8ca` |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | r021 | `9a8c8ca` |
| Mutants, all / control | 85% / 70% | 100% / 95% | r021 | `9a8c8ca` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | r021 | `9a8c8ca` |
| Own checks and their bad inputs | pass | pass | r021 | `9a8c8ca` |
| Antenna ratios on the final GDS, kit deck with a driver or diode counted only from the layer that joins it (`make antenna-gds-check`) | 0 markers (kit limits, cumulative 200) | 0 | r021 | `9a8c8ca` |
| Timing models against flat extracted timing, both with the sign-off derates (5% early and late on cells and nets, the model's as in integration notes 2.1), every figure at every index point and every midpoint between them, three corners | 3% of flat | miss: at the index points every figure within 3%; between them, beyond 3% at slow / typ / fast, setup 3 / 5 / 12, hold 109 / 133 / 132, delays 4 / 0 / 2, output transitions 59 / 158 / 220; worst setup 1.9 ps on 2.9 ps (65.5%, `mbist_bm[0]`, slow), hold 1.1 ps on -0.1 ps (1100%, `reg_wdata[12]`, fast), delay 84.7 ps (3.1%, `reg_rdata[12]`, slow), transition 37.4 ps (6.6%, `mbist_rdata[7]`, fast) | r021 | `9a8c8ca` |
| Two abutted instances, setup at slow / hold at fast, with 0.28 ns of neighbour skew | slack >= 0 | +5.538 / +0.007 ns flat, +5.534 / +0.011 ns with the models | r021 | `9a8c8ca` |
| Antenna figures of the LEF view against the final database | every signal pin, within 1e-6 um2 | 370 pins | r021 | `9a8c8ca` |
| Scan shift from the STIL view, SRAM enables under `scan_en`, tied SRAM pins | pass | 8 chains, 56 enables low, 1,307 tied bits | r021 | `9a8c8ca` |
| Power-up and scan-test sequences, RTL and final netlist | tile matches | pass | r021 | `9a8c8ca` |
| Seam DRC of two abutted instances | 0 markers from the seam | 0 | r021 | `9a8c8ca` |

The sign-off command's min and max RC corners are the kit's nominal
extraction scaled by 0.88 and 1.12, so the fast and slow wire figures
are estimates. The row of the timing models stands in `signoff/pending`
as an unmet own check (`views_check`).

The diodes cost 1.0.2 margin against 1.0.1 (run r020), and every figure
stays within the specification's limits (`runs/r021_antenna_diodes.rst`,
section 3): setup at slow fell from +0.342 to +0.174 ns on a new worst
path, `u_slice_y.u_refine.flight[0]` to the falling-edge register
`u_slice_y.u_resid_ram.req_q` in half a period, whose last net runs
377 um along the residual SRAM's pin edge, where the diodes' nets were
routed again, and now takes 95 fF for 70 fF; clock insertion rose by
89 ps to 2.176 ns, since the `clk` port net, with its diode, takes 174 fF
for 134 fF; shift setup fell by 68 ps and the pair's hold margin by
3 ps, for causes not traced.

### Release 1.1.1

Run r021 built release 1.1.1 on the database of 1.0.2 in the same `make
signoff` and judged it with `signoff/dabchick_enc_1_1.toml`; that
sign-off run was killed for lack of memory once and repeated alone. The
sign-off command gave `SIGNOFF OPEN`: 30 checks passed, `frozen`,
`rebuilt` and `goals` among them, and only the TM2.c `tool:` row is
open, as for 1.0.2. The ECO's diode step found every gate served and
added none. The figures of 1.1.1 rest on the same estimates as those of
1.0.2. Record: `runs/r021_antenna_diodes.rst`; `runs/signoff.csv` holds
the figures that the command recorded for both releases in r021.
`.ci/run` passed on a clean clone of commit 1483ee6 with an empty HOME
in 854 s, and on one of commit b19e532 in 825 s.

| Target | Limit or goal | 1.0.2 | 1.1.1 | Run | Commit |
|---|---|---|---|---|---|
| Setup at slow, func / shift | slack >= 0 | +0.174 / +1.596 ns | +0.174 / +1.596 ns | r021 | `9a8c8ca` |
| Hold at fast, both modes | slack >= 0 | +0.070 ns | +0.064 ns | r021 | `9a8c8ca` |
| Clock insertion / skew at slow (clk) | <= 2.7 / 0.6 ns | 2.176 / 0.384 ns | 2.176 / 0.384 ns | r021 | `9a8c8ca` |
| Port-register window (clk) | <= 0.4 ns | 0.140 ns | 0.141 ns | r021 | `9a8c8ca` |
| Clock-pin slew, typical | <= 150 ps | 90.3 ps | 123.1 ps | r021 | `9a8c8ca` |
| Power, workload run (estimate) | | 67.02 mW | 67.22 mW | r021 | `9a8c8ca` |
| Cells after synthesis / placed / registers | | 39,531 / 60,313 / 9,938 | 39,966 / 60,443 / 9,979 | r021 | `9a8c8ca` |
| Ports, pins, pin order, outline, placement against 1.0.2 (`frozen`) | unchanged | | unchanged | r021 | `9a8c8ca` |
| Cells added / removed / moved / resized (goals) | <= 1,400 / 700 / 0 / 20 | | 138 / 15 / 0 / 0 | r021 | `9a8c8ca` |
| Nets rerouted (goal) | <= 400 | | 371 | r021 | `9a8c8ca` |
| DRC, LVS, equivalence, RTL match, gate-level bench | pass | pass, TM2.c open (`tool:`) | pass, TM2.c open (`tool:`) | r021 | `9a8c8ca` |
| Antenna ratios on the final GDS (`make antenna-gds-check`) | 0 markers | 0 | 0 | r021 | `9a8c8ca` |
| Abutted pair, hold margin at 0.28 ns skew, flat / models | slack >= 0 | +0.007 / +0.011 ns | +0.003 / +0.006 ns | r021 | `9a8c8ca` |
| Timing models within 3% of flat, between the index points, setup / hold / delays / transitions beyond 3% at slow, typ, fast | 3% of flat | miss: 3, 5, 12 / 109, 133, 132 / 4, 0, 2 / 59, 158, 220 | miss: 3, 4, 12 / 117, 90, 102 / 4, 0, 2 / 59, 158, 220 | r021 | `9a8c8ca` |
| Own checks on the ECO's database and GDS | pass | pass | pass | r021 | `9a8c8ca` |

The goals are the ECO's own targets, set from the synthesized patch
before its first layout run (`signoff/dabchick_enc_1_1.toml`). The ECO
holds every wire that the patch does not need to change, lets swept
cells of a copied gate's master take that gate in place, and moves new
cells to free Metal2 (`doc/release.rst`, section 8.1).

Against 1.0.2, 1.1.1 keeps setup in both modes, and every figure stays
within the specification's limits: hold at fast is 6 ps lower on the
path `scan_in[7]` to `u_cfg.reg_rdata[16]`, as in 1.1, clock-pin slew
reaches 123.1 ps at the new flop `g_error_sync[5].u_error_sync.stage1`,
and the hold margin of the abutted pair falls by 4 ps, for a cause not
traced. Against 1.1 (run r020), 1.1.1 has 110 ps less setup at slow, on
the path of 1.0.2 above, and 20.5 ps less clock-pin slew.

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
- Antenna diodes on the routed database of both releases
  (`flow/diodes.tcl`): beside every gate on an input port's net, every
  SRAM input pin and every gate that an SRAM output drives, with the
  repair of that stage working to 90% of the kit's cumulative limit.
  `make antenna-gds-check` runs a stricter copy of the kit's antenna
  deck on the final GDS, where a driver or diode protects a gate only
  from the layer that joins them; in run r021 it found no marker on
  1.0.2 and 1.1.1, and 13 gates over the limit on the GDS of 1.0.1
  (`doc/release.rst`, section 9). Its bad input fails it in CI.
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
  byte for byte. The GDS of 1.0.1 and 1.1 break the kit's antenna rule
  at 13 gates, and 1.0.2 and 1.1.1 replace them.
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
  outline and placement of the base release are kept (`frozen`), every
  goal of the ECO is met (371 rerouted nets against 400 in run r021),
  and `make signoff` builds and judges both releases from a clean
  checkout (r020, r021).
- Release 1.1, judged by run r020 at commit a1c2db6: `SIGNOFF OPEN`,
  with only the `tool:` row of TM2.c open, as for 1.0.1.
- Releases 1.0.2 and 1.1.1, built by run r021 at commit 9a8c8ca:
  `SIGNOFF OPEN` for both, with only the `tool:` row of TM2.c open, and
  no marker of the GDS antenna check.
- The own checks and the pair check on the ECO's database and GDS
  (`make checks-1-1`).

Open:

- Releases 1.0.2 and 1.1.1 keep every limit but not every margin of
  1.0.1 and 1.1 (`runs/r021_antenna_diodes.rst`, sections 3 and 4):
  setup at slow fell to +0.174 ns in 1.0.2 and in 1.1.1 on the
  path to `u_slice_y.u_resid_ram.req_q`, whose last net the detailed
  router took around the new diode routes, and clock insertion rose by
  89 ps with the `clk` port net's diode. The losses in shift-mode setup
  (68 ps) and in the pair's hold margin, now +0.007 ns flat for 1.0.2
  and +0.003 ns flat for 1.1.1, were not traced. Of 1.1's own losses against
  1.0.1 (run r020), the routed length of the `cfg_clk` leaf behind its
  clock-pin slew was not measured.
- The legalization of the diodes moved 226 inverters by up to 34 um,
  222 of them the clock inverters of SRAM pin registers, since the detailed
  placer may move any cell that is not fixed; holding every other cell
  in place while the diodes are legalized, as the ECO of 1.1.1 does, was
  not tried.
- Each diode goes into the free site nearest its gate, up to 43 um from
  a port's gate and 59 um from an SRAM pin in run r021, and the router
  joins it to the net where it chooses; no check holds a diode to join
  its gate on a given layer. `make antenna-gds-check` judges the result
  at the kit's limit, with no margin, on each release's final GDS.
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
- The worst setup path of 1.0.2 (+0.174 ns) runs from
  `u_slice_y.u_refine.flight[0]` to the residual buffer's request
  register, which captures on the falling edge beside the SRAM, through
  a 377 um net along the SRAM's pin edge, in half a period. It is the
  same path in 1.1.1.
- The timing models miss the 3% of the statement of work between their
  index points (`signoff/pending`, `views_check`). `make views-check`
  holds every figure, setup, hold, delay and output transition, to 3%
  of flat timing at three corners. At the index points every figure is
  within 3%; between them, in run r021, 1.0.2's models have setup 3 / 5
  / 12, hold 109 / 133 / 132, delays 4 / 0 / 2 and output transitions
  59 / 158 / 220 figures beyond 3% at slow / typ / fast, and 1.1.1's
  setup 3 / 4 / 12, hold 117 / 90 / 102, delays 4 / 0 / 2 and output
  transitions 59 / 158 / 220. The setup and hold misses lie on figures
  of 113 ps at most and are at most 4.2 ps off; the delays beyond 3% are
  `reg_rdata[12]` falling at 0.96 pF (3.1%); the worst transition is
  37.4 ps (6.6%) off, `mbist_rdata[7]` at 0.96 pF, fast (integration
  notes, section 6). On the code chain of the abutted pair the models
  give 35 ps less setup slack at slow than flat, on the safe side, for
  a cause not traced.
- The antenna check holds the by-layer figures of 22 side pins only to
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
  (both releases, on a new machine, with routing 49 minutes). In run
  r021, on a faster machine, the flow took 38 minutes to the routed GDS
  and the ECO stage with the diodes 28; the sign-off of 1.1.1 was killed
  for lack of memory once, beside the sign-off of 1.0.2 and other runs,
  and repeated alone.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model self-test, the sign-off command's checks `lock`,
`design`, `bench`, `mutants` and `coverage` on the sources of release
1.0.2 and on the patched sources of release 1.1.1, the bench with its probes,
the four-state check and the induction proof each on the design and on
its bad inputs, the GDS antenna check on its bad input, and the flow
through global placement with its floorplan and early sign-off checks.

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
| `make diode-image`    | picture of the antenna diodes in a window of the final GDS |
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
