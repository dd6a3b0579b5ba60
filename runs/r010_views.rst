.. ===========================================================================
.. r010_views.rst    make signoff with the hand-off views, clean checkout
.. ===========================================================================

==============================================
r010: make signoff with the Hand-off Views
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
7d8cacf with an empty build folder, as in r009. Since r009 the own
checks have bad-input runs, the hand-off views are written and checked
at the end of ``make signoff``, and the reset comment in the constraints
was corrected. The sign-off command gave ``SIGNOFF PASS`` again, 29
checks in both modes at three corners, the DRC deck with its extra
rules taking 63 of the run's minutes. ``runs/signoff.csv`` now holds this
run's figures.

1. Sign-off
===========

The table compares the two clean runs.

=================================  =================  =================
Figure                             r009 (98adfa9)     r010 (7d8cacf)
=================================  =================  =================
Setup, func, slow                  +0.329 ns          +0.326 ns
Setup, shift, slow                 +1.563 ns          +1.564 ns
Hold, fast, both modes             +0.010 ns          +0.051 ns
Placed cells                       64,184             64,182
Clock latency, skew (clk, slow)    2.225, 0.478 ns    2.223, 0.479 ns
Static IR drop, VSS                0.095%             0.095%
Power, workload run                62.46 mW           62.46 mW
DRC markers, extra rules           0                  0
=================================  =================  =================

A build of 7d8cacf in the working folder, on the same 6 threads, gave a
routed database equal to r010's byte for byte. r009 and r010 differ by
two cells after routing. Only a comment in the constraints and the
check scripts changed between them, and the cause was not found.

2. Views
========

``make views-check`` compared each corner's timing model with the flat
timing of the routed design under the same clocks, zero input
transition and the same loads, port by port (setup and hold of every
input, longest and shortest delay to every output)::

  slow: 724 port figures, worst mbist_rdata[51] delay_min -20.9 ps (0.75% where 3% is allowed)
  typ: 724 port figures, worst mbist_rdata[44] delay_min -23.1 ps (1.28% where 3% is allowed)
  fast: 724 port figures, worst mbist_rdata[44] delay_min -23.0 ps (1.93% where 3% is allowed)

The largest differences are the shortest output delays of the SRAM
test port, 21 to 23 ps, that is under 2% everywhere. Setup and hold of
the inputs agree within 0.1 ps at zero input transition. The models
give these as single values, so a slower input edge is not modelled:
at 0.1 ns on the r009 database the flat figures moved by up to 0.06 ns
at slow.

Two abutted instances were then timed with the models and flat, with
equal clock arrival at both, the block's clock margins and derates.
The chains meet setup at slow and hold at fast::

  timing   corner chain  check   slack ns
  model    slow   pix    setup      5.845  ok
  model    slow   pix    hold       0.889
  model    slow   code   setup      7.080  ok
  model    slow   code   hold       1.119
  model    fast   pix    setup      7.888
  model    fast   pix    hold       0.334  ok
  model    fast   code   setup      8.327
  model    fast   code   hold       0.429  ok
  flat     slow   pix    setup      5.694  ok
  flat     slow   pix    hold       0.704
  flat     slow   code   setup      7.088  ok
  flat     slow   code   hold       0.932
  flat     fast   pix    setup      7.854
  flat     fast   pix    hold       0.260  ok
  flat     fast   code   setup      8.331
  flat     fast   code   hold       0.354  ok
  PAIR CHECK PASS
  VIEWS CHECK PASS

The flat pair is the stricter, because it derates both instances'
clock trees while a model's setup and hold checks are not derated.

3. Own checks
=============

All own checks passed on r010's design, with the same figures as on
r009 to within a picosecond (clk insertion 2.374 ns, skew 0.455 ns,
port window 0.254 ns), and each failed on its bad input, the views check
included::

  ok    views-check failed on its bad input: FAIL  east_pix_valid delay_max: model 2.6696 ns, flat 2.4276 ns

``runs/routed.png`` was drawn from the final GDS of the working build
of 7d8cacf (``make routed-image``), which equals r010's. The placed
picture ``runs/layout.png`` is the same as r009's.

Sign-off's output::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 25 s
  PASS  bench        12 of 12 items passed, 44 s
  PASS  equiv        6 of 6 items passed, 116 s
  PASS  placement    3 of 3 items passed, 120 s
  PASS  parasitics   3 of 3 items passed, 125 s
  PASS  electrical   19 of 19 items passed, 126 s
  PASS  slack        39 of 39 items passed, 129 s
  PASS  corners      12 of 12 items passed, 130 s
  PASS  grid         7 of 7 items passed, 145 s
  PASS  antenna      1 of 1 items passed, 151 s
  PASS  coverage     3 of 3 items passed, 223 s
  PASS  crossings    7 of 7 items passed, 224 s
  PASS  constrained  19 of 19 items passed, 259 s
  PASS  exceptions   3 of 3 items passed, 259 s
  PASS  clocks       16 of 16 items passed, 260 s
  PASS  sdc          21 of 21 items passed, 261 s
  PASS  macros       15 of 15 items passed, 420 s
  PASS  gatesim      16 of 16 items passed, 598 s
  PASS  power        4 of 4 items passed, 644 s
  PASS  routing      6 of 6 items passed, 665 s
  PASS  mutants      2 of 2 items passed, 697 s
  PASS  ir           2 of 2 items passed, 862 s
  PASS  rtl          6 of 6 items passed, 939 s
  PASS  lvs          12 of 12 items passed, 1010 s
  PASS  drc          3 of 3 items passed, 3806 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dabchick_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
