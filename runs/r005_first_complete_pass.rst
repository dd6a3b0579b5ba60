.. ===========================================================================
.. r005_first_complete_pass.rst    First routed GDS with scan and own tree
.. ===========================================================================

======================================
r005: First Routed GDS (base and next)
======================================

Two variants were taken from synthesis to GDS on the RTL of be2b037,
with the scan chains stitched by placement, the project's own clock
trunk and repair, routing on Metal2 to TopMetal1, antenna repair and
fill without decap. ``base`` ran on the flow of the working tree before
bda3558, ``next`` on the flow of bda3558 with the fixes that ``base``
showed (buffers named apart from their nets, ``scan_out`` timed in
``func``, every reset-port path bounded).

1. Results
==========

The table gives both variants. Timing is from the sign-off command at
the slow and fast corners with extracted parasitics, clock figures from
``make clock-check`` at the slow corner.

=============================  ===============  ===============
Figure                         base             next
=============================  ===============  ===============
Global route overflow          0                0
Router DRC after routing       0                0
Antenna violations             0                0
Utilization                    54.6%            54.5%
Setup, func, slow              met              -0.041 ns, 7 endpoints
Hold, fast                     -0.020 ns, 1     +0.013 ns
Recovery, shift, slow          -0.163 ns, 140   met
clk insertion / skew           2.265 / 1.004    2.267 / 0.447 ns
clk port-register window       0.287 ns         0.271 ns
cfg_clk insertion / skew       0.961 / 0.162    0.952 / 0.166 ns
Static IR drop, VDD            0.08%            not run
Power, workload                60.7 mW          not run
=============================  ===============  ===============

The sign-off run on ``base`` passed lock, design, size, structure, bench,
placement, crossings, equiv, coverage, grid, antenna, parasitics,
corners, routing, lvs, power, macros, ir, clocks and exceptions. It
stopped with the session that started it before drc, gatesim, mutants
and rtl, so those were not judged on ``base``.

2. Diagnosis
============

``base`` showed a skew of 1.004 ns because one register was moved onto
a clock-gate leaf, and a shift-mode recovery miss from ``rst_n`` through
the test bypass. Both went away in ``next``. The electrical check fails
on both variants for the same three causes::

  fail fanout/func/slow_1p08V_125C: 13 pins over; worst clkbuf_0_u_slice_cg.u_lane[0].gclk/X 32 (at most 8)
  fail capacitance/func/slow_1p08V_125C: 50 pins over; worst u_slice_y.test_rdata[9]$_DFFE_PP_/Q 443 fF (at most 300)
  fail slew/func/slow_1p08V_125C: 37 pins over; worst _35913_/A2 2.836 ns (at most 2.507)

The tree builder leaves 32 loads on the first buffer below each clock
gate, and the SRAM test return registers drive the long wires to the
merge register under the north pins unbuffered. Both are flow fixes.
The scan shift simulation passed on all eight chains of the ``next``
netlist (seven of 1,510 flops on ``clk``, one of 244 on ``cfg_clk``),
and the four-state check passed on the RTL.
