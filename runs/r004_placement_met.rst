.. ===========================================================================
.. r004_placement_met.rst    Placement after the coefficient port stage
.. ===========================================================================

================================================
r004: Placement After the Coefficient Port Stage
================================================

r003 failed on one family of half-cycle paths into the coefficient
buffers' write-data registers. The RTL of be2b037 registers the
coefficient port's arbitrated request on the rising edge after its mux,
and the flow of 2d5b1e7 fixes those 76 registers per buffer on
the rows just beyond the pin registers. The run went through detailed
placement at 9.433 ns with 4 threads, on the flow of the working tree at
that time, whose scan stitching was not yet committed.

1. Results
==========

The table compares the run with r003, both at the slow corner in mode
``func`` with OCV and uncertainty.

=========================  ===========  ===========
Figure                     r003         r004
=========================  ===========  ===========
Cells after synthesis                   44,630
Design area                             2.519 mm2
Utilization                52.8%        53%
WNS, functional paths      -2.07 ns     +0.062 ns
TNS                        -72.96 ns    -42.19 ns
Failing endpoints          146          7
=========================  ===========  ===========

The seven failing endpoints are all scan-in paths into the first flop of
a chain, which is timed in ``func`` against the 10 ns scan input budget
by the flow's SDC of that moment::

  -6.072  0  449  449  top  u_slice_y.u_resid_ram  scan_in[2] -> u_slice_y.u_resid_ram.wdata_q[60]$_DFF_N_/SCD
   0.062  6 3069  257  u_tile_in  u_slice_y.u_row_lift  u_tile_in.sample_first$_DFF_P_/Q -> u_slice_y.u_row_lift.stream_column[2]$_DFFE_PN0P_/D

The SRAM registers stood where the script put them::

  SRAM u_slice_y.u_coef_ram   64 capture,  76 launch and  76 feeding registers fixed, farthest 43.1 um from its pins
  SRAM registers: 1147 fixed beside their pins

2. Next
=======

The scan ports need their own constraints in each mode, which the back
end sets with the stitching. The worst functional path now runs from the
tile input to the three slices over about 3 mm of route and has 62 ps of
slack before the clock tree, so it is a candidate for a register stage
if routing takes that slack. Hold and routing were not run.
