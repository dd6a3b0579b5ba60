.. ===========================================================================
.. r015_release.rst    make signoff of release 1.0 from an empty build folder
.. ===========================================================================

============================================================
r015: make signoff of Release 1.0 from an Empty Build Folder
============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
ffd75a4 on 6 flow threads and 8 sign-off threads, with a build folder
that began empty. The flow built the design from synthesis through the
ECO and fill stages in 92 minutes (05:44 to 07:16 UTC), while a sign-off
run of the working build of the same commit shared the machine. The
sign-off command then ran, with the views, the own checks and their bad
inputs beside it. The routed database is equal byte for byte to that of
the working build, and the synthesized netlist, the placed, clock-tree
and globally routed databases and the scan chain order to those of r014.

The verdict is ``SIGNOFF OPEN``: 28 checks passed, ``drc`` is open on
one item, and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` had nothing to judge (with ``--record`` the last writes the
run's figures to ``runs/signoff.csv`` and compares none). The only open
item is the TopMetal2 global density rule of the kit's deck (TM2.c),
listed in
``signoff/pending`` as a fault of the command's judgement of a block
(section 3). The views check, the own checks and their bad inputs all
passed.

1. Timing and clocks
====================

The table gives the sign-off command's figures from ``report.json``.

=================================  ========================================
Figure                             Value
=================================  ========================================
Setup, func, slow                  +0.342 ns
Setup, shift, slow                 +1.664 ns
Hold, fast, both modes             +0.071 ns
Clock insertion (clk, slow)        2.087 ns
Clock skew (clk, slow)             0.410 ns
Port-register window               0.144 ns
Clock-pin slew, typical            90.8 ps
Timed endpoints, excepted          43,089, 4,161 under 11 exceptions
=================================  ========================================

``scripts/worst_paths.py`` lists the ten worst setup paths at slow in
mode ``func`` and the five worst hold paths at fast from the run's
``timing`` folder. Nine of the ten setup paths start at
``u_slice_co.coder_write`` and end at the Co slice's residual buffer
port registers (+0.342 to +0.654 ns); the other runs from
``u_slice_y.u_refine.flight[0]`` to the Y slice's residual request
register (+0.435 ns). The worst hold
paths end at the scan input of ``u_cfg.reg_rdata[16]`` (+0.071 ns) and
at the pixel chain's input registers (+0.076 ns). Every figure of the
table equals r014's to the picosecond, whose database differed only from
detailed routing on.

2. Other checks
===============

=================================  ========================================
Figure                             Value
=================================  ========================================
Cells after synthesis              39,531 (36,688 logic cells)
Placed standard cells              57,721, 1.161 mm2, without fill and
                                   decap cells
Decap cells                        84,383, in the rows of even index
Die, core                          4.796 mm2, 4.719 mm2
Wire length                        4.05 m, none on TopMetal2
Static drop, VDD and VSS           0.078% (0.931 mV), 0.070% (0.844 mV)
Power, workload run (estimate)     66.80 mW at typical, 20.29 mW of it
                                   in the clock, 0.08 mW leakage
Bench, workload run                70,488 cycles, worst first pass 12,505
Mutants, all and control           30 of 30, 19 of 20
Coverage, lines and branches       100%, 100%
LVS, equivalence, gate-level sim   pass
DRC, main and extra rules          pass, 3,881 s
=================================  ========================================

The control mutant that lives is ``rtl/row_lift.sv:166``, which
``make formal`` proves equivalent by induction. Power rests on
activity from a simulation without cell delays and on scaled RC corners,
so it is an estimate.

3. Density
==========

The kit's density deck, run by the drc check on the filled GDS, found
one marker: TM2.c, TopMetal2 at 0% against a global minimum of 25%. The
specification leaves TopMetal2 to the chip, so the row stands in
``signoff/pending`` with a reason that starts with ``tool:``, and
``make top-layer-check`` stands in for it; in this run it found no
shape on TopMetal2 or TopVia2, and it failed on its bad input, the
final GDS with one TopMetal2 box added.

Activ is at 36.38% against 35% to 55%, where r014 had 33.48%. The decap
cells in the rows of even index (``flow/decap.tcl``) carry about 50%
Activ over their outline against about 37% for ``sg13g2_fill_8``.
Every other global and window rule passed; the integration notes,
section 5.2, give each layer's figure. The main and extra rules found no
marker, so Metal1 spacing (M1.b) holds beside the decap cells.

4. Views and own checks
=======================

``make views-check`` passed at slow, typical and fast, at every index
point and between them. Each corner's model was written and timed in a
session that loaded that corner alone: the clock-to-output delay of
``east_pix_valid`` at zero load and transition reads 2.411 ns in the
slow base model, 1.500 ns in the typical one and 0.987 ns in the fast
one, so the fast view carries no slow delays. The abutted pair met setup
at slow and hold at fast on both chains, with the models and flat, with
equal clock arrival and with either instance's clock 0.28 ns later.

==========================================  ==========  ==========
Worst chain slack (pixel chain)             Models      Flat
==========================================  ==========  ==========
Hold at fast, equal arrival                 +0.335 ns   +0.290 ns
Setup at slow, equal arrival                +5.955 ns   +5.814 ns
Hold at fast, east clock 0.28 ns later      +0.055 ns   +0.010 ns
Setup at slow, west clock 0.28 ns later     +5.675 ns   +5.534 ns
==========================================  ==========  ==========

These equal r014's. The own
checks passed: scan shift through every chain of the final netlist, the
four-state check, the clock check, the floorplan and pin-order check,
the induction proof, the abutment check (62 of 62 chain pin pairs meet,
0 markers from the seam among 8,486 in the window, 634 s on three
threads) and the top-layer check. Each of them failed on its bad input
(``OWN CHECKS BAD-INPUT PASS``). The whole run, flow and side lane
included, took 2 hours 45 minutes (05:44 to 08:29 UTC).

5. Not run or not met
=====================

* TopMetal2 global density, listed open as a fault of the sign-off
  command's judgement of a block.
* Output transitions of the timing models are not judged between their
  index points (integration notes, section 6).
* The chip-level antenna deck of stricter form was not run, and the
  fast corner pairs the SRAM Liberty at -55 C with cells at -40 C.

6. Run time
===========

The decap cells lengthened detailed routing: on an otherwise idle
machine the route stage of the working build took 27 minutes, against
18 in r013, and the ECO, whose detailed routing also meets the decap
cells again, 24 minutes against 10.
