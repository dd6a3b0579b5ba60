.. ===========================================================================
.. r009_signoff_pass.rst    Whole make signoff from a clean checkout, with ECO
.. ===========================================================================

==========================================
r009: make signoff from a Clean Checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
98adfa9 with an empty build folder, on 6 flow threads and 8 sign-off
threads. It rebuilt the design from synthesis through the routed
database's ECO stage to GDS in about 40 minutes, ran the sign-off command
in full, both modes at the slow, typical and fast corners, with the kit's
DRC deck and its extra rule sets (53 minutes of the run's 55), and then
ran the project's own checks. The sign-off command wrote
``runs/signoff.csv``.

The verdict is ``SIGNOFF PASS``: 29 checks passed and none failed, so
``signoff/pending`` is empty. The own checks passed. The own checks on
bad inputs (``make own-checks-bad``, added in e1bf07c) then ran on the
same build and each check failed as it should.

1. Flow
=======

=================================  ========================================
Figure                             Value (flow report of ``base_eco``)
=================================  ========================================
Instances, no fill                 64,184 standard cells, 7 macros
Standard-cell area                 1.281 mm2 (238 antenna diodes included)
Macro area                         1.338 mm2
Core, die                          4.908 mm2, 4.986 mm2 (2824.32 x 1765.26 um)
Utilization                        53.37%
Global route overflow              0
Router DRC, antennas after ECO     0, 0
ECO                                8 buffers on 7 slew and fanout nets,
                                   30 hold buffers, 14 diodes
=================================  ========================================

The flow's own final report shows -0.20 ns on a path from ``rst_n`` to
the input pin of an antenna diode (``ANTENNA_216/A``) under the 4.5 ns
reset bound. The flow writes that bound into its copy of the
constraints (``6_final.sdc``) once without its ``-to`` list, so the
flow's report times every path from the reset ports, a diode's pin too.
In the project's constraints the bound ends at the synchronizers' first
stages, and sign-off, which reads them, has no such endpoint. Reading
those constraints back showed that in scan shift the bypass bound (one
40 ns cycle), not 4.5 ns, applies to the bypass into the registers'
reset pins, because the register data pins that the constraints collect
include those pins. The slowest such path measured 5.56 ns at slow.
The comment in the constraints was corrected to say so. Sign-off's recovery on the same reset net passed with
2.56 ns to spare.

2. Sign-off
===========

Figures from ``report.json`` of this run.

=================================  ========================================
Figure                             Value
=================================  ========================================
Setup, func, slow / typ / fast     +0.329 / +1.818 / +2.062 ns
Setup, shift, slow                 +1.563 ns
Hold, both modes, fast / typ       +0.010 / +0.058 ns
Clock latency, skew (clk, slow)    2.225 ns, 0.478 ns
Electrical, slow                   0 pins over; worst slew 0.479 ns
                                   (SRAM A_MEN, limit 0.595), worst load
                                   253 fF (limit 300), fanout 8 (limit 8)
Static IR drop                     VDD 0.077%, VSS 0.095% (1.14 mV)
Power, workload run                62.5 mW (clock 19.9 mW)
DRC, kit deck with extra rules     0 markers, 862 rules; density not run
LVS                                0 opens, 0 shorts
Bench, first pass of a tile        10,425 cycles (goal at most 12,288)
Mutants, all / control             30 of 30 / 19 of 20
Coverage, lines / branches         100% (1255) / 100% (562)
=================================  ========================================

The one control mutant that lives, ``rtl/row_lift.sv:166``
(``active & from_buffer`` stuck at 1 in ``feed``), changes no output:
the read counters it gates are zero whenever that term is zero. This is
an argument from reading the RTL, not a proof; it stays listed as a weak
point of the bench.

Excerpt of the command's output::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 19 s
  PASS  bench        12 of 12 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 87 s
  PASS  antenna      1 of 1 items passed, 102 s
  PASS  placement    3 of 3 items passed, 127 s
  PASS  parasitics   3 of 3 items passed, 129 s
  PASS  electrical   19 of 19 items passed, 135 s
  PASS  corners      12 of 12 items passed, 137 s
  PASS  slack        39 of 39 items passed, 139 s
  PASS  grid         7 of 7 items passed, 156 s
  PASS  crossings    7 of 7 items passed, 160 s
  PASS  coverage     3 of 3 items passed, 215 s
  PASS  constrained  19 of 19 items passed, 300 s
  PASS  clocks       16 of 16 items passed, 300 s
  PASS  exceptions   3 of 3 items passed, 302 s
  PASS  sdc          21 of 21 items passed, 317 s
  PASS  routing      6 of 6 items passed, 487 s
  PASS  gatesim      16 of 16 items passed, 500 s
  PASS  macros       15 of 15 items passed, 500 s
  PASS  power        4 of 4 items passed, 514 s
  PASS  mutants      2 of 2 items passed, 581 s
  PASS  ir           2 of 2 items passed, 674 s
  PASS  rtl          6 of 6 items passed, 726 s
  PASS  lvs          12 of 12 items passed, 772 s
  PASS  drc          3 of 3 items passed, 3185 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dabchick_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3. Own checks
=============

From the same run, at the slow corner where it applies:

- ``scan-sim``: all eight chains (seven of 1,510 flops, one of 244 on
  ``cfg_clk``) linked from ``scan_in`` to ``scan_out`` and shifted a
  256-bit pattern: ``SCAN SIM PASS``.
- ``x-check``: no control output unknown after reset: ``X CHECK PASS``.
- ``clock-check``: clk insertion 2.374 ns (at most 2.7), skew 0.454 ns
  (at most 0.6), port-register window 0.253 ns (at most 0.4); cfg_clk
  0.965, 0.195 and 0.069 ns.
- ``check-floorplan``: aspect 1.6, utilization, macros and their pin
  registers, 62 west and east pairs and 244 north pins, nothing on
  TopMetal2, 10,814 registers all scan flops: ``FLOORPLAN CHECK PASS``.

On bad inputs (``make own-checks-bad`` at e1bf07c on this build)::

  ok    scan-sim failed on its bad input: LINK chain 3 link 1: ... expected u_slice_co.u_resid_ram.addr_q[0]$_DFF_N_
  ok    x-check failed on its bad input: X CHECK: flag_error is x at 217000 ps
  ok    clock-check failed on its bad input: CLOCK CHECK FAIL (5)
  ok    check-floorplan failed on its bad input: FAIL  chain pair west_pix_data[0] differs in offset from its east partner
  OWN CHECKS BAD-INPUT PASS: every own check failed on its bad input

4. Pictures
===========

The pictures were drawn from this run's build and then again from
r010's, whose placed database is the same. ``runs/layout.png`` shows the
placement by unit and ``runs/routed.png`` the final GDS of r010.
