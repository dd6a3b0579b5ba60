.. ===========================================================================
.. r012_closure.rst    First two-lane run on the frozen outline
.. ===========================================================================

=======================================
r012: Two Lanes on the Frozen Outline
=======================================

1. Run
======

Run r012 took commit 9b82c02 (two lanes, the outline of r011 and the
published pin order) through the flow and the ECO stage on six threads,
in the working build. The sign-off command then timed the ECO database
with ``--only timing`` and the constraints of commit 43d00a3, which give
``mbist_bm`` its input budget. Global routing had no overflow and the
ECO's detailed routing ended with 0 violations and 0 antenna faults.

2. Results
==========

The table compares r012 with r011 (the same RTL on the four-lane
outline) and with the last signed-off run, r010. The clock figures of
r010 come from ``make clock-check``, those of r011 and r012 from the
sign-off command's timing figures (``clock_latency_ns``,
``clock_skew_ns``).

===========================  ===========  ===========  ===========
Figure                       r010         r011         r012
===========================  ===========  ===========  ===========
Setup, slow, func            +0.326 ns    +0.145 ns    +0.303 ns
Setup, slow, shift           +1.564 ns    +1.516 ns    +1.618 ns
Hold, fast                   +0.051 ns    +0.028 ns    +0.041 ns
Clock insertion, slow        2.374 ns     2.258 ns     2.130 ns
Clock skew, slow             0.455 ns     0.429 ns     0.402 ns
Standard cells               1.281 mm2    1.167 mm2    1.161 mm2
Utilization                  53.4%        51.0%        53.0%
Constrained                  pass         2 inputs     pass
===========================  ===========  ===========  ===========

The worst setup paths in both two-lane runs run from ``coder_write`` in
the Co slice to the falling-edge data registers of its residual buffer
(``u_slice_co.u_resid_ram.wdata_q[57..62]``). ``coder_write`` selects
between the coder's write and the refiner's read in the residual port's
mux, so it fans out to all 64 data bits along 770 um of the macro edge
in half a period. The worst hold paths at fast are the SRAM test port's
input registers behind ``mbist_wdata`` (+0.041 ns), whose budget allows
0 ns of input delay.

3. Fixes that followed
======================

Sign-off's hold at fast was about 0.01 to 0.02 ns below the ECO's own
figure (+0.051 ns), because sign-off scales the capacitance by 0.88 and
derates by 5%. The ECO now repairs hold to 0.08 ns (commit d119995).
The same commit takes the freed tie nets of the scan stitch in id
order, so the resize stage no longer depends on the size of the
environment. The setup margin of r010 is almost kept, so the residual
port's select was not changed.
