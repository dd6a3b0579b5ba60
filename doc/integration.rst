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

With the two column lanes built, a tile's first pass completes within
16,384 ``clk`` cycles while the code chain is free of other words
(specification, section 8.2). The worst tile of the bench's workload run
took 12,505 cycles at commit b441fc1, as recorded with run r011.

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

``make views-check`` times such a pair with the timing models and flat,
with sg13g2_buf_4 driving every input of the pair, the block's own clock
margins (0.28 ns setup and 0.05 ns hold uncertainty, 5% derates) and
10 fF on the outer east pins. The flat pair is the final netlist of each
instance with its SPEF, and the two instances' port wires joined where
their pins meet. The models carry each instance's clock tree in their
arcs.

2.1 Derates on the models
-------------------------

The macro is signed off with 5% early and late derates on every cell and
net, its own clock tree included. Each model carries them as follows,
and the chip must time the model instance the same way to get the flat
figures.

====================================  =========================================
Arcs of the model                     Derate
====================================  =========================================
Setup and hold tables of every input  Already held in the tables, filled from
                                      flat timing with the derates. The chip
                                      must set no ``-cell_check`` derate on the
                                      instance.
Clock to output, every output         Tables hold the delay before derating.
                                      The chip applies 5% early and late
                                      ``-cell_delay`` derates to the instance,
                                      as to its own cells.
Output transitions                    Not derated, as on any cell
====================================  =========================================

A chip that derates its own cells by other figures sets the macro's own
on the instance, for example
``set_timing_derate -cell_delay -early 0.95 -late 1.05 [get_cells u_enc_0]``.
The delay arcs hold the undivided sum of the macro's cell and net delays,
so one factor on the arc gives the flat figure, and a single table serves
the shortest and the longest delay alike. ``make views-check`` times the
models this way against flat timing with the derates on (section 6).

2.2 Clock skew between neighbours
---------------------------------

The chains' slack with equal clock arrival at both ``clk`` pins is the
skew between neighbours that they tolerate: a later clock at the east
instance takes it from hold at the fast corner, a later clock at the west
instance from setup at the slow corner. ``make views-check`` then times
the pair with each instance's clock in turn later by ``VIEW_PAIR_SKEW``,
0.28 ns. The table gives the worst chain, the pixel chain in each row,
from run r016 (commit 1bcfb87). The flat figures equal those of r015.

==========================================  ==========  ==========
Worst chain slack                           Models      Flat
==========================================  ==========  ==========
Hold at fast, equal arrival                 +0.294 ns   +0.290 ns
Setup at slow, equal arrival                +5.811 ns   +5.814 ns
Hold at fast, east clock 0.28 ns later      +0.014 ns   +0.010 ns
Setup at slow, west clock 0.28 ns later     +5.531 ns   +5.534 ns
==========================================  ==========  ==========

The chip may therefore let the ``clk`` pins of two neighbours differ by up
to 0.28 ns either way with the block's margins kept, which leaves 10 ps
of hold slack at fast. A later clock at the east instance is the side
that binds. The models and flat agree within 4 ps on the pixel chain and
within 11 ps in hold on the code chain. On the code chain the models give
25 ps less setup slack at slow than flat (+6.684 ns against +6.709 ns),
which errs on the safe side. Its cause has not been traced.
Release 1.0's models carried no derate in their checks and read 45 ps more
hold slack and 141 ps more setup slack than flat.

3. Resets and test
==================

3.1 Reset sequence
------------------

Both resets are synchronized inside, so ``clk`` must run while ``rst_n``
is low and ``cfg_clk`` while ``cfg_rst_n`` is low. A core reset must last
at least four ``clk`` cycles. The chain stage registers have no reset and
flush during a reset held for four cycles per instance in the row while
the westmost valid is low. An instance in core reset still passes both
chains.

The table gives the power-up sequence of a row.

====  ======================================================================
Step  Action
====  ======================================================================
1     Hold ``scan_en``, ``test_mode``, ``mbist_en`` and ``reg_req`` low, and
      the westmost ``west_pix_valid`` and ``west_code_valid`` low.
2     Run both clocks and drive ``rst_n`` and ``cfg_rst_n`` low. ``rst_n``
      stays low for 16 ``clk`` cycles in a row of four, so that the chains
      flush. ``cfg_rst_n`` stays low for at least three ``cfg_clk``
      edges. The configuration domain enters reset at the edge after the
      one that samples the port low.
3     Release both resets. Counting the edge that samples a reset port
      high as release edge 1, the configuration domain leaves reset at
      release edge 2 of ``cfg_clk`` and accepts a request from edge 3,
      and the datapath leaves reset at release edge 3 of ``clk``.
4     Write INSTANCE_ID, PASSES, QUANT_Y, QUANT_CO and QUANT_CG of each
      instance, and CTRL with ENABLE at 1 last.
5     Wait until ``flag_tile_free`` of every instance is high, then send
      tiles.
====  ======================================================================

Every acknowledged write starts a settings copy once the instance is
idle, and the copy takes the whole register file. ENABLE is written last
to avoid an enabled instance taking tiles with the reset ID of 0 between
two copies. The time from a write to its copy is bounded in the
specification, section 2.4, and ``STATUS.PENDING`` reads 1 until the
copy is complete.

A core reset alone abandons the tile in progress, whose streams then
lack their last words, empties the code FIFO and clears ``flag_error``.
The register file is kept, and the instance copies it again by itself
after the release, so ``flag_tile_free`` returns without a write. The
tag parity starts again at 0.

A configuration reset alone restores the register file to its defaults,
ENABLE at 0 included, while the core keeps its settings and its tile. The
next write starts a copy of the whole file, so every register must be
written again after a configuration reset, with CTRL last.

3.2 Modes
---------

Two pins select the mode, and both are static. The table gives the two
modes that are constrained and signed off.

=====  =======  =========  ===================  ==========================================
Mode   scan_en  test_mode  clk / cfg_clk        rst_n and cfg_rst_n
=====  =======  =========  ===================  ==========================================
func   0        0          9.433 ns / 20 ns     asynchronous, synchronized inside
shift  1        1          40 ns / 40 ns        held high, wired to the reset nets
=====  =======  =========  ===================  ==========================================

In mode ``func`` both pins must stay low for as long as the instance
runs. They are set by case analysis in the constraints and are not
timed, so they may change only under the reset described below.
``mbist_en`` stays low as well, except during test access (3.4), because
the instance refuses every tile while it is high. The ``scan_in`` pins
can be tied low. They reach only the scan inputs of the first flop of
each chain, which ignore them while ``scan_en`` is low, and those of the
``clk`` chains are timed with a 2 ns input budget. Each ``scan_out`` pin
follows the last flop of its chain in this mode too, so it toggles while
the instance runs.

``test_mode`` takes ``rst_n`` and ``cfg_rst_n`` around the synchronizers
straight to the reset nets. To avoid a pulse on those nets as the bypass
switches, ``test_mode`` is changed only after both resets have been low
for at least four cycles of each clock, when the synchronizer outputs
are low as well. A scan test then runs as follows.

1. Hold both resets low for four cycles of each clock, raise
   ``test_mode`` and ``scan_en``, and then move both clocks to 40 ns
   while the resets are still low.
2. Release both resets and hold them high while the chains shift, since
   in this mode a low reset clears the flops with an asynchronous reset
   directly.
3. Shift both clocks at 40 ns. ``scan_in`` has a 10 ns input budget and
   ``scan_out`` a 10 ns output budget on the clock of its chain.
4. Drive both resets low, lower ``scan_en`` and ``test_mode`` after four
   cycles of each clock, return both clocks to their periods of mode
   ``func`` while the resets are still low, and run the sequence of 3.1.

``make sequence-sim`` follows the power-up sequence of 3.1 (run A) and
the scan test above followed by 3.1 (run B, 1,500 shift cycles with
random data on every ``scan_in`` pin) on the RTL and on the final
netlist, with one instance and a tile of case ``small_a`` that must match
the reference word for word. A row of instances is not simulated, so the
16-cycle flush of a row of four is derived.

While ``scan_en`` is high, every SRAM enable is held low at the macro
pins and every clock gate passes its clock. No capture mode, with
``scan_en`` low and ``test_mode`` high, is constrained or simulated.

3.3 Scan chains
---------------

Every register is a scan flop on one of eight chains. Chains 0 to 6 run
on ``clk`` and chain 7 on ``cfg_clk``, and the pins ``scan_in[k]`` and
``scan_out[k]`` of chain k sit on the north edge above its strip (1.1).
The falling-edge flops of a chain come first and its rising-edge flops
follow, so no lockup latch is needed. A bit shifted into chains 0 to 6 is
taken on a falling edge, so it reaches ``scan_out`` one cycle before the
chain length would suggest. Chain 7 has no falling-edge flop. A
synchronizer's first stage, which samples a reset port or the other
clock, is stitched just ahead of its second stage, so no chain ends on
one.

The table lists the chains of release 1.1, 9,979 flops in all, as the
results of its ECO give them (run r017). Registers are named as in the
RTL. Release 1.1 stitches its 42 new flops at the ends of chain 2 (18 on
``clk``) and chain 7 (24 on ``cfg_clk``), each cause bit's first stage
just ahead of its second, and drops ``u_tile_in.error`` from chain 2.
Releases 1.0 and 1.0.1 have 1,385 flops on chain 2, ending at
``u_mbist.slice_wdata[190]``, and 244 on chain 7, ending at
``u_cfg_rst_sync.stage2``.

=====  =======  =====  =======  ==================================  ==================================
Chain  Clock    Flops  Falling  First flop, falling edge            Last flop, rising edge
=====  =======  =====  =======  ==================================  ==================================
0      clk      1,385  100      u_slice_y.u_resid_ram.addr_q[7]     u_slice_y.u_resid_ram.rdata[0]
1      clk      1,385  100      u_slice_y.u_resid_ram.wdata_q[58]   u_mbist.wdata_q[43]
2      clk      1,402  99       u_slice_y.u_resid_ram.wdata_q[59]   u_tile_in.discarding
3      clk      1,385  99       u_slice_co.u_resid_ram.wdata_q[28]  u_slice_co.u_resid_ram.rdata[44]
4      clk      1,385  99       u_slice_co.u_resid_ram.wdata_q[53]  u_mbist.mbist_rdata[32]
5      clk      1,385  99       u_slice_cg.u_resid_ram.wdata_q[20]  u_mbist.mbist_rdata[39]
6      clk      1,384  99       u_slice_cg.u_resid_ram.wdata_q[36]  u_slice_cg.u_resid_ram.rdata[25]
7      cfg_clk  268    0        u_cfg.reg_rdata[16], rising edge    g_error_sync[0].u_error_sync.q
=====  =======  =====  =======  ==================================  ==================================

The chains are delivered as a STIL view, ``dabchick_enc_scan.stil``,
among the views of section 6, and test patterns are built from it. The
view is traced through the final netlist from each ``scan_in`` pin along
the scan data pins to its ``scan_out`` pin, and it is written only when
it equals the flow's own chain list cell for cell, with the same clock
and edge. It contains the signals and signal groups of every port, one
``ScanChain`` per chain with its length, scan pins, ``scan_en`` as scan
enable and its clock, and the cells in shift order from ``scan_in`` to
``scan_out``. STIL has no field for the edge of a cell, so each cell line
carries its clock and edge in a comment, and each chain states its count
of falling-edge cells in an annotation.

The table gives the shift waveform of the view, in ns from the start of
each 40 ns vector. Both clocks take the same waveform and rest high while
they are not pulsed, so a stopped clock makes no edge.

===================  ======  ===============================================
Event                Time    Note
===================  ======  ===============================================
Inputs applied       0       5 ns after the rising edge of the vector before
Falling edge         15
``scan_out`` strobe  30      5 ns before the rising edge
Rising edge          35
===================  ======  ===============================================

The ``test_setup`` macro holds both resets low with ``scan_en`` and
``test_mode`` low for four pulsed vectors, raises ``test_mode`` and
``scan_en`` with the clocks at rest, and then releases both resets with
the clocks at rest, as in steps 1 and 2 of 3.2. ``load_unload`` keeps
both resets, ``test_mode`` and ``scan_en`` high and pulses both clocks in
every shift vector. A bit applied in vector k of chains 0 to 6 is then
strobed at ``scan_out`` in vector k + length - 1, and one of chain 7 in
vector k + length.

``make scan-sim`` runs ``test_setup`` and ``load_unload`` of the view on
the final netlist and shifts 256 bits through every chain. It fails if
any of the 56 enable pins of the seven SRAM macros (memory, write, read
and BIST enables of every port) leaves low while ``scan_en`` is high, and
``make sram-tie-check`` holds every tied pin of the macros to the value
of the kit's models and the specification. Capture is not simulated.

3.4 SRAM test port
------------------

The port reads and writes the seven memories through their functional
ports while the instance is idle and ``mbist_en`` is high. The table
gives its pins. All inputs are sampled at the rising ``clk`` edge.

================  ====  ======================================================
Port              Bits  Use
================  ====  ======================================================
``mbist_en``      1     test access, the instance refuses tiles while it is high
``mbist_sel``     3     memory, as listed in the specification, section 10
``mbist_addr``    10    word address, bits above the memory's size ignored
``mbist_wen``     1     write, also when ``mbist_ren`` is high
``mbist_ren``     1     read
``mbist_bm``      2     half-word write mask of the coefficient buffers
``mbist_wdata``   64    write data, bits 31:0 for the code FIFO
``mbist_rvalid``  1     high for one cycle with each read result
``mbist_rdata``   64    read data while ``mbist_rvalid`` is high
================  ====  ======================================================

An access is taken at an edge that samples ``mbist_en`` and
``mbist_wen`` or ``mbist_ren`` high, the edge that first samples
``mbist_en`` high included. The other inputs of the access are sampled
at the same edge. A read returns its data and ``mbist_rvalid`` after the
eighth rising edge following the edge that took it. Accesses can be
taken at every edge, their results come back in order, and a read after
a write to the same address returns the written data. A write gives no
result. Reads with ``mbist_sel`` at 7 return 0.

The table shows a write and a read of the same word, taken at edges t
and t+1.

===========  =================================================  =====================================
Edge         Inputs sampled                                     Outputs after the edge
===========  =================================================  =====================================
t            en 1, wen 1, ren 0, sel, addr, bm, wdata           ``mbist_rvalid`` 0
t+1          en 1, wen 0, ren 1, sel, addr                      ``mbist_rvalid`` 0
t+2 to t+8   en 1, wen 0, ren 0                                 ``mbist_rvalid`` 0
t+9          en 1 or 0                                          ``mbist_rvalid`` 1, ``mbist_rdata``
                                                                the written word
t+10                                                            ``mbist_rvalid`` 0
===========  =================================================  =====================================

A write to a coefficient buffer (``mbist_sel`` 0 to 2) takes the mask
``mbist_bm``. Bit 0 enables data bits 31:0 and bit 1 bits 63:32, and a
half whose bit is 0 keeps its stored data, so a write with the mask at 0
changes nothing. Writes to the residual buffers and the code FIFO ignore
the mask. Column passes write half words through the same mask pins, so
a march on a coefficient buffer must also write with each half masked
and read both halves back, or a mask pin stuck at 1 passes the test.

Accesses are dropped in the cases below, and none gives ``mbist_rvalid``.

* A tile is in progress, or a start pixel is accepted in the cycle of
  the access. The instance raises error E6.
* The core is in reset. The specification, section 10, gives the edges.

A start pixel for the instance at or after the edge that first samples
``mbist_en`` high is refused with error E2, and ``flag_tile_free`` falls
at the edge that the interface description, section 3, gives. A test
session therefore starts with no tile sent to the instance and
``flag_tile_free`` high, and ends with ``mbist_en`` low. The memories
hold undefined data after the test, and the next tile overwrites them.

The inputs take the 4.2 ns input budget of the interface description,
with hold checked for a launch at the clock edge. The input registers
behind ``mbist_wdata`` gave the block's worst hold path at the fast
corner in run r012, +0.041 ns.

4. Power
========

The block's supply pins are its TopMetal1 straps. The chip's TopMetal2
grid must cross every strap, because the static drop limit of 2% per
rail holds for the block alone and assumes feed points along each strap.
TopMetal2 is not used inside the block.

4.1 Feed points
---------------

The straps are 4 um wide, with VDD and VSS alternating at 50 um, so each
net has a strap every 100 um. The static drop is analysed with the chip's
TopMetal2 taken as horizontal straps, one VDD and one VSS every 200 um
and 100 um apart, which feed each TopMetal1 strap where they cross it.
The table gives the feed points, in um from the block's origin, as the
sign-off configuration lists them.

=====  ======================  ==============================  ===========
Net    Straps at x             Fed at y                        Points
=====  ======================  ==============================  ===========
VDD    80.08 to 2,680.08,      100 to 1,700, every 200         243
       every 100 (27 straps)   (9 a strap)
VSS    30.08 to 2,730.08,      200 to 1,600, every 200         224
       every 100 (28 straps)   (8 a strap)
=====  ======================  ==============================  ===========

4.2 Drop allowance
------------------

From these feed points the block's static drop in run r015 was 0.078%
of the supply on VDD (0.931 mV) and 0.070% on VSS (0.844 mV). The block is held to 2% per rail from its
feed points, so the chip's own grid must reach every feed point with its
own drop, and the chip's budget at the cells of the block is that drop
plus up to 2% inside the block. A TopMetal2 grid coarser than the one
above feeds fewer points, and the block's figure then does not hold.

The drop rests on the workload run's power of 66.80 mW at the typical
corner, which is an estimate (section 7).

5. Fill and density
===================

The macro's LEF obstructs every layer up to TopMetal1, so the chip cannot
fill inside the outline, and the block carries its own fill on Activ and
on Metal1 to TopMetal1. The fill shapes lie flat in the top cell of the
GDS on the kit's filler datatype (22). They are added after extraction,
so the netlist, the parasitics and the timing models do not include
them. The table gives the fill of each layer.

Activ comes mostly from the rows. The free space of every row of even
index, counted from the core's lower edge, holds decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``, about 50% Activ over their
outline), placed before detailed routing so that the router keeps its
Metal1 clear of theirs. The rows of odd index keep plain fill cells
(``sg13g2_fill_8`` carries about 37% Activ), so that antenna diodes and
hold buffers of later repairs find room within one row. The decap
cells connect to VDD and VSS only, and the netlist view leaves them out
with the fill cells.

=========  ======================================  ==========  ===========  =========
Layer      Shapes                                  Spacing     To other     Die edge
                                                   (um)        shapes (um)  (um)
=========  ======================================  ==========  ===========  =========
Activ      3.4 x 3.4 um squares on a 5 um pitch    1.6         0.42 to 1.5  1.1
Metal1     2 x 5 um, then 1 um strips in the gaps  1.2         0.42         0.42
Metal2     as Metal1                               0.6         0.42         0.42
Metal3     as Metal1                               0.6         0.42         0.42
Metal4     as Metal1                               1.2         0.42         0.42
Metal5     as Metal1                               1.2         0.42         0.42
TopMetal1  10 x 5 um, then 5 x 5 um                3.0         3.0          3.0
=========  ======================================  ==========  ===========  =========

Metal2 and Metal3 take the closer spacing because the wider one left them
under their global minimum of 35%. Activ fill keeps 0.42 um from Activ
(AFil.c1), 1.1 um from Cont and GatPoly (AFil.c), 1 um from TRANS and
from either side of every NWell and nBuLay edge (AFil.e, AFil.d) and
1.5 um from PWell:block (AFil.i), and it is never placed over a cell.
Every fill and decap cell of the rows carries GatPoly and tie contacts,
so the Activ fill fits only in the margin between the rows and the die
edge and in the halos of the SRAM macros. GatPoly is not filled, and
TopMetal2 is left to the chip.

5.1 Edge clearance
------------------

The chip may draw its own shapes up to the outline at minimum spacing,
and an abutted instance brings its fill to the same edge. Fill therefore
keeps from every die edge the larger of the spacing to other shapes and
half the spacing between fill shapes, as the table shows.

=============  ==============================  =========
Layers         Clearance                       Result
=============  ==============================  =========
Metal1 to 5    max(MFil.c, MFil.b / 2)         0.42 um
TopMetal1      max(TM1Fil.c, TM1Fil.b / 2)     3.0 um
Activ          max(AFil.c, AFil.d, AFil.c1)    1.1 um
=============  ==============================  =========

The same clearance holds on all four edges, so the west and east seams of
a row stay clean whichever instance lies beside them.

5.2 Densities
-------------

The kit's density rules were run by the sign-off command's drc check on
the filled GDS of run r015. The table gives the global densities over
the die of 2770.08 x 1731.24 um. No 800 x 800 um window broke a local
rule on Activ or on Metal1 to Metal5.

=========  =======  ============  ======================================
Layer      Density  Limits        Result
=========  =======  ============  ======================================
Activ      36.38%   35% to 55%    met, with decap cells in the even rows
GatPoly    26.25%   15% minimum   met without fill
Metal1     42.16%   35% to 60%    met
Metal2     37.44%   35% to 60%    met
Metal3     40.12%   35% to 60%    met
Metal4     40.93%   35% to 60%    met
Metal5     43.69%   35% to 60%    met
TopMetal1  44.67%   25% to 70%    met
TopMetal2  0%       25% to 70%    under TM2.c, left to the chip
=========  =======  ============  ======================================

In run r014, with plain fill cells in every row, Activ was at 33.48%,
so the decap cells raised it by 2.90% of the die.

The chip must fill TopMetal2 over the macro between its own supply
straps, to the kit's TopMetal2 fill rules. The sign-off command judges
the block's TopMetal2 alone against the chip's global minimum (TM2.c),
which the block cannot meet without taking the chip's layer, so that
rule stands open as a fault of the command's judgement of a block.
``make top-layer-check`` stands in for it: the final GDS holds no shape
on TopMetal2 or TopVia2, so the whole layer over the outline is the
chip's. The chip's own density run judges TM2.c over the chip.

5.3 Abutted instances
---------------------

``make abutment-check`` places two instances of the filled GDS edge to
edge and runs the kit's main and extra rules, without density and
antenna, in a window 120 um wide across the seam. A marker within 30 um of
the seam counts unless the two instances set apart show it as well. The
table gives the result on the filled GDS of run r015.

======================================  ==========
Item                                    Result
======================================  ==========
Chain pin pairs that meet at the seam   62 of 62
Markers in the window                   8,486
Outside the 30 um band                  8,374
Also in the instances set apart         112
From the seam                           0
Run time on three threads               634 s
======================================  ==========

The 112 markers that the instances set apart share are the kit's
off-grid check on the Metal1 pins of the SRAM macros beside the east and
west edges. Of the markers outside the band, 8,278 lie within 10 um of
the window's cut edges, 50 to 60 um from the seam, where the cut leaves
clipped shapes (Metal1 area, NWell, GatPoly and Activ rules lead). In
run r013, before the decap cells, the window held 6,319 markers and the
same 112 in the band.

6. Views
========

``make views`` writes the views below into ``build/views`` from the final
database, and ``make views-check`` checks them.

==============================  ==============================================
File                            Contents
==============================  ==============================================
``dabchick_enc.gds``            layout, Metal1 to TopMetal1
``dabchick_enc.lef``            abstract, pins with antenna figures (6.1) and
                                obstructions by layer
``dabchick_enc.v``              netlist with antenna diodes, without fill
``dabchick_enc_scan.stil``      scan chains and shift protocol (3.3)
``dabchick_enc_CORNER.lib``     timing model at ``slow``, ``typ`` and ``fast``
``dabchick_enc_CORNER.spef``    parasitics at the same corners
``dabchick_enc_MODE.sdc``       constraints of ``func`` and ``shift``
==============================  ==============================================

The kit's extraction rules are nominal only, so the slow and fast SPEF
files scale the nominal resistance and capacitance by 1.12 and 0.88. The
models are written from the clocks alone, so no port budget, driving cell,
load or uncertainty is in them. Their setup and hold tables hold the
macro's own 5% derates, and their delay arcs take the chip's (2.1). Each
corner's model is written
and timed in a session that loads that corner's libraries alone, since
with several loaded every model got the slow clock-to-output. The fast
model's ``east_pix_valid`` leaves 1.02 ns after ``clk`` (driven by
sg13g2_buf_4, 10 fF), the slow one's 2.54 ns.

Every setup and hold time is a table over the transition at its clock pin
and at the input, and every output's delay and transition a table over
the clock pin's transition and the load. An input's index holds zero, the
transitions that sg13g2_buf_4 gives at the pin, at a west pin also those
that the neighbour's east output gives, and the largest transition that
the loads of the pin accept within their Liberty limits, which is the
pin's ``max_transition`` (2.1 to 2.5 ns). The clocks' indexes are made the
same way. A load index holds 1, 10 and 50 fF and the loads of
write_timing_model's own index, up to 1.2 pF (2.4 pF behind the larger
output drivers). Points evenly spaced on a log scale fill every gap wider
than a ratio of 1.25 between transitions, from 0.1 ns up, and of 1.7
between loads. write_timing_model gives single values only, so
``scripts/model_tables.py`` fills the tables from the flat extracted
timing along two lines of each table: every clock point with the pin at
its first point, and every pin point with the clock at its first point.
An entry off the lines is the sum of the two lines' changes, since the
clock's transition moves only the first stage of the clock tree; on full
grids of the database named below, the sum and the flat figure differed by
0.1 ps at most. An output has a single arc, so its shortest and longest
delays share one table, which holds the longest. Every output comes from
a register, and the two differed by 0.4 ps at most.

``make views-check`` times each model at its index points and at the
midpoint of every interval of its indexes, and holds every figure, setup,
hold, delay and output transition, to the flat timing within 3% of the
flat figure. Both sides are timed with the sign-off derates, the flat
design on every cell and net and the model as section 2.1 gives. At the
index points the models give the flat figures they were filled from, and
every figure is within 3%. Between them the models of both releases miss
3% at every corner (table below, models of release 1.0.2, run r021), for
two causes. A table read by linear interpolation between its points is
off a curved setup or hold figure by up to 4.5 ps, which is more than 3%
of any figure under 150 ps: the setup and hold misses are all on figures
of that size, 113 ps at most, and none is more than 4.2 ps off. The flat
transition at an output bends, or jumps, where the driver's load crosses
a point of the driver's own Liberty table, which interpolation cannot
follow. Delays miss 3% on ``reg_rdata[12]`` alone, falling at 0.96 pF,
by 3.1% at slow and at fast.

======  ==================  ==================  ==================  ====================
Corner  Setup beyond 3%     Hold beyond 3%      Delays beyond 3%    Transitions beyond 3%
======  ==================  ==================  ==================  ====================
slow    3 of 7,260          109 of 7,260        4 of 11,560         59 of 5,780
typ     5 of 7,750          133 of 7,750        0 of 11,560         158 of 5,780
fast    12 of 8,448         132 of 8,448        2 of 11,832         220 of 5,916
======  ==================  ==================  ==================  ====================

The worst transition is 37.4 ps (6.6%) off flat, ``mbist_rdata[7]``
falling at 0.96 pF, fast, and the largest 69.9 ps (4.4%),
``reg_rdata[12]`` rising at 0.96 pF, slow; the worst setup and hold
figures are a few picoseconds off figures under 10 ps, such as 1.9 ps on
a setup time of 2.9 ps (``mbist_bm[0]``, slow). The models of release 1.0, whose check
tables were filled without derates, fail this check at every corner, with setup up to 202 ps and hold up to
184 ps short of flat at slow. The mode SDC files are written from the
project's constraints after the routed tree is loaded, so their port
budgets are plain numbers.

6.1 Antenna figures
-------------------

The chip routes its own wires to every pin and checks their antennas
from the LEF. Each of the 370 signal pins of the LEF view carries the
figures of its net inside the macro, written from the final database by
``scripts/lef_antenna.py`` in the forms of LEF 5.8, with areas in um2.
The table lists them.

===================================  =========================================
Statement                            Content
===================================  =========================================
``ANTENNAPARTIALMETALAREA a LAYER``  union of the net's wires, via enclosures,
                                     minimum-area patches and pin shapes on
                                     that layer, one line for each layer
``ANTENNAPARTIALCUTAREA a LAYER``    union of the net's via cuts on that cut
                                     layer, one line for each layer
``ANTENNADIFFAREA a``                diffusion of the output driver and of
                                     every antenna diode on the net
``ANTENNAMODEL OXIDE1``              before the gate area, which it governs
``ANTENNAGATEAREA a``                gate area of every input that the pin
                                     reaches inside the macro
===================================  =========================================

The gate and diffusion areas are given once for all layers where the
macro's wiring from the pin to them stays on the pin's layer and below,
which holds on all 246 north pins (TopMetal1) and on 102 of the 124 side
pins (Metal3). On the other 22 side pins the route to the cell climbs to
Metal4 or Metal5, and the figures are given by layer from the first layer
that reaches them. Outputs carry no gate area, and ``reg_wdata[30]`` and
``reg_wdata[31]``, which reach nothing inside, carry only their pin metal.
No maximum-ratio or side-area statements are written.

``make antenna-check``, part of ``make views-check``, recomputes every
figure from a DEF of the final database and the kit's LEF files without
the database's own antenna data, and fails on a pin without figures or on
any figure more than 1e-6 um2 off. For the 22 pins given by layer it holds
the top layer's figure to the net's sum and does not trace which layer
first reaches each gate. The chip's antenna check can rely on these
figures for the macro's part of each port net.

Every gate that an input pin reaches inside the macro has a diode of
its own (``sg13g2_antennanp``, 2.0154 um2 of diffusion) in the free site
nearest to it, or a diode of the router within 50 um, so every connected input
pin carries an ``ANTENNADIFFAREA`` of at least 2.0154 um2, and the
chip's wire on the pin meets only gates with a diode beside them. The
SRAM inputs and the gates that the SRAM
outputs drive have diodes beside them too, since their metal inside the
memories is not in the router's count (``flow/diodes.tcl``). The macro's
inner nets are repaired by the flow to 90% of the kit's cumulative
limit in the technology LEF, and ``check_antennas`` passes on the final
database of each release at the limit itself. ``make antenna-gds-check``
runs a stricter copy of the kit's antenna deck on the final GDS, with
the metal and gates inside the SRAMs, where a driver or diode protects a
gate only from the layer that joins them: in run r021 it found no marker
on either release. The largest metal on a port net is 587 um2
(``mbist_rdata[63]``, an output), and the largest ratio of metal to gate area
on an input is on ``mbist_bm[0]`` (4,757, with 4.03 um2 of diodes
inside). The smallest gate area on a connected input is 0.1092 um2, on
105 inputs. The figures are those of run r021.

7. Estimated figures
====================

Every corner has its own Liberty for the standard cells and for the
SRAM macros, from the kit. The table gives the corners of the views and
of sign-off.

======  ==================  ==================  ===========
Corner  Standard cells      SRAM macros         RC scale
======  ==================  ==================  ===========
slow    1.08 V, 125 C       1.08 V, 125 C       1.12
typ     1.20 V, 25 C        1.20 V, 25 C        1.0
fast    1.32 V, -40 C       1.32 V, -55 C       0.88
======  ==================  ==================  ===========

The SRAM tables of the fast corner are characterized at a lower
temperature than those of the cells, which the kit offers no match for.
The figures below rest on models rather than on the kit's signed-off
data, so they are estimates.

=====================  ========================================  ==========================================
Figure or view         Basis                                     What it leaves out
=====================  ========================================  ==========================================
Slow and fast SPEF,    the kit's nominal extraction, scaled by   real corner extraction, which the kit does
sign-off RC corners    1.12 and 0.88                             not provide
Power                  activity of the bench's workload run,     glitches, since the activity has no gate
                       from the first tile's start to the end    delays
                       of the last stream
Static drop            that power and the feed points of 4.1     dynamic drop, which is not analysed
=====================  ========================================  ==========================================

The limits of the timing models are given in section 6.
