.. ===========================================================================
.. integration.rst    Notes for placing dabchick_enc in a chip
.. ===========================================================================

========================
Dabchick-ENC Integration
========================

1. Arraying
===========

The macro is built to be abutted in a row of four, west to east, with no
wire between instances. Every west pin has its east partner at the same
offset and layer (Metal3, in the chain channel), so the east pins of one
instance land on the west pins of the next. The westmost instance takes
the pixel and code chains from the chip, and the eastmost instance
returns both chains to the chip.

The table lists what each instance of a row needs from the chip.

==================  ========================================================
Item                Connection
==================  ========================================================
clk                 one core clock for the row, balanced at the north pins
cfg_clk             the configuration clock, asynchronous to clk
rst_n, cfg_rst_n    per instance or shared, asynchronous, active low
reg_*               one register port per instance, on cfg_clk
flag_*              per instance, to the host's interrupt logic
mbist_*             per instance, or unused with mbist_en tied low
scan_*              per instance, chained by the chip's test controller
Supplies            VDD and VSS on the TopMetal1 straps, reached from
                    TopMetal2
==================  ========================================================

Each instance is given a distinct ID through its INSTANCE_ID register
before it is enabled. Four instances pass the pixel chain and the code
chain with four cycles each, so a word crosses a row of four in 16
cycles.

2. Timing between instances
===========================

The east outputs of one instance leave at most 4.05 ns after its clock
(5.1 ns output budget), and the west inputs of the next assume 4.2 ns,
so abutted instances close setup directly at the slow corner. Hold
between neighbours rests on the Liberty models of the macro: the chip
must time two abutted instances with those models at the fast corner,
with the clock arrival of each instance taken from the chip's tree.
The port registers of one instance lie within a 0.4 ns window of
clock arrival, which the chip's clock skew between neighbours adds to.

3. Resets
=========

Both resets are synchronized inside, so ``clk`` must run while ``rst_n``
is low and ``cfg_clk`` while ``cfg_rst_n`` is low. A core reset must last
at least four ``clk`` cycles. The chain stage registers have no reset and
flush during a reset held for four cycles per instance in the row while
the westmost valid is low. An instance in core reset still passes both
chains.

4. Power
========

The block's supply pins are its TopMetal1 straps. The chip's TopMetal2
grid must cross every strap, because the static drop limit of 2% per
rail holds for the block alone and assumes feed points along each strap.
TopMetal2 is not used inside the block.

5. Views
========

The chip receives the GDS, a LEF abstract, Liberty models at the slow,
typical and fast corners, the netlist, SPEF and the SDC by mode. The
README lists which of these views exist and which run made them.
