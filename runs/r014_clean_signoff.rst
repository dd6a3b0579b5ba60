.. ===========================================================================
.. r014_clean_signoff.rst    make signoff of the two-lane design, clean clone
.. ===========================================================================

=====================================================
r014: make signoff of the Two-Lane Design, Clean Clone
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
707b6b4 on 6 flow threads and 8 sign-off threads. The clone's build
folder began empty at commit 89ee148, where ``make eco`` built the
design from synthesis through the ECO and fill stages in 66 minutes
while other runs shared the machine. The clone was then fast-forwarded
to 707b6b4, which changed only the view scripts and the run records.
Every stage's input sum was unchanged, so ``make signoff`` took the
stages as built and ran the sign-off command, with the views, the own
checks and their bad inputs beside it. The routed database is equal byte
for byte to that of r013 in the working checkout.

The verdict is ``SIGNOFF OPEN``: 28 checks passed, and the only open
check is ``drc``, whose two failing items are the global density rules
listed in ``signoff/pending`` (section 3). The views check, the own
checks and their bad inputs all passed.

1. Timing and clocks
====================

The table gives the sign-off command's figures from ``report.json``.
They equal those of r013, which timed the same database.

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

The ten worst setup paths at slow in mode ``func`` and the five worst
hold paths at fast are those of r013 (``r013_working_build.rst``,
section 2), from the same database. Nine of the ten setup paths start at
``u_slice_co.coder_write`` and end at the Co slice's residual buffer
port registers (+0.342 to +0.654 ns), and the worst hold paths end at
the scan input of ``u_cfg.reg_rdata[16]`` (+0.071 ns) and at the pixel
chain's input registers (+0.076 ns).

The electrical worst cases at slow are listed below. No pin is over a
limit at any corner.

=============  ========================================  ==========  ==========
Limit          Worst pin                                 Value       Limit
=============  ========================================  ==========  ==========
Slew           ``u_slice_y.u_coef_ram.u_macro/A_MEN``    0.411 ns    0.595 ns
Capacitance    ``fanout10672/X``                         269.6 fF    300 fF
Fanout         ``_29023_/X``                             8           8
=============  ========================================  ==========  ==========

2. Other checks
===============

The table gives the remaining figures of the run.

=================================  ========================================
Figure                             Value
=================================  ========================================
Cells after synthesis              39,531 (36,688 logic cells)
Placed standard cells              57,722, 1.161 mm2
Die, core                          4.796 mm2, 4.719 mm2
Wire length                        4.05 m, none on TopMetal2
Static drop, VDD and VSS           0.079% (0.948 mV), 0.066% (0.795 mV)
Power, workload run (estimate)     66.74 mW at typical, 20.29 mW of it
                                   in the clock
Bench, workload run                70,488 cycles, worst first pass 12,505
Mutants, all and control           30 of 30, 19 of 20
Coverage, lines and branches       100%, 100%
LVS, equivalence, gate-level bench pass
DRC, main and extra rules          pass, 3,267 s
=================================  ========================================

The control mutant that lives is ``rtl/row_lift.sv:166``, which
``make formal`` proves equivalent by induction. Power rests on
activity from a simulation without cell delays and on scaled RC corners,
so it is an estimate.

3. Density
==========

The kit's density deck failed two global rules, as in r013. Activ is at
33.48% against a minimum of 35%, because every filler cell in the rows
carries GatPoly and tie contacts within the Activ fill's keep-out, so the
fill fits only in the margins and the SRAM halos. TopMetal2 is at 0%,
because the block leaves that layer to the chip. Both rows stand in
``signoff/pending``, and the integration notes, section 5, say what the
chip must fill. Decap cells in place of plain filler cells, placed
before detailed routing, would close the Activ rule. That changes the
route stage and was not tried.

4. Views and own checks
=======================

``make views-check`` passed at slow, typical and fast, at every index
point and between them, and the abutted pair met setup at slow and hold
at fast on both chains with the models and flat, with equal clock
arrival and with either instance's clock 0.28 ns later. The own checks
(scan shift, four-state, clock, floorplan, formal, abutment) passed, and
each failed on its bad input.

5. Not run or not met
=====================

* Activ and TopMetal2 global density, listed open.
* Output transitions of the timing models are not judged between their
  index points (integration notes, section 6).
* The chip-level antenna deck of stricter form was not run, and the
  fast corner pairs the SRAM Liberty at -55 C with cells at -40 C.

6. Next steps for margin
========================

Setup would gain most from a copy of ``coder_write`` for each half of
the residual port's data word, placed beside its registers, which is an
RTL change under the freeze. Hold at fast would gain from a larger ECO
hold margin on the input and scan-input registers alone. The Activ fix
above is the first layout change to make.
