.. ===========================================================================
.. r020_release_1_1.rst    Both releases rebuilt and judged on a new machine
.. ===========================================================================

==================================================================
r020: both releases rebuilt from an empty build folder and judged
==================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
a1c2db6, whose build folder began empty on a new machine (15 cores,
47 GB), from 23:20 UTC. The views check of both releases was then judged
again with ``scripts/compare_views.py`` of commit 017abd2, which holds
every figure to 3% of flat, on the figures that this run timed.

1. Times
========

===============================  ==========================================
Step                             Time
===============================  ==========================================
Flow of 1.0.1 to the routed GDS  1 h 45 min (detailed routing 49.5 min)
ECO stage of 1.0.1, fill         50 min
ECO of 1.1 (synthesis to GDS)    82 min, beside the sign-off of 1.0.1;
                                 routing session 1 took 40 min
Sign-off command, 1.0.1          2 h 10 min (DRC deck 7,550 s)
Sign-off command, 1.1            2 h 8 min (DRC deck 7,585 s)
Whole command                    6 h 7 min, to 05:27 UTC
===============================  ==========================================

Every stage ran slower than in r016 and r017, with the two sign-off runs,
the ECO and the side checks sharing the machine.

2. Release 1.0.1
================

``SIGNOFF OPEN dabchick_enc``: 28 checks passed, ``drc`` open on TM2.c
alone (``tool:``). The 17 figures that ``--record`` wrote equal those in
``runs/signoff.csv`` before the run (r018) in every digit, so setup
+0.342 / +1.664 ns (func / shift, slow), hold +0.071 ns (fast), clock
insertion 2.087 ns, skew 0.410 ns, port window 0.144 ns, clock-pin slew
90.8 ps, power 66.80 mW, 57,721 placed cells, static drop 0.078% (VDD)
and 0.070% (VSS) are r016's. The own checks and every bad input passed.
The pair of abutted instances keeps +0.010 ns of hold flat (+0.014 ns
with the models) at 0.28 ns of neighbour skew.

3. Release 1.1
==============

The ECO repeated r019's layout step: 130 new cells, 67 swept cells
reused in place, 15 removed; 48 and then 9 new cells moved to free
Metal2; the first routing session ended with violations and released 17
held nets, the second with none; 355 nets routed, 7 antenna diodes;
545 of 113,567 fill cells replaced.

``SIGNOFF OPEN dabchick_enc-1_1``: 30 checks passed, ``frozen``,
``rebuilt`` and ``goals`` among them, and ``drc`` is open on TM2.c alone
(``tool:``). This is the first recorded verdict of 1.1 with the
``nets_rerouted`` row gone from ``signoff/pending``.

================  =========  =======  =====================================
Goal              Limit      Result   How it was set
================  =========  =======  =====================================
cells_added       <= 1,400   138      from the synthesized patch before the
cells_removed     <= 700     15       first layout run: 200 cells, 82 swept
cells_moved       0          0        or removed, 117 old nets with changed
cells_resized     <= 20      0        pins and 200 new nets, with room for
nets_rerouted     <= 400     369      repair buffers and fill
                                      (``signoff/dabchick_enc_1_1.toml``)
================  =========  =======  =====================================

The picture of the changed area (``make eco-image``) is equal byte for
byte to ``runs/eco_1_1_area_r019.png``: 110 of the 212 new cells in the
window. The checks beside the command (``make checks-1-1``) passed: own
checks, ``make clock-check`` (``clk`` insertion 2.155 ns against 2.152
ns for 1.0.1, skew 0.379 ns in both, port window 0.234 ns in both;
``cfg_clk`` insertion 0.968 against 0.896 ns, skew 0.143 against 0.065
ns, port window 0.140 against 0.059 ns), and the views check of a1c2db6
with the pair.

4. Timing before and after
==========================

=================================  ===============  ===============
Figure (sign-off command)          1.0.1, r020      1.1, r020
=================================  ===============  ===============
Setup, func, slow                  +0.342 ns        +0.284 ns
Setup, shift, slow                 +1.664 ns        +1.659 ns
Hold, fast, both modes             +0.071 ns        +0.064 ns
Clock insertion (clk, slow)        2.087 ns         2.091 ns
Clock skew (clk, slow)             0.410 ns         0.410 ns
Port-register window (clk)         0.144 ns         0.145 ns
Clock-pin slew, typical            90.8 ps          143.6 ps
Timed endpoints                    43,089           43,323
Registers                          9,938            9,979
Placed standard cells              57,721           57,851
Cell area                          1.161 mm2        1.165 mm2
Wire length                        4.046 m          4.071 m
Power, workload run (estimate)     66.80 mW         67.01 mW
Static drop, VDD                   0.078%           0.078%
Abutted pair, hold at fast with    +0.010 ns flat,  +0.007 ns flat,
0.28 ns of neighbour skew          +0.014 models    +0.011 models
=================================  ===============  ===============

Each loss of margin, with its path and cause; all stay within the
specification's limits:

* Setup, func, slow, 58 ps: the worst path is again
  ``u_slice_co.coder_write`` to ``u_slice_co.u_resid_ram.wdata_q[61]``
  (``report_checks`` on both databases with the command's slow SPEF).
  No cell of it changed. The net that ``_29045_`` drives went from
  154.3 to 163.6 fF in the ECO's routing, which added 40 ps at
  ``_29045_`` and 11 ps at ``_29046_``, and the launch clock arrives
  9 ps later (``clkbuf_3_3_0_clk_trunk_regs`` drives 3 fF more). The
  required time moved 2.5 ps the other way.
* Clock-pin slew, typical, 52.9 ps, to 143.6 ps against 150 ps: the
  worst pin is ``g_error_sync[5].u_error_sync.stage1``, one of five new
  ``cfg_clk`` flops (``u_cfg.error_mask[2:0]`` and both stages of
  ``g_error_sync[5]``) on the existing leaf ``clkbuf_leaf_6_cfg_clk`` at
  (1793, 1550) um, 530 to 650 um west of it (read from the database).
  That leaf also gives the larger ``cfg_clk`` insertion and skew. Its
  routed length was not measured; r017's layout put the same flops on
  the same leaf with 117.9 ps.
* Hold, fast, 7 ps: the worst path is again ``scan_in[7]`` to
  ``u_cfg.reg_rdata[16]`` (SCD), whose capture leaf
  ``clkbuf_leaf_19_cfg_clk`` takes two new flops (cause traced on r017's
  layout, not measured again here).
* Setup, shift, slow, 5 ps (``rst_n`` to ``u_rst_sync.stage1``): not
  traced.
* Abutted pair, 3 ps of hold margin: not traced.

Worst paths through the new and reused cells (``make eco-paths``, the
command's SPEF): at slow the recovery of ``u_cfg_sync.acknowledge`` from
``u_copy_rst_sync.stage2`` (+16.954 ns), ``u_cfg_sync.holding[104]`` to
``shadow[104]`` (+8.099 ns), ``reg_addr[7]`` to ``u_cfg.reg_rdata[1]``
(+5.602 ns) and ``u_tile_in.discarding`` to ``scan_out[2]`` (+2.560 ns);
at fast, hold from ``g_error_sync[4]`` to ``g_error_sync[5].stage1``
(+0.157 ns) and from ``u_tile_in.error[3]`` to ``u_tile_in.discarding``
(+0.166 ns). None is the design's worst.

5. Views check at 3% of flat
============================

At the index points every figure of both releases' models is within 3%
of flat at every corner. Between them the counts beyond 3% are:

=======  ======  ==============  ==============  ==============  ==================
Release  Corner  Setup           Hold            Delays          Output transitions
=======  ======  ==============  ==============  ==============  ==================
1.0.1    slow    3 of 7,334      100 of 7,334    0 of 11,424     57 of 5,712
1.0.1    typ     7 of 8,028      107 of 8,028    0 of 11,072     148 of 5,536
1.0.1    fast    37 of 8,852     62 of 8,852     0 of 12,240     221 of 6,120
1.1      slow    3 of 7,332      92 of 7,332     0 of 11,424     58 of 5,712
1.1      typ     6 of 8,028      86 of 8,028     0 of 11,072     148 of 5,536
1.1      fast    25 of 8,848     37 of 8,848     0 of 12,240     221 of 6,120
=======  ======  ==============  ==============  ==============  ==================

In both releases the setup and hold misses lie on flat figures under
150 ps (the largest 128.7 ps) and none is more than 4.0 ps off; the
largest share is on figures within 0.1 ps of zero. Delays reach 2.9% of
flat at most (``reg_rdata[23]`` at 0.96 pF, fast). The worst output
transition is 37.4 ps (6.6%) off flat, ``mbist_rdata[7]`` falling at
0.96 pF, fast, in both.

The check of a1c2db6, with its 5 ps floor and the output transitions
between index points reported only, passed the same figures. With the
check of 017abd2, ``make views-check`` fails at every corner between the
index points, and the miss stands in ``signoff/pending``
(``views_check``). Its bad inputs, run in the same clone at 017abd2
against the views of this run:

* ``bad-views-percent``: ``mbist_bm[1]`` setup (falling) at the first
  clock and pin points moved from -0.0847 to -0.0813 ns (+3.4 ps, 4.0%
  of flat): ``FAIL  mbist_bm[1] setup_fall clk_rise 0.0000 ns 0.0000
  ns: model -0.0813, flat -0.0847, +3.4 ps``. The rule of a1c2db6
  allowed 5 ps there (that check was not run on it).
* ``bad-views-derate``: ``VIEW CHECK FAIL (28480) at slow, at the index
  points``.
* ``bad-views-check`` (``east_pix_valid`` delays 10% longer at slow):
  ``FAIL  east_pix_valid delay_max_fall clk 0.0000 ns 0.0010 pF:
  model 2.7567, flat 2.5060, +250.7 ps``.

``make own-checks-bad`` ended ``OWN CHECKS BAD-INPUT PASS`` for these
three.
