.. ===========================================================================
.. r001_first_placement.rst    First full-size synthesis and placement
.. ===========================================================================

===============================
r001: First Full-Size Placement
===============================

The complete RTL (four lanes) was synthesized and placed through detailed
placement on the planned die of 2419.2 x 1512.0 um, with scan flops
replaced and ``repair_design`` run, at 9.433 ns.

1. Results
==========

The table compares the run with the plan.

==========================  ============  ==========
Figure                      Plan          r001
==========================  ============  ==========
Cells after synthesis       about 32,000  90,363
ABC buffers among them                    49,240
Flip-flops                                10,294
Standard cells, synthesis   0.60 mm2      1.274 mm2
Standard cells, placed                    1.516 mm2
Utilization                 53%           79.5%
WNS / TNS, slow             0             -2.84 / -206.75 ns
==========================  ============  ==========

The floorplan check passed on every item but utilization::

  ok    die 2419.20 x 1512.00 um, aspect 1.6000
  FAIL  utilization 79.5% (cells 1516419 um2, macros 1338412 um2, core 3591075 um2, plan 53%), above 60%
  ok    62 west and east pairs, 244 north pins
  ok    10294 registers, all scan flops

2. Diagnosis
============

Every failing path but one ends at a falling-edge register beside an SRAM
pin, which has half a cycle after its launch. The launching registers sat
far from the memories: the SRAM test port's outbound registers under the
north pins, and the coder's read request in the middle of the band. The
worst path crossed about 1.2 mm on a chain of ``buf_1`` cells::

  Startpoint: u_mbist.slice_we[0]$_DFF_P_
  Endpoint: u_code_fifo.u_ram.write_data[31]$_DFF_N_
   1.33    2.81 ^ _079760_/X (sg13g2_buf_1)
   1.54    4.35 v _081054_/Y (sg13g2_nand2_1)
           6.94   data arrival time
   4.72    4.72   clock clk' (rise edge)

The area is about twice the plan's. Half of the synthesized cells are
buffers that ABC inserts, and the slices hold about 2,600 flip-flops each
against the plan's estimate of 1,100.

3. Fix
======

A rising-edge register stage is added beside each memory for the coder's
reads and residual writes and for the SRAM test port, with the test
port's return path shortened so that its latency stays at eight cycles.
The ABC buffering is examined in synthesis, and the outline is derived
again from the placed area at 53% utilization and an aspect ratio of 1.6.
With at least 1.5 mm2 of standard cells the core is about 2.9 mm wide,
which keeps the two SRAM strips of section 12 of the specification.
