.. ===========================================================================
.. r007_electrical_repair.rst    Clock fanout, long wires and setup margin
.. ===========================================================================

========================================
r007: Clock Fanout, Long Wires and Setup
========================================

Variant ``fix`` reused the placement of ``next`` and was rebuilt from the
clock tree with the repair hook of 1797ed0. Sign-off judged it with
``--only slack,constrained,sdc,clocks,exceptions,electrical,routing,antenna``.

1. Causes and fixes
===================

Each lane's gated tree spans only about 270 x 210 um, so no level of the
tree builder reached its 300 um buffer distance and the first buffer
below each clock gate drove all 16 or 32 leaf buffers. The repair hook
now splits every clock net with more than 8 loads into halves by
location, with a ``sg13g2_buf_8`` at the centre of each half.

The SRAM test result wires run up to 1.55 mm to the merge register under
the north pins. ``repair_design`` left them alone, because the flow's
estimates (281 fF at placement, 150 fF at global route) stayed under the
300 fF limit, while the extracted load is 443 fF. The hook now runs
``repair_design -max_wire_length 800`` after the tree, which buffered 638
long wires with 937 buffers.

The packer paths met in the flow's own report and missed at sign-off by
41 ps, so repair after the tree now keeps a setup margin of 0.1 ns.

2. Results
==========

The table compares ``next`` with ``fix``.

==========================  ===========================  ===========================
Item                        next                         fix
==========================  ===========================  ===========================
Clock fanout over 8         13 pins at 32                0
Capacitance, slow           47 pins, worst 443 fF        10 pins, worst 418 fF
Slew, slow                  23 pins, worst 2.836 ns      7 pins, worst 2.634 ns
Setup, func, slow           -0.041 ns                    +0.158 ns
Hold, fast                  +0.013 ns                    +0.011 ns
clk insertion / skew        2.267 / 0.447 ns             2.159 / 0.463 ns
clk port-register window    0.271 ns                     0.307 ns
==========================  ===========================  ===========================

The remaining capacitance and slew failures are four ``buf_1`` output
buffers about 200 um below their north pins (``mbist_rdata``)::

  fail capacitance/func/slow_1p08V_125C: 10 pins over; worst output11466/X 418 fF (at most 300)
  fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...

The scan ports have no buffer because the chains are stitched after the
flow has buffered the ports. Both remain open in ``signoff/pending``.
Routing and antenna stayed clean. The other sign-off checks were not run
on ``fix``, and DRC with the kit's deck was not judged on any variant.
