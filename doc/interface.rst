.. ===========================================================================
.. interface.rst    Ports, registers and transfer rules of dabchick_enc
.. ===========================================================================

======================
Dabchick-ENC Interface
======================

1. Ports
========

The macro has the ports below. Budgets count from the mean clock arrival
at the port registers. Every west pin has its east partner at the same
offset and layer, and every other port is on the north edge.

=========================  =====  ====  =======  ========  =====================================
Port                       Dir    Bits  Edge     Clock     Budget
=========================  =====  ====  =======  ========  =====================================
``west_pix_valid``         in     1     west     clk       4.2 ns input
``west_pix_data``          in     28    west     clk       4.2 ns input
``west_code_valid``        in     1     west     clk       4.2 ns input
``west_code_data``         in     32    west     clk       4.2 ns input
``east_pix_valid``         out    1     east     clk       5.1 ns output
``east_pix_data``          out    28    east     clk       5.1 ns output
``east_code_valid``        out    1     east     clk       5.1 ns output
``east_code_data``         out    32    east     clk       5.1 ns output
``reg_req``                in     1     north    cfg_clk   8 ns input
``reg_we``                 in     1     north    cfg_clk   8 ns input
``reg_addr``               in     8     north    cfg_clk   8 ns input
``reg_wdata``              in     32    north    cfg_clk   8 ns input
``reg_ack``                out    1     north    cfg_clk   8 ns output
``reg_rdata``              out    32    north    cfg_clk   8 ns output
``flag_tile_free``         out    1     north    clk       4.7 ns output
``flag_error``             out    1     north    clk       4.7 ns output
``mbist_en``               in     1     north    clk       4.2 ns input
``mbist_sel``              in     3     north    clk       4.2 ns input
``mbist_addr``             in     10    north    clk       4.2 ns input
``mbist_wen``              in     1     north    clk       4.2 ns input
``mbist_ren``              in     1     north    clk       4.2 ns input
``mbist_bm``               in     2     north    clk       4.2 ns input
``mbist_wdata``            in     64    north    clk       4.2 ns input
``mbist_rdata``            out    64    north    clk       5.1 ns output
``mbist_rvalid``           out    1     north    clk       5.1 ns output
``scan_in``                in     8     north    both      10 ns input, shift mode
``scan_out``               out    8     north    both      10 ns output, shift mode
``scan_en``                in     1     north    static    case analysis
``test_mode``              in     1     north    static    case analysis
``clk``                    in     1     north
``cfg_clk``                in     1     north
``rst_n``                  in     1     north    clk       asynchronous, synchronized inside
``cfg_rst_n``              in     1     north    cfg_clk   asynchronous, synchronized inside
=========================  =====  ====  =======  ========  =====================================

Every output is driven by a register. ``scan_in[6:0]`` and ``scan_out[6:0]``
carry the seven chains on ``clk``, and ``scan_in[7]`` and ``scan_out[7]``
the chain on ``cfg_clk``.

2. Register port
================

2.1 Transfers
-------------

A transfer is accepted at a rising ``cfg_clk`` edge that samples
``reg_req`` high while ``reg_ack`` is low and the configuration domain is
out of reset. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are sampled at the
same edge. ``reg_ack`` is then high for exactly one cycle, and
``reg_rdata`` holds the read value while ``reg_ack`` is high. A write
takes effect at the accepting edge. ``reg_rdata`` is 0 while
``reg_ack`` is high after a write.

An edge at which ``reg_ack`` is high accepts nothing, so a request held
high gives one transfer every two cycles. ``reg_ack`` stays low while
the configuration domain is in reset, and a request that is held through
a configuration reset is accepted once the domain leaves reset.

2.2 Registers
-------------

Addresses are register indices. Reads of unlisted addresses return 0,
and writes to them or to read-only registers are acknowledged and have
no effect. Only writes to writable registers start a settings copy.

=======  ============  ======  ============  =====================================================
Addr     Name          Access  Reset         Fields
=======  ============  ======  ============  =====================================================
0x00     CTRL          RW      0x0000_0000   [0] ENABLE, [1] CLEAR_ERROR
0x01     INSTANCE_ID   RW      0x0000_0000   [1:0] ID
0x02     PASSES        RW      0x0000_0000   [1:0] UPGRADE, [6:4] PASS1_BITS, [10:8] PASS2_BITS
0x03     QUANT_Y       RW      0x0000_0000   [3s+2:3s] quantizer of subband s, s = 0 to 9
0x04     QUANT_CO      RW      0x0000_0000   as QUANT_Y, for Co
0x05     QUANT_CG      RW      0x0000_0000   as QUANT_Y, for Cg
0x06     STATUS        RO      0x0000_0000   [0] PENDING
0x07     VERSION       RO      0xDAB0_0101   design version
0x08     ERROR         RO      0x0000_0000   [5:0] cause bits E6 to E1 (2.3)
0x09     ERROR_CLEAR   WO      0x0000_0000   [5:0] cause bits that the next copy clears (2.3)
=======  ============  ======  ============  =====================================================

Bits outside the listed fields read as 0. Field values above their range
are stored as the largest legal value: UPGRADE 3 is stored as 2, and a
quantizer or a bit count of 7 as 6. A read returns the stored value.

PENDING reads 1 from the acknowledge of a write to a writable register
until the settings copy that includes it is complete. PENDING is also 1
while the copy that follows a core reset runs. The specification states
when a read returns 0 after a copy in section 2.4, and PENDING at each
reset alone in section 2.2. After a core reset, software waits for
``flag_tile_free`` rather than for PENDING.

Release 1.0.1 reads 0xDAB0_0100 from VERSION and has neither ERROR nor
ERROR_CLEAR, so it returns 0 for reads of 0x08 and 0x09, and writes to
them start no copy.

2.3 Error causes
----------------

ERROR shows the core's sticky cause bits, one for each error event of
the specification's section 3.2, with bit n-1 holding En. ERROR_CLEAR
uses the same bit order. The table names the fields.

===  =====  ==========================================
Bit  Field  Event
===  =====  ==========================================
0    E1     start pixel refused, tile being coded
1    E2     start pixel refused, ``mbist_en`` high
2    E3     stray pixel, outside a tile or count-out
3    E4     start inside a tile being received
4    E5     misplaced or missing last
5    E6     SRAM test access dropped
===  =====  ==========================================

The bits are cleared by a core reset, by a copy with
``CTRL.CLEAR_ERROR`` at 1, and by a copy whose ERROR_CLEAR mask names
them, with the rules of the specification's section 3.2.

A write to ERROR_CLEAR sets PENDING and starts a settings copy, as a
write to CTRL does. The bits of all writes accepted before a copy loads
its holding register add up (OR), and that copy takes them
(specification, section 2.4). A write accepted at the loading edge or
after it stays in the mask, and the copy that its own write requests
takes it. Reads of ERROR_CLEAR return 0.

Each cause bit crosses to ``cfg_clk`` through its own two-stage
synchronizer. A read of ERROR accepted at the fourth rising ``cfg_clk``
edge after the ``clk`` edge that sets a bit, or at any later edge,
returns that bit as 1 unless a clear has removed it meanwhile. When no
other bit is set, that ``clk`` edge is the one at which ``flag_error``
rises. Reads at earlier edges may return 0 or 1 for the bit. The bits
are independent levels, so one read may show one bit a cycle later than
another.

While PENDING is 1 for a copy that carries a clear, a read returns each
bit with its value either before the clear or after it. Once a read has
returned PENDING at 0, every later read of ERROR returns the bits after
the clear, together with any cause set since.

3. Flags
========

The table states when each flag is high.

=================  ==================================================================
Flag               High when
=================  ==================================================================
flag_tile_free     the instance is enabled, has completed a copy since the last core
                   reset, is idle, is out of reset and ``mbist_en`` is low
flag_error         at least one of the core's cause bits (2.3) is set
=================  ==================================================================

``flag_tile_free`` is registered. Where the other conditions of the table
hold, it falls at the third rising ``clk`` edge after the edge that
samples an accepted start pixel at the west edge, rises at the second
edge after the edge that loads the tile's final word into the fourth
stage of the code chain, and follows ``mbist_en`` at the edge after the
one that samples it. When the edge that samples an accepted start pixel
is the first to sample ``mbist_en`` low, the flag is therefore high for
two cycles and then falls.

4. Requests that meet
=====================

Where two requests meet on one resource, the outcome is as the table
states.

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
Register write during a settings copy                  The copy takes the values held before the write, and a
                                                       second copy follows with the new ones.
Register write during a tile                           The register file changes at once, and the core takes
                                                       the values by a copy after the tile ends.
Start pixel while a tile is being received             Taken as a data pixel of that tile, E4.
Start pixel while a tile is being coded                Refused, passed on, E1, and E5 if ``last`` is set on
                                                       it. The tile's other pixels are counted out
                                                       (specification, section 3.2).
Start pixel while ``mbist_en`` is high                 Refused, passed on, E2, and E5 if ``last`` is set on
                                                       it. The tile's other pixels are counted out.
Start pixel during a count-out                         Judged as any start pixel. Taken when the instance is
                                                       free, which ends the count-out. Refused with E1 or E2
                                                       otherwise, and the count-out starts again at that
                                                       pixel. No E4.
Settings copy during a count-out                       Runs. After a disable and enable or a change of ID,
                                                       the next start pixel is taken when the instance is
                                                       free. Pixels without ``start`` for the new ID are
                                                       counted out until the count-out ends.
Core reset during a count-out                          The count-out ends. The refused tile's remaining
                                                       pixels set E3 once the first copy completes.
``mbist_en`` rises during a tile                       The tile completes. Accesses are dropped with E6.
Start pixel at the edge that samples ``mbist_en``      Refused, E2.
high
Core reset during traffic                              Both chains pass every word unchanged. The tile in
                                                       progress is abandoned and no word is inserted from the
                                                       edge described in the specification's section 2.2.
Configuration reset during traffic                     Register file restored to defaults, ``reg_ack`` low, the
                                                       core keeps its settings and its tile.
Configuration reset during a settings copy             The shadow holds either the complete values loaded
                                                       before the reset or the complete defaults.
First cycle after the core reset ends                  A start pixel is refused without error until the first
                                                       copy completes. A test access is taken.
First cycle after the configuration reset ends         A held request is accepted.
Cause event and clear at one ``clk`` edge              The bit stays 1, and ``flag_error`` stays high.
ERROR_CLEAR write during a settings copy               Accepted before the holding register is loaded, its
                                                       bits join that copy's mask. Accepted at the loading
                                                       edge or later, they stay in the mask, and the copy
                                                       that follows clears them.
ERROR_CLEAR write during a tile                        The mask holds the bits, and the copy after the tile
                                                       ends clears them, also where they were set after the
                                                       write.
Two ERROR_CLEAR writes before one copy                 The copy clears the bits of both writes.
Write to ERROR                                         Acknowledged, no effect, no copy.
Read of ERROR while a clear is under way               Each bit reads as before or as after the clear (2.3).
Read of ERROR in the first cycle after the core reset  Returns 0 (specification, section 2.2).
ends
Read of ERROR in the first cycle after the             Returns the bits, also for a request held through the
configuration reset ends                               reset.
CLEAR_ERROR at 1 with a mask                           Every bit is cleared, and the same copy uses up the
                                                       mask.
Word on the west code chain when a word waits in the   The passing word goes on, and the waiting word takes
FIFO                                                   the next empty slot.
=====================================================  ==========================================================
