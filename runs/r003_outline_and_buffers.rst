.. ===========================================================================
.. r003_outline_and_buffers.rst    ABC buffering, new outline, guided placement
.. ===========================================================================

==================================================
r003: ABC Buffering, New Outline, Guided Placement
==================================================

Three changes followed r001, each run through detailed placement at
9.433 ns with 6 threads. "Pre" is the RTL of 2856a6e, "post" the RTL of
a381a09 with request stages beside the memories.

1. ABC buffering
================

The kit's Liberty picks its wire-load model by design area, and chose
the 100k model, which puts about 44 fF on every net of fanout one. The
stock ABC script buffers and sizes against that model, so it inserted
buffers on most single-fanout nets (17,835 ``buf_1`` of fanout 1, 8,879
of them on flop D pins). The flow now runs the stock delay script
without the wire-load option and with fanout trees capped at the Liberty
limit of 8.

===================  ============  ============
Same RTL (2856a6e)   Stock script  Own script
===================  ============  ============
Cells                90,281        44,140
Buffers              49,209        3,073
Cell area            1.270 mm2     0.888 mm2
Worst slack, ideal   +1.24 ns      +1.31 ns
===================  ============  ============

2. Outline
==========

After scan replacement and ``repair_design`` the post RTL takes
1.175 mm2, so the core is (1.175 + 1.338) / 0.53 = 4.74 mm2. The die is
now 2782.08 x 1738.80 um (aspect 1.6000), the core 2761.92 x 1723.68 um
in 460 rows, and utilization after placement is 52.8%.

3. Placement of the SRAM pin registers
======================================

Without guidance the capture registers lay 33 to 279 um from their
pins on average, the worst 716 um away. The flow now fixes them on the
rows along each pin edge before global placement, and the floorplan
check holds capture registers within 20 um and launch registers within
40 um::

  ok    u_slice_y.u_coef_ram capture registers within 15.3 um of their pins
  ok    u_slice_y.u_coef_ram launch registers within 34.2 um of their pins
  FLOORPLAN CHECK PASS

4. Timing
=========

The table gives slow-corner setup after detailed placement.

===================  ==========  =====  ========  =========  =======
Run                  Cells mm2   Util   WNS ns    TNS ns     Failing
===================  ==========  =====  ========  =========  =======
r001                 1.516       79.5%  -2.84     -206.75
Pre, guided          1.126       51.8%  -2.17     -95.44     208
Post, guided         1.175       52.8%  -2.07     -72.96     146
===================  ==========  =====  ========  =========  =======

Every failing endpoint of the post run is a falling-edge write-data
register of a coefficient buffer, fed by the arbitration mux::

  -2.050  5  954  613  u_slice_co.u_column_ctrl  u_slice_co.u_coef_ram
      u_slice_co.u_column_ctrl.port_req$_DFFE_PN0P_/Q -> u_slice_co.u_coef_ram.wdata_q[63]$_DFF_N_/D

The three 64-bit sources and the mux sit near the slice centre, while
the 64 data pins spread over about 770 um of the macro's edge, so the
mux select fans out across that width and the output for bit 63 crosses
about 640 um, all in the half cycle ahead of the pin register. The cause
is wire length, not logic depth. The fix is a rising-edge register after
the mux, beside the pins, which gives the mux a full cycle.

Hold, global routing and congestion were not run.
