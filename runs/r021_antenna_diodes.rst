.. ===========================================================================
.. r021_antenna_diodes.rst    Releases 1.0.2 and 1.1.1 built and judged
.. ===========================================================================

=====================================================================
r021: releases 1.0.2 and 1.1.1, with antenna diodes, built and judged
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone whose build
folder began empty at commit 2865c3e, at 08:11 UTC on a machine of 15
cores and 47 GB. The flow ran to the routed and filled GDS of the route
stage; the ECO stage was then stopped, the clone moved to commit
9a8c8ca, which changes only the antenna repair of the ECO stages
(``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/diodes.tcl``), and
the same command ran again at 08:57, from the ECO stage on: every stage
before it kept its results, since their inputs' content had not
changed. The sign-off command judged release 1.0.2 with
``signoff/dabchick_enc.toml`` and release 1.1.1 with
``signoff/dabchick_enc_1_1.toml``.

1. Times
========

===============================  ==========================================
Step                             Time
===============================  ==========================================
Flow to the routed GDS           38 min (detailed routing 18 min)
ECO stage of 1.0.2, fill         28 min (three detailed routing passes)
ECO of 1.1.1 (synthesis to GDS)  36 min, beside the sign-off of 1.0.2
Sign-off command, 1.0.2          68 min (DRC deck 4,082 s)
Sign-off command, 1.1.1          killed for lack of memory at 10:18, 16
                                 minutes in; run again alone at 11:10
                                 with ``--record``: 58 min (DRC deck
                                 3,464 s)
Whole command from 08:57         2 h 5 min, to 11:02, ending with the
                                 views check's known miss and the killed
                                 sign-off of 1.1.1
===============================  ==========================================

The kernel's out-of-memory killer stopped the sign-off command of 1.1.1
(11 GB) while the sign-off of 1.0.2, the side checks of both releases
and, beside them, the ECO stage of 1.0.1 (section 2) shared the
machine's 47 GB. The side checks of 1.1.1 ran to their end, and only the
sign-off command was run again.

===============================  ==========================================
Step                             Time
===============================  ==========================================
``.ci/run``, clean clone of      854 s, passed, with an empty HOME, beside
commit 1483ee6                   the second sign-off run of 1.1.1
===============================  ==========================================

2. Diodes and antennas
======================

The ECO stage of 1.0.2 (``base_eco/7_eco.log``) found 198 gates on input
port nets, 2,018 SRAM input pins and 416 gates on SRAM outputs. 97 port
gates and 2 SRAM pins already had a diode on their net within reach,
and it added 2,533 diodes: 101 beside port gates (median distance 3.5
um, farthest 43.2 um), 2,016 beside SRAM input pins (29.4 um, 58.6 um)
and 416 beside the gates on SRAM outputs (19.5 um, 35.6 um). With the
repair cells legalized first, 3,061 cells were new, resized or moved
and 2,703 nets were routed again. Against 1.0.1 rebuilt from the same
routed database, the 57,467 cells other than fill, decap and diodes are
the same, and all but 226 stand where they stood: 226 inverters
(``sg13g2_inv_1``) moved by 0.5 to 34 um, median 18.5 um, in the
legalization of the diodes. 222 of them clock SRAM pin registers (220
falling-edge, named ``_33173__*``), three are loads of the clock tree
(``clkload*``) and one is in logic (``_58333_``). The antenna repair at 90% of the
cumulative limit found 31 nets and inserted 60 diodes, then 3 nets and
4 diodes; ``check_antennas`` then found no violation at 90% nor at the
limit. The ECO of 1.1.1 found every gate served and added no diode; its
routing, two sessions with 19 held nets released after the first,
repaired 4 nets at 90% with 7 diodes.

``make antenna-gds-check`` passed on the final GDS of both releases: the
stricter deck found no marker (side checks of both releases). It was
also run on the final GDS of 1.0.1, rebuilt beside this run from the
same routed database with the ECO stage of commit d652766, and failed
with 60 markers on 13 gates, two markers a gate: at TopMetal1 the
gates of eleven input ports, hold buffers ``hold14774``, ``hold14817``,
``hold14746``, ``hold14710``, ``hold14728``, ``hold14756`` and
``hold14820`` (``mbist_wdata[44]``, ``[49]``, ``[46]``, ``[54]``,
``[63]``, ``[48]``, ``[45]``; 267.4 to 215.6) and input buffers
``input10213``, ``input10142``, ``input10212`` and ``input10211``
(``reg_addr[5]``, ``mbist_sel[2]``, ``reg_addr[4]``, ``reg_addr[3]``;
240.7 to 210.1), then ``input10247`` (``reg_we``, 200.8); from Metal2
up, the scan data input of ``u_slice_y.u_coder.rd_addr[8]`` (201.0,
198.6 in the router's count, which leaves out the gate's own Metal1).
The deck took 17 minutes on an idle machine and 4.4 GB.

3. Release 1.0.2
================

``SIGNOFF OPEN dabchick_enc``: 28 checks passed, ``drc`` open on TM2.c
alone (``tool:``). The own checks and every bad input passed, the new
``antenna-gds-check`` among them; the views check ended with ``VIEWS
CHECK FAIL`` between the index points (``views_check``, below).

=================================  ===============  ===============
Figure (sign-off command)          1.0.1, r020      1.0.2, r021
=================================  ===============  ===============
Setup, func, slow                  +0.342 ns        +0.174 ns
Setup, shift, slow                 +1.664 ns        +1.596 ns
Hold, fast, both modes             +0.071 ns        +0.070 ns
Clock insertion (clk, slow)        2.087 ns         2.176 ns
Clock skew (clk, slow)             0.410 ns         0.384 ns
Port-register window (clk)         0.144 ns         0.140 ns
Clock-pin slew, typical            90.8 ps          90.3 ps
Placed standard cells              57,721           60,313
Cell area                          1.161 mm2        1.176 mm2
Wire length                        4.046 m          4.112 m
Power, workload run (estimate)     66.80 mW         67.02 mW
Static drop, VDD / VSS             0.078% / 0.070%  0.088% / 0.068%
Activ density                      36.38%           36.45%
Abutted pair, hold at fast with    +0.010 ns flat,  +0.007 ns flat,
0.28 ns of neighbour skew          +0.014 models    +0.011 models
=================================  ===============  ===============

Each loss of margin against 1.0.1, with its path and cause where it was
traced; all stay within the specification's limits:

* Setup, func, slow, 168 ps: the worst path is now
  ``u_slice_y.u_refine.flight[0]`` to the falling-edge register
  ``u_slice_y.u_resid_ram.req_q``, half a period. Timed with the flow's
  own extraction on both databases (the ECO stage of d652766 against
  this run's), its arrival is 276 ps later: the net ``_06236_`` from
  ``_29034_`` to ``req_q``, 377 um along the residual SRAM's pin edge,
  where the diodes' nets were routed again, takes 95 fF for 70 fF, and
  ``_29034_`` (``sg13g2_nand2_1``) 182 ps more; the launch clock comes
  86 ps later, and the capture clock 75 ps later with 41 ps more setup
  time at ``req_q``. Neither end of ``_06236_`` moved and no diode is on
  it, so the detailed router routed it again around the new wires.
* Clock insertion, 89 ps: the ``clk`` port net takes its diode beside
  ``clk_root_buf`` and was routed again, 174 fF for 134 fF, and the port
  delay rose by 60 ps (flow extraction), on every ``clk`` path alike.
* Setup, shift, slow, 68 ps, and the pair's hold margin, 3 ps: not
  traced.
* Static drop on VDD, 0.010 points: not traced; the worst point lies at
  a diode (``PIN_DIODE_1199``), which draws no current.

``views_check``: between the index points the models of 1.0.2 have
setup 3 / 5 / 12, hold 109 / 133 / 132, delays 4 / 0 / 2 and output
transitions 59 / 158 / 220 figures beyond 3% at slow / typ / fast. The
setup and hold misses lie on figures of 113 ps at most and none is more
than 4.2 ps off; the delays beyond 3% are all ``reg_rdata[12]`` falling
at 0.96 pF (3.1%); the worst transition is 37.4 ps (6.6%,
``mbist_rdata[7]``, fast) and the largest 69.9 ps (4.4%,
``reg_rdata[12]``, slow).

4. Release 1.1.1
================

``SIGNOFF OPEN dabchick_enc-1_1``: 30 checks passed, ``frozen``,
``rebuilt`` and ``goals`` among them, and ``drc`` open on TM2.c alone
(``tool:``). The ECO placed 130 new cells and moved 47 and then 9 of
them to free Metal2, 138 cells added in all and 15 removed; the diode
step added no diode; the first routing
session ended with 33 violations and released 19 held nets, the second
with none; 359 nets routed, 4 nets repaired at 90% of the antenna limit
with 7 diodes; 549 of 113,210 fill cells replaced. The own checks
passed, ``antenna-gds-check`` among them, and the views check ended
with its known miss.

================  =========  =======
Goal              Limit      Result
================  =========  =======
cells_added       <= 1,400   138
cells_removed     <= 700     15
cells_moved       0          0
cells_resized     <= 20      0
nets_rerouted     <= 400     371
================  =========  =======

=================================  ===============  ===============
Figure (sign-off command)          1.0.2, r021      1.1.1, r021
=================================  ===============  ===============
Setup, func, slow                  +0.174 ns        +0.174 ns
Setup, shift, slow                 +1.596 ns        +1.596 ns
Hold, fast, both modes             +0.070 ns        +0.064 ns
Clock insertion (clk, slow)        2.176 ns         2.176 ns
Clock skew (clk, slow)             0.384 ns         0.384 ns
Port-register window (clk)         0.140 ns         0.141 ns
Clock-pin slew, typical            90.3 ps          123.1 ps
Timed endpoints                    43,089           43,323
Registers                          9,938            9,979
Placed standard cells              60,313           60,443
Cell area                          1.176 mm2        1.179 mm2
Wire length                        4.112 m          4.137 m
Power, workload run (estimate)     67.02 mW         67.22 mW
Static drop, VDD / VSS             0.088% / 0.068%  0.088% / 0.069%
Abutted pair, hold at fast with    +0.007 ns flat,  +0.003 ns flat,
0.28 ns of neighbour skew          +0.011 models    +0.006 models
=================================  ===============  ===============

The worst setup path of 1.1.1 is that of 1.0.2. The worst hold path is
``scan_in[7]`` to ``u_cfg.reg_rdata[16]`` (scan data input), as in 1.1,
and the worst clock pin at typical is
``g_error_sync[5].u_error_sync.stage1``, as in 1.1, at 123.1 ps against
143.6 ps in r020. The pair's loss of 4 ps against 1.0.2 was not traced.

``views_check``: between the index points the models of 1.1.1 have
setup 3 / 4 / 12, hold 117 / 90 / 102, delays 4 / 0 / 2 and output
transitions 59 / 158 / 220 figures beyond 3% at slow / typ / fast, with
the same bounds as those of 1.0.2.

5. Figures kept
===============

``runs/signoff.csv`` holds the figures that ``--record`` wrote for both
releases in this run.
