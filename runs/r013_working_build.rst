.. ===========================================================================
.. r013_working_build.rst    Two lanes with fill, density and the seam check
.. ===========================================================================

==================================================
r013: Two Lanes with Fill, Density and the Seam
==================================================

1. Run
======

Run r013 built the flow inputs of commit 9a759b2 (the RTL of a47262c,
the outline of 9b82c02, and the ECO hold margin and tie-net order of
d119995) from an empty build folder in the working checkout, on six
threads, in 47 minutes to the ECO's GDS. The sign-off command then timed
the ECO database with ``--only timing``. The fill stage of commit 95e32b7
was run on a copy of the database, and the sign-off command's ``drc``
check with the kit's density rules, ``make abutment-check`` and
``make views-check`` were run on that copy.

A clean clone of commit bad8c6e, with the same flow inputs, was built
from an empty build folder beside it. Its ``6_final.odb`` is equal to
r013's byte for byte, and its SPEF differs only in the date line, so the
two checkouts, whose paths and environments differ in size, give the
same layout. ``make bad-stage-repeat`` failed on its bad input (the old
tie-net loop) as it must.

2. Timing
=========

The table compares r013 with r012 and with the last signed-off run,
r010. Every figure of r013 is the sign-off command's.

===========================  ===========  ===========  ===========
Figure                       r010         r012         r013
===========================  ===========  ===========  ===========
Setup, slow, func            +0.326 ns    +0.303 ns    +0.342 ns
Setup, slow, shift           +1.564 ns    +1.618 ns    +1.664 ns
Hold, fast, both modes       +0.051 ns    +0.041 ns    +0.071 ns
Clock insertion, slow        2.223 ns     2.130 ns     2.087 ns
Clock skew, slow             0.479 ns     0.402 ns     0.410 ns
Port-register window         n/a          0.138 ns     0.144 ns
Clock-pin slew, typical      n/a          n/a          90.8 ps
Standard cells               1.281 mm2    1.161 mm2    1.161 mm2
Utilization                  53.4%        53.0%        53.0%
===========================  ===========  ===========  ===========

Every margin of r010 is kept. The ECO's hold margin of 0.08 ns, which
came after r012, raised hold at fast from +0.041 to +0.071 ns, and setup
did not lose by it. The flow's own final report still counts three
setup misses, because it times both corners in one session; the sign-off
command, which loads one corner at a time, finds none.

The ten worst setup endpoints at the slow corner in mode ``func`` are
listed below (``scripts/worst_paths.py``).

=======  ==========================================  ==========================================  =====================================
Slack    Startpoint                                  Endpoint                                    Unit
=======  ==========================================  ==========================================  =====================================
+0.342   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.wdata_q[61]``      Co slice, residual buffer port
+0.356   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.wdata_q[58]``      Co slice, residual buffer port
+0.372   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.wdata_q[60]``      Co slice, residual buffer port
+0.375   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.wdata_q[57]``      Co slice, residual buffer port
+0.375   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.wdata_q[56]``      Co slice, residual buffer port
+0.377   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.wdata_q[59]``      Co slice, residual buffer port
+0.392   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.wdata_q[62]``      Co slice, residual buffer port
+0.435   ``u_slice_y.u_refine.flight[0]``            ``u_slice_y.u_resid_ram.req_q``             Y slice, residual buffer port
+0.647   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.req_q``            Co slice, residual buffer port
+0.654   ``u_slice_co.coder_write``                  ``u_slice_co.u_resid_ram.wdata_q[53]``      Co slice, residual buffer port
=======  ==========================================  ==========================================  =====================================

The five worst hold endpoints at the fast corner, over both modes, are
these.

=======  ==============================================  ======================================  ===========================
Slack    Startpoint                                      Endpoint                                Unit
=======  ==============================================  ======================================  ===========================
+0.071   ``scan_in[7]``                                  ``u_cfg.reg_rdata[16]`` (scan input)    register file, chain 7
+0.076   ``west_pix_data[5]``                            ``u_pix_chain.stage1_data[5]``          pixel chain
+0.076   ``west_pix_data[25]``                           ``u_pix_chain.stage1_data[25]``         pixel chain
+0.083   ``u_slice_co.u_refine.u_packer.word_data[30]``  ``u_slice_co.u_words.word_data[27]``    Co slice, word output
+0.083   ``u_slice_y.u_refine.u_packer.last_sent``       ``u_slice_co.u_coder.run[1]`` (scan)    Co slice, coder, chain
=======  ==============================================  ======================================  ===========================

Nine of the ten setup paths start at ``coder_write`` and end at the
falling-edge registers of the Co slice's residual buffer port, which
launch its pins. ``coder_write`` selects between the
coder's write and the refiner's read in that port's mux, so it fans out
to all 64 data bits along about 770 um of the macro edge in half a
period. The worst hold endpoints are input registers whose budget allows
0 ns of input delay, and scan inputs between neighbouring flops.

3. Fill and density
===================

The fill stage added metal fill on Metal1 to TopMetal1 and Activ fill in
the die margin and the SRAM halos to the GDS alone. The sign-off
command's ``drc`` check, with ``[decks] density = true``, gave the
global densities below on the filled GDS. Its run took the kit's main
and extra rules as well.

=========  =======  ============  ====================================
Layer      Density  Limits        Result
=========  =======  ============  ====================================
Activ      33.48%   35% to 55%    AFil.g, 1.52% short, listed open
GatPoly    25.36%   15% minimum   met
Metal1     42.70%   35% to 60%    met
Metal2     37.44%   35% to 60%    met
Metal3     40.15%   35% to 60%    met
Metal4     40.94%   35% to 60%    met
Metal5     43.70%   35% to 60%    met
TopMetal1  44.67%   25% to 70%    met
TopMetal2  0%       25% to 70%    TM2.c, the chip's layer, listed open
=========  =======  ============  ====================================

Every filler cell of the rows carries GatPoly and tie contacts within
the Activ fill's keep-out, so the Activ fill fits only in the margins
and halos and adds 0.44%. Both misses stand in ``signoff/pending``. The
integration notes, section 5, say what the chip must fill.

4. Abutment
===========

``make abutment-check`` placed two instances of the filled GDS edge to
edge. All 62 chain pin pairs met, and none of the 6,319 markers of the
kit's DRC in the window across the seam came from the seam, in 946 s on
one thread. Its three bad inputs (overlapped by 2.5 um, pins overlapped
by 1 um, pins apart by 1 um) failed as they must.

5. Not run or not met
=====================

* The whole sign-off command was not run on r013. DRC, density, timing
  and the own checks above were run separately, and LVS, static drop,
  power, the gate-level bench and equivalence wait for the clean
  ``make signoff`` run.
* Activ and TopMetal2 densities are under the kit's global minimum.

6. Next steps for margin
========================

The worst setup path would gain most from a copy of ``coder_write`` for
each half of the data word, placed beside its 32 registers, which is an
RTL change under the freeze. Hold at fast is bounded by the input and
scan-input registers, and a larger ECO hold margin on those endpoints
alone would raise it without touching setup.
