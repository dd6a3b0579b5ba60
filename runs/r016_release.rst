.. ===========================================================================
.. r016_release.rst    make signoff of release 1.0.1 from an empty build folder
.. ===========================================================================

==============================================================
r016: make signoff of Release 1.0.1 from an Empty Build Folder
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
1bcfb87 on 6 flow threads and 8 sign-off threads, with a build folder
that began empty. The flow built the design from synthesis through the
ECO and fill stages in 78 minutes (15:44 to 17:02 UTC). The sign-off
command then ran, and the views, the own checks and their bad inputs ran
beside it in two lines.

The routed database, the final netlist and the scan chain order are
equal byte for byte to those of r015 (release 1.0), and so are the
synthesized netlist and the placed, clock-tree, globally routed and
routed databases of the flow. The final SPEF differs from r015's only in
its ``*DATE`` line, and the final GDS only in the dates of its library
and structure records: a record-by-record comparison that skipped those
dates found the 11,475,393 records equal. The layout of 1.0.1 is
therefore that of 1.0.

The verdict is ``SIGNOFF OPEN``: 28 checks passed, ``drc`` is open on
one item, and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` had nothing to judge (with ``--record`` the last wrote 17
figures to ``runs/signoff.csv``, which equal r015's). The only open item
is the TopMetal2 global density rule of the kit's deck (TM2.c), listed in
``signoff/pending`` as a fault of the command's judgement of a block, and
``make top-layer-check`` found no shape on TopMetal2 or TopVia2. The
views check, the own checks and every bad input passed.

1. Timing and other sign-off figures
====================================

The table gives the sign-off command's figures from ``report.json``.
Each equals r015's.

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
Static drop, VDD                   0.078% (0.931 mV)
Power, workload run (estimate)     66.80 mW
Placed standard cells              57,721, 1.161 mm2
Bench, worst first pass            12,505 cycles
Mutants, all and control           100%, 95%
Coverage, lines and branches       100%, 100%
LVS, equivalence, gate-level sim   pass
DRC, main and extra rules          pass, TM2.c open (3,733 s)
=================================  ========================================

2. Timing models with the sign-off derates
==========================================

The models' setup and hold tables are now filled from flat timing with
the sign-off derates (5% early and late on cells and nets), and their
delay tables hold the delays before the derate, which the chip applies
to the delay arcs (integration notes, section 2.1). ``make views-check``
times both sides with the derates. The transition index points are
spaced by a ratio of 1.25 instead of 1.35: with 1.35 and the derates,
setup at input transitions near 1.2 ns missed the 5 ps floor between
index points at slow (``mbist_en``, 6.4 ps) and at typical (five inputs,
up to 5.8 ps), on the working build of commit 2a8cf9d. The table gives
the worst difference between the index points in this run, where every
figure at the index points was within 1.3 ps of flat.

======  =================  =================  ==================  =================
Corner  Figures between    Setup              Hold                Delay, of allowed
======  =================  =================  ==================  =================
slow    31,804             -3.0 ps (60%)      -2.3 ps (46%)       39.7 ps (49%)
typ     32,664             +3.5 ps (70%)      -4.0 ps (80%)       53.5 ps (71%)
fast    36,064             -2.1 ps (42%)      +1.3 ps (26%)       32.9 ps (97%)
======  =================  =================  ==================  =================

Output transitions between index points are reported and not judged:
33, 34 and 31 of them were above the allowance at slow, typical and
fast, by up to 37.4 ps (``mbist_rdata[7]`` falling at 0.96 pF, fast).
The models are equal byte for byte to those of the working build.

The models of release 1.0 (run r015), timed the same way against the
same flat figures, fail at every corner. The table gives the count of
figures outside the allowance and the worst ones, from the working build
of commit 2a8cf9d.

==========  =======================  =====================================
Corner      Failures at the index    Worst setup and hold differences
            points, between them
==========  =======================  =====================================
slow        22,556, 11,524           setup -202 ps (``mbist_bm[1]``),
                                     hold -184 ps (``mbist_bm[1]``)
typ         22,680, 12,544           setup -111 ps, hold -121 ps at the
                                     index points
fast        25,416, 13,728
==========  =======================  =====================================

The bad input of the check, the slow model filled as 1.0 filled it
(``make bad-views-derate``), failed with 28,480 figures outside the
allowance.

3. Abutted pair
===============

Two abutted instances were timed with the models and flat, with equal
clock arrival and with either instance's clock 0.28 ns later. The
table gives the worst chain, the pixel chain in each row.

==========================================  ==========  ==========  ==========
Worst chain slack (pixel chain)             Models      Flat        Models 1.0
==========================================  ==========  ==========  ==========
Hold at fast, equal arrival                 +0.294 ns   +0.290 ns   +0.335 ns
Setup at slow, equal arrival                +5.811 ns   +5.814 ns   +5.955 ns
Hold at fast, east clock 0.28 ns later      +0.014 ns   +0.010 ns   +0.055 ns
Setup at slow, west clock 0.28 ns later     +5.531 ns   +5.534 ns   +5.675 ns
==========================================  ==========  ==========  ==========

The flat figures equal r015's. The models now agree with flat within
4 ps on the pixel chain. On the code chain they give +6.684 ns of setup
slack at slow against +6.709 ns flat, and agree within 11 ps in hold.
The tolerated neighbour skew is the hold slack at equal arrival, 0.290 ns
flat, and the stated tolerance stays 0.28 ns, which leaves 10 ps.

4. New views and checks
=======================

The table gives the checks that are new in 1.0.1, each of which also
failed on its bad input in this run.

====================  ========================================  ========================================
Check                 Result                                    Bad input, failure line
====================  ========================================  ========================================
``views-check``       pass, three corners, with the derates     the slow model filled without derates:
                                                                ``VIEW CHECK FAIL (28480) at slow``
``antenna-check``     370 signal pins, every figure within      one pin without figures, one gate area
                      1e-6 um2 of the database                  changed
``scan-sim``          8 chains from the STIL view, 56 SRAM      two cells swapped (``LINK chain 2``),
                      enables low for 65,760 ns under           one left out, one enable ungated
                      ``scan_en``                               (``SRAM ENABLE FAIL``)
``scan-view``         view equal to the flow's chain list       chain list with two cells swapped
``sram-tie-check``    7 macros, 1,307 tied bits at their        ``A_BIST_EN`` tied to 1
                      values
``sequence-sim``      runs A and B on RTL and the final         scan test left without its reset
                      netlist, tile matches (132 s and 170 s
                      on the netlist)
====================  ========================================  ========================================

The own checks of 1.0 passed again (four-state check, clock check,
floorplan and pin order, induction proof, abutment with 62 of 62 chain
pairs and no marker from the seam, top layer), and so did their bad
inputs (``OWN CHECKS BAD-INPUT PASS`` on both lines).

5. Not run or not met
=====================

* TopMetal2 global density (TM2.c), listed open as a fault of the
  sign-off command's judgement of a block.
* Output transitions of the timing models are not judged between their
  index points.
* No chip-level antenna tool and no STIL reader other than the shift
  simulation's parser has read the new views.
* Scan capture, a row of instances in the sequence runs, and gate delays
  in any simulation.

6. Run time
===========

The whole run took 2 hours 21 minutes (15:44 to 18:05 UTC): the flow
78 minutes, and the sign-off command 63 minutes, 62 of them in the kit's
DRC deck. The views line (flat sweeps at and between the index points of
the three corners and the nominal slow sweep of the bad input side by
side, then the views check and its two bad inputs) and the own-checks
line (own checks, then the other bad inputs) both finished at 17:42,
within the sign-off command's run. A clean clone of 1bcfb87 passed
``.ci/run`` with an empty HOME in 785 s.
