.. ===========================================================================
.. r011_two_lanes.rst    Sizing at two lanes and the outline frozen again
.. ===========================================================================

=========================================
r011: Two Lanes and the Outline Refrozen
=========================================

1. Sizing
=========

The plan sets ``LANES`` to the value in its range whose synthesized
cell count comes nearest the planned size of about 32,000 cells. Both
lane counts were synthesized at commit a47262c with the flow's settings
unchanged (``make synth``, the second with ``VERILOG_TOP_PARAMS="LANES
4"``). The table gives the counts from ``synth_stat.txt``. Chip area
includes the seven macros (1.338 mm2).

=========================  ============  ============  ===============
Figure                     Four lanes    Two lanes     Change
=========================  ============  ============  ===============
Cells after synthesis      44,810        39,538        -5,272 (-11.8%)
Chip area, synthesis       2.267 mm2     2.163 mm2     -0.103 mm2
Standard cells, synthesis  0.928 mm2     0.825 mm2     -11.1%
First pass, worst tile     10,425        12,505        bound 16,384
=========================  ============  ============  ===============

Two lanes come nearer 32,000, so ``LANES`` is 2. The four-lane count is
187 cells above that of r010 (44,623) because the coefficient buffers'
mask pins are now live at any lane count. Test writes carry
``mbist_bm``, and each of the 192 mask pins keeps its own falling-edge
register (``flow/synth_keep.tcl``). The first-pass figures come from
the ``workload`` bench run, r010 for four lanes and commit b441fc1 for
two.

2. Routed area and outline
==========================

The two-lane design was then taken through the whole flow and the ECO
stage on the four-lane outline (2824.32 x 1765.26 um), commit a47262c,
six threads. Global routing ended without overflow (19.6% of the
resources used), and the ECO stage left hold at +0.051 ns in the flow's
own report. The routed area gives the new outline.

====================================  ==============================================
Item                                  Value
====================================  ==============================================
Routed standard cells, after ECO      1.167 mm2 (no fill), about 58,000 cells
Macros                                1.338 mm2
Core at 53%                           (1.167 + 1.338) / 0.53 = 4.727 mm2
Core                                  2749.92 x 1716.12 um (454 rows, 5,729 sites)
Die, with 10.08 and 7.56 um margins   2770.08 x 1731.24 um, aspect 1.60006
Die area                              4.796 mm2, cap 4.986 mm2
Utilization on that core              53.1%
Core width against the strips         2750 um, at least 2,375 um needed
====================================  ==============================================

With 454 rows the utilization is 53.1%, and with 455 it is 52.9%, so
454 rows are taken. The three strip macros then stand 198.24 um apart.
The RTL freeze is declared again at commit 9b82c02, which sets this
outline in ``flow/config.mk`` and holds the RTL of a47262c. Later RTL changes
need a reason from a report, a review or a failing test, written in the
commit.

3. Not checked
==============

Run r011 stopped at the ECO stage. The sign-off command was not run on
it, and its timing figures are the flow's own.
