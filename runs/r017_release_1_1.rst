.. ===========================================================================
.. r017_release_1_1.rst    make signoff of releases 1.0.1 and 1.1
.. ===========================================================================

==================================================================
r017 and r018: make signoff of Release 1.0.1 and of Release 1.1
==================================================================

Run r017 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit da57530, with an empty HOME and a build folder that began empty,
on 6 flow threads and 8 sign-off threads for each configuration. It
rebuilt release 1.0.1, signed it off, built release 1.1 on it as a
functional ECO, and signed that off beside it. Run r018 is the same
command in the same clone at commit 310b7a7, whose flow stages it found
up to date; its results are in section 8.

Both releases had every check passed except the items below.

* 1.0.1: ``SIGNOFF OPEN``. 28 checks passed; ``drc`` is open on the
  TopMetal2 global density rule (TM2.c) alone, listed as a fault of the
  command's judgement of a block (``tool:``). The 17 figures that
  ``--record`` wrote equal those of r016 in ``runs/signoff.csv``.
* 1.1: ``SIGNOFF FAIL``. 29 checks passed, ``frozen`` among them with
  ports, pins, pin order, outline and placement unchanged. ``drc``
  failed on the same TopMetal2 rule, because the pending row named only
  the sign-off configuration of 1.0.1. ``goals`` is open on
  ``nets_rerouted``, 549 against the goal of 400 (section 3). Commit
  310b7a7 adds the TopMetal2 row for the configuration of 1.1.

1. Release 1.0.1 rebuilt
========================

The flow ran from synthesis to the filled GDS of 1.0.1 in 63 minutes
(00:56 to 01:59 UTC). Every figure that the sign-off command recorded
equals r016's; the clock check, the views check with the pair, and the
own checks with their bad inputs passed again. The build folder of r016 was not kept on this machine, so the
databases were not compared with r016's byte for byte. Their SHA-1 sums
are given here for later runs:

=======================================  ========================================
File (``build/flow/results/...``)        SHA-1
=======================================  ========================================
``base/1_2_yosys.v``                     702834a19e5f220d959d312b0fe48f25fc76452a
``base_eco/6_final.odb``                 55bd7cb396f0f51d867ddb6b61b9ed2df972f401
``base_eco/6_final.v``                   ecdba8affc9bb9cfbfebaf9cef796defe339af7c
``base_eco/scan_chains.txt``             2f50e107cf87dd90918e52fa1a71e194f979d8db
``eco_1_1/1_2_yosys.v``                  d8a782da7d1167cf05bbc9f76578aef11affeea8
``eco_1_1/6_final.odb``                  8420c3002532939b12ace771634980c2dd2880e4
``eco_1_1/scan_chains.txt``              3bc93c6ac85fc29e47b9e11cc9cd209ba066bf24
=======================================  ========================================

The frozen table that the patch stage wrote from this database equals
the committed one (``rebuilt`` passed), and that one was written from a
database of an earlier session of the same commit chain.

2. The patch
============

``make eco-source`` applied ``eco/release_1_1.patch`` to a copy of the
sources, and the flow's own synthesis took the patched RTL to 39,966
cells (1.0.1: 39,531) in 1 minute. ``make eco-patch`` compared the two
netlists by signatures of 8,192 random patterns a net, proved each
match with Yosys (``equiv_simple``) before it reused a net, and wrote
the patch in 3 minutes (``flow/eco_patch.py``).

==================================  ===========================================
Item                                Count
==================================  ===========================================
Registers new, changed, removed     42, 20, 1 (``u_tile_in.error``)
Changed registers                   ``u_cfg.reg_rdata[5:0]``,
                                    ``u_cfg_sync.dirty``, ``u_seq.flag_error``,
                                    ``u_tile_in.count[11:0]``, each on D
Matches proved                      22,034 of 22,034 in proof 1, 42 of 42 in
                                    proof 2; 0 rejected
Logic cells copied                  152
Database nets reused                41
Tie cells                           6
New ``cfg_clk`` leaf buffers        2
Cells swept as dead                 81, with ``u_tile_in.error``: 82 removed
Loads moved to nearer buffer nets   125
==================================  ===========================================

Every new register is a scan flop. The 18 on ``clk`` are stitched at the
end of chain 2 (now 1,402 flops) and the 24 on ``cfg_clk`` at the end of
chain 7 (now 268), each cause bit's first synchronizer stage just ahead
of its second; ``u_tile_in.error`` left chain 2. No flop is left out of
scan. The bad input of the proof, ``make bad-eco-proof`` (commit
ceda44b, run on the working build), reported the two unequal pairs of
its small netlists unproven and proved the equal one.

3. Goals
========

The goals were set before the first layout run of the ECO, from the
patch of the synthesized netlist: 200 cells (152 gates, 42 scan flops,
6 tie cells), 82 cells removed, 117 old nets with changed pins and 200
new nets. Cells added allow 30% for repair buffers and up to three fill
cells covered by each new cell, cells removed up to four fill cells
opened or closed by each change, and nets rerouted the new and changed
nets with 25% for repair.

================  ======  ======  ===============================================
Figure            Goal    r017    Note
================  ======  ======  ===============================================
cells_added       1,400   211     202 of the patch, 7 fanout and 2 hold buffers
cells_removed     700     82      81 swept and ``u_tile_in.error``
cells_moved       0       0       start cells fixed during legalization
cells_resized     20      0       repair limited to the patch's nets
nets_rerouted     400     549     open, see below
================  ======  ======  ===============================================

The sign-off figure of rerouted nets counts 211 new nets, the 82 nets
that the patch removes, 145 nets whose pins changed, and 112 nets whose
pins did not change but whose wires the detailed router moved beside
the new ones. The goal left out the removed nets and the router's moves,
so it is missed by 149 nets. The goal is kept as set, and the item is
open in ``signoff/pending``.

4. Layout
=========

``make eco-layout`` took 32 minutes: placement of the new cells into
free space with the start cells fixed, repair on the patch's nets only,
global routing with the wires of the 160 touched nets removed, detailed
routing to 0 violations, an antenna round that added 3
diodes (0 violations after), 664 of the 113,567 fill and decap cells
replaced around the patch and the rest restored under their old names,
then the flow's report, GDS and metal and Activ fill.

.. image:: eco_1_1_area.png
   :width: 640

``runs/eco_1_1_area.png`` (``make eco-image``) shows the routed GDS of
r017 around the densest cluster of new cells, 119 of the 214 cells that
the database holds beyond 1.0.1's (the 211 above and the 3 diodes), filled
in yellow, centred near (1048, 1404) um. The other new cells lie between
x = 885 and 1,664 um and y = 1,004 and 1,676 um, next to the logic that
they extend.

5. Timing before and after
==========================

=================================  ===============  ===============
Figure (sign-off command)          1.0.1, r017      1.1, r017
=================================  ===============  ===============
Setup, func, slow                  +0.342 ns        +0.302 ns
Setup, shift, slow                 +1.664 ns        +1.646 ns
Hold, fast, both modes             +0.071 ns        +0.061 ns
Clock insertion (clk, slow)        2.087 ns         2.088 ns
Clock skew (clk, slow)             0.410 ns         0.410 ns
Port-register window (clk)         0.144 ns         0.145 ns
Clock-pin slew, typical            90.8 ps          117.9 ps
Timed endpoints                    43,089           43,323
Registers                          9,938            9,979
Placed standard cells              57,721           57,853
Cell area                          1.161 mm2        1.165 mm2
Wire length                        4.046 m          4.070 m
Power, workload run (estimate)     66.80 mW         67.00 mW
Static drop, VDD                   0.078%           0.078%
=================================  ===============  ===============

``make clock-check`` on each: ``clk`` insertion 2.152 and 2.153 ns,
skew 0.379 ns in both, port window 0.234 ns in both; ``cfg_clk``
insertion 0.896 and 0.963 ns, skew 0.065 and 0.130 ns, port window
0.059 and 0.128 ns, all within their limits.

Losses, each with its path and cause:

* Setup, func, slow, 40 ps: the worst path is again
  ``u_slice_co.coder_write`` to ``u_slice_co.u_resid_ram.wdata_q[60]``,
  which had +0.372 ns in 1.0.1 (its worst was a neighbouring bit at
  +0.342 ns). No cell of the path changed. The router moved two of its
  nets beside new wires: the output of ``_29045_`` went from 154.3 to
  159.8 fF and the output of ``_30234_`` from 10.5 to 15.5 fF, which added
  22, 11 and 25 ps at ``_29045_``, ``_29046_`` and ``_30234_``. Both nets
  are among the 112 nets moved without a change of pins.
* Hold, fast, 10 ps: ``scan_in[7]`` to ``u_cfg.reg_rdata[16]`` (SCD).
  The patch added two new flops to the capture leaf
  ``clkbuf_leaf_19_cfg_clk``, whose load rose from 56.7 to 104.9 fF, so
  the capture clock arrives 12 ps later; the input budget, taken from
  the mean arrival, moved 4 ps the other way.
* Clock-pin slew, typical, 27 ps, within the 150 ps limit: the spread of
  new loads put five new ``cfg_clk`` flops (``u_cfg.error_mask[2:0]``
  and both stages of ``g_error_sync[5]``) on the existing leaf
  ``clkbuf_leaf_6_cfg_clk`` at (1793, 1550) um, about 650 um east of
  them. The same leaf gives the larger ``cfg_clk`` insertion, skew and
  port window.
* Setup, shift, slow, 18 ps: not traced further.
* Hold between two abutted instances (``make views-check``, pixel chain,
  fast, the east clock 0.28 ns later): the margin went from +0.010 to
  +0.006 ns flat and from +0.014 to +0.010 ns with the models, so the
  stated neighbour skew of 0.28 ns still holds, with 6 ps left. The
  cause was not traced.

6. Worst paths through the new cells
====================================

``make eco-paths`` times the final database with the sign-off run's
parasitics and reports the worst path through an output of a new cell
in each path group (``build/eco/work/paths_max.txt`` and
``paths_min.txt``). The figures are those of r017.

==============  =====  ============================================================  ==========
Group           Check  Path                                                          Slack
==============  =====  ============================================================  ==========
clk             setup  ``u_tile_in.discarding`` to ``scan_out[2]``                   +2.686 ns
cfg_clk         setup  ``reg_addr[3]`` through the new read mux to                   +5.790 ns
                       ``u_cfg.reg_rdata[4]``
path delay      setup  ``u_cfg_sync.holding[104]`` to ``u_cfg_sync.shadow[104]``     +8.186 ns
asynchronous    setup  ``u_copy_rst_sync.stage2`` to the reset of                    +17.026 ns
                       ``u_cfg_sync.u_request_sync``
clk             hold   ``u_tile_in.error[4]`` to ``u_tile_in.error[2]``              +0.171 ns
cfg_clk         hold   ``g_error_sync[3]``, first to second stage                    +0.179 ns
asynchronous    hold   ``u_copy_rst_sync.stage2`` to ``g_error_sync[5]`` reset       +0.472 ns
==============  =====  ============================================================  ==========

No path through a new cell is among the worst of the design, whose
setup ends at +0.302 ns and hold at +0.061 ns as above.

7. Checks of the ECO's database and GDS
=======================================

``make checks-1-1`` ran the project's own checks and views in the
patched copy, on the ECO's results, beside the sign-off command, and all
passed.

============================  ============================================================
Check                         Result on release 1.1
============================  ============================================================
``scan-view``, ``scan-sim``   9,979 cells on 8 chains, equal to the chain list; shift
                              through every chain, SRAM enables low under ``scan_en``
``x-check``                   pass, VERSION 0xDAB0_0101 and ERROR 0 after reset
``clock-check``               pass (section 5)
``check-floorplan``           pass, pin order included
``formal``                    proof and reach pass
``abutment-check``            62 chain pairs meet, no marker from the seam
``top-layer-check``           no shape on TopMetal2 or TopVia2
``sram-tie-check``            7 macros, every tied pin at its value
``sequence-sim``              runs A and B on RTL and the ECO netlist
``views-check``               the models of the ECO against flat timing at three corners,
                              the abutted pair, and the antenna figures (370 pins)
============================  ============================================================

The LEF view equals 1.0.1's byte for byte, antenna figures included.
The mode SDC files differ only in the pin lists of the two reset-bypass
exceptions, which gain the 42 new flops and lose ``u_tile_in.error``.

The sign-off command's bench passed (16 items, 12 runs) on the RTL, and
``gatesim`` its 24 items on the synthesized and the final netlists of
1.1. Mutants and coverage on the patched RTL: 100% of all mutants and
90% of the control ones in r017, whose bench let the lost reset of
``u_seq.flag_error`` survive; the bench of commit b50fb9d catches it
(95%, 19 of 20, in a function run on the working build), and r018 ran
that bench. Lines and branches are covered in full.

8. r018: the same command at commit 310b7a7
===========================================

Run r018 repeated ``make signoff SIGNOFF_ARGS=--record`` in the clone
of r017 after a pull to commit 310b7a7, which adds the TopMetal2 pending
row for 1.1, the bench of b50fb9d, the bad input of the proof and the
CI and report targets. The flow stages of both releases were up to
date; only the patched copy of the sources was made again, since the
patch had changed in the bench alone. It ran from 03:44 to 05:01 UTC.

* 1.0.1: ``SIGNOFF OPEN`` on TM2.c alone, 28 checks passed, every figure
  equal to r017's (DRC 4,565 s).
* Both side lines passed: the views check with the pair, the own checks
  and all their bad inputs for 1.0.1 (``make bad-eco-proof`` among
  them), and the own checks and views check of 1.1.
* 1.1: the sign-off command was killed by the kernel's out-of-memory
  handler about 24 minutes into its run (a Python process of 11 GB),
  while a nice-level CI run of the same commit shared the 47 GB machine
  with both sign-off runs and their side lines. Its checks passed up to
  then, ``frozen`` and ``goals`` not yet judged.
* ``make FLOW_FROZEN=1 signoff-1-1 SIGNOFF_ARGS=--record`` then ran
  alone in the same clone at the same commit, from 05:01 to 06:08 UTC, and
  gave 1.1 ``SIGNOFF OPEN``: 29 checks passed, ``frozen`` among them;
  ``drc`` is open on TM2.c alone (``tool:``, DRC 3,962 s) and
  ``goals`` on ``nets_rerouted`` (549 against 400). Every figure equals
  r017's but the control mutants. Mutants on the patched RTL with the bench of b50fb9d: 100% of
  all and 95% of the control ones, the one survivor the ``row_lift``
  feed mutant that ``make formal`` proves equivalent. Its checks beside
  it passed again.

9. Run time
===========

=====================================  ===================  ===========
Part                                   UTC                  Minutes
=====================================  ===================  ===========
Flow of 1.0.1, synthesis to fill       00:56 to 01:59       63
ECO source and synthesis               01:59 to 02:00       1
ECO patch with proofs                  02:00 to 02:04       3
ECO layout, GDS and fill               02:04 to 02:35       32
Sign-off of 1.0.1 (DRC 4,209 s)        from 01:59           about 75
Sign-off of 1.1 (DRC 3,738 s)          02:36 to 03:44       68
Side checks of 1.0.1, of 1.1           ended 02:49, 03:09
Whole make signoff                     00:56 to 03:44       168
=====================================  ===================  ===========

The sign-off command of 1.0.1 ran beside the ECO's build, and the two
sign-off runs overlapped for about 40 minutes on the 15 cores.
