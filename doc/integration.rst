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

1.1 Pin order
-------------

The pin order is published in ``flow/dabchick_enc.pins``, which the
flow's pin placement reads and the floorplan check holds the placed
pins to. It gives every signal pin or bus its edge, layer and group,
and lists the pins in order along each edge, west and east from the
south up and north from west to east. The bits of a bus are listed in
placement order, and a bus may be split by the scan pins that sit above
their chain strips. The chain pins are on Metal3 and every north pin is
on TopMetal1, on the free tracks between the supply straps. The table
gives the groups of the north edge from west to east.

===================  ==============================================================
Group                Pins
===================  ==============================================================
test controls        ``scan_en``, ``test_mode``
SRAM test inputs     ``mbist_en``, ``mbist_sel``, ``mbist_addr``, ``mbist_wen``,
                     ``mbist_ren``, ``mbist_bm``, ``mbist_wdata``
clocks and resets    ``rst_n``, ``cfg_rst_n``, ``cfg_clk``, ``clk`` (centre, two
                     tracks clear on each side)
register port        ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
                     ``reg_ack``, ``reg_rdata``
flags                ``flag_error``, ``flag_tile_free``
SRAM test outputs    ``mbist_rvalid``, ``mbist_rdata``
scan                 ``scan_in[k]`` and ``scan_out[k]`` above the strip of chain k,
                     chain 7 beside ``clk``
===================  ==============================================================

2. Timing between instances
===========================

The east outputs of one instance leave at most 4.05 ns after its clock
(5.1 ns output budget), and the west inputs of the next assume 4.2 ns,
so abutted instances close setup directly at the slow corner. Hold
between neighbours rests on the timing models of the macro: the chip
must time two abutted instances with those models at the fast corner,
with the clock arrival of each instance taken from the chip's tree.
The port registers of one instance lie within a 0.4 ns window of
clock arrival, which the chip's clock skew between neighbours adds to.

``make views-check`` times such a pair with equal clock arrival at both
instances, the block's own clock margins (0.28 ns setup and 0.05 ns hold
uncertainty, 5% derates) and 10 fF on the outer east pins. The models
carry each instance's clock tree in their arcs, and the checks of a model
are not derated, so the flat pair, which derates both trees, is the
stricter of the two.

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

``make views`` writes the views below into ``build/views`` from the final
database, and ``make views-check`` checks them.

==============================  ==============================================
File                            Contents
==============================  ==============================================
``dabchick_enc.gds``            layout, Metal1 to TopMetal1
``dabchick_enc.lef``            abstract, pins and obstructions by layer
``dabchick_enc.v``              netlist with antenna diodes, without fill
``dabchick_enc_CORNER.lib``     timing model at ``slow``, ``typ`` and ``fast``
``dabchick_enc_CORNER.spef``    parasitics at the same corners
``dabchick_enc_MODE.sdc``       constraints of ``func`` and ``shift``
==============================  ==============================================

The kit's extraction rules are nominal only, so the slow and fast SPEF
files scale the nominal resistance and capacitance by 1.12 and 0.88. The
models are written from the clocks alone: no port budget, driving cell,
load, uncertainty or derate is in them. Their output delays are tables
over load. Their setup and hold times are single values for an input
transition of zero, which is where ``make views-check`` compares them
with the flat timing. An input transition of 0.1 ns moved the flat
figures by up to 0.06 ns at the slow corner on the database of run r009,
and the models do not show that. The mode
SDC files are written from the project's constraints after the routed
tree is loaded, so their port budgets are plain numbers.
