.. ===========================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ===========================================================================

==========================
Dabchick-ENC Design Review
==========================

1. Findings
===========

The plan was reviewed against the statement of work before design work
started, by reading and arithmetic on concrete cases. A second review of
the same kind followed, and a third reviewed the change from four to two
column lanes. The table below gives each fault with its
failing case, its severity, the fix now in the specification, and the
testbench run (``+test=NAME``) or flow run that covers it.

=====  ===========================================  ========  ==========================================  ======================
Item   Failing case                                 Severity  Fix                                         Covered by
=====  ===========================================  ========  ==========================================  ======================
R1     Settings copied at tile start: the first     high      Copy while idle after every acknowledged    ``regport``
       tile after writing IDs 0 to 3 is compared              write, enable bit reset to 0, tile-free     (start pixel swept
       with the old ID and taken by no instance               flag low until enabled and copied, copy     across the copy),
       or by all four                                         latency stated (specification 2.4)          ``workload``,
                                                                                                          ``cfg_reset``,
                                                                                                          ``errors``
R2     Quantizer 7: +67 and +195 leave the same     high      Quantizers 0 to 6, byte holds significance  ``workload`` (case
       residual byte, so the refiner cannot know              flag, sign and six dropped bits             ``noise_q6``), model
       whether to send a first sign                           (specification 6.3)                         self-test
R3     Chain stages reset by ``rst_n``: a reset of  high      Chain stages without reset, tap and         ``core_reset``
       instance 1 drops instance 0's words and                insertion held off by a synchronous reset
       instance 3's pixels
R4     Slice channels of 170 um cannot hold their   high      Two SRAM strips on the long edges with one  runs r003 to r005
       slices at a placement density of 0.65                  logic band between them                     (global route without
                                                                                                          overflow),
                                                                                                          ``check-floorplan``
R5     Rising-edge SRAM input registers miss the    high      Falling-edge registers on every SRAM        sign-off timing of
       macros' hold by up to 0.74 ns at slow                  address, data and enable pin                runs r005 and r009,
                                                                                                          both modes, three
                                                                                                          corners
R6     A full flag from the far-east FIFO reaches   medium    Credits in the word merge, counted against  ``contention``
       the west coders about eight cycles late,               free entries less words in flight
       and about 20 words overrun it
R7     The SRAM BIST enable switches beside         medium    Test access through the functional port,    ``mbist``;
       accesses and in scan shift                             BIST pins tied inactive, idle only,         ``sram-tie-check``
                                                              enables low under ``scan_en``               (every tied macro
                                                                                                          pin of the final
                                                                                                          netlist);
                                                                                                          ``scan-sim`` (56
                                                                                                          SRAM enables low
                                                                                                          under ``scan_en``)
R8     The schedule counted coding time, not        medium    In-place layout with four coefficients of   ``workload``
       accesses to the single buffer port                     one subband per word, schedule counted in   (``FIGURE
                                                              port accesses (specification 8.1)           first_pass_cycles``)
S1     After a core reset alone no write is         high      The release of a core reset requests a      ``core_reset``
       pending, so no copy runs and the instance              copy by itself (specification 2.4)
       stays disabled although its registers
       read back enabled
S2     An asynchronous core reset clears the FIFO   high      Reset assertion synchronized too. The tap   ``core_reset``;
       prefetch bits at different times, so the               and insertion stop one edge before the      recovery and removal
       neighbour can sample a corrupted word with             datapath clears (specification 2.2)         timing of the reset
       another instance's tag                                                                             nets
S3     A configuration reset during a copy clears   high      Copy from a holding register that the       ``cfg_reset``
       the source registers as the core samples               configuration reset does not clear, loaded
       them, giving enable 1 with ID 0                        only out of reset; the acknowledge is
                                                              cleared by the core reset only
S4     Two prefetch registers give two words in     medium    Prefetch queue of at least four entries     ``workload`` (case
       three cycles, 16 code bits per cycle, so a             sized for the whole read latency            ``rate24``)
       tile at 24 bits per cycle misses 12,288
S5     244 north pins above the centre macro need   medium    North pins spread over all three north      ``check-floorplan``,
       about 800 um of TopMetal1 tracks, more                 macros, supply and clock tracks reserved    routing of run r005
       than its 784 um hold                                   first                                       (0 violations)
T0     Four lanes synthesize to 44,623 cells        medium    ``LANES`` is one parameter at the top, set  synthesis of both
       (r010) against about 32,000 planned, while             to 2, whose count comes nearest the         lane counts (r011),
       the sizing rule allows two                             planned size. The first-pass bound is       ``workload``
                                                              16,384 and the outline is derived again     (``FIGURE
                                                              (specification 11.1 and 12.1)               first_pass_cycles``)
T1     At two lanes column passes write half        medium    Test writes carry ``mbist_bm[1:0]`` to the  ``mbist`` (each half
       words, but test writes drive the whole                 three coefficient buffers, and the march    masked on all three
       mask high, so a mask pin stuck at 1 passes             writes with each half masked                buffers)
       every march and later corrupts a finished              (specification 10)
       coefficient
=====  ===========================================  ========  ==========================================  ======================

2. Points that hold
===================

The reviews also recomputed these points of the plan, and they hold: the
8-bit tag separates four instances' streams, the largest coefficient fits
16 bits, the longest codeword is covered by stalling the coder, a chain
segment of about 800 um fits one cycle, the clock reaches the far corner
within the insertion target, and 62 chain pins per side and the north
pins fit their edges. At two lanes the level-2 and level-3 passes still
fit under the 3,072 cycles of level-1 coding, a core of at least 2,375
um holds, the 246 north pins fit the tracks over the north macros, and
the falling-edge mask registers keep about 4 ns of hold margin.

3. Release 1.1
==============

The error-cause register of release 1.1 was reviewed twice. The plan's
form of it was worked through in operation, at resets, clears and mode
changes (items U1 to U4). The built change was then read again in its
RTL, with cases simulated on throwaway benches of the whole macro and of
the sequencer alone, 200,000 random edges against a reference of set,
clear and mask (items V1 to V5). The table below gives each finding with
its fix and the testbench run or sign-off check that covers it.

=====  ===========================================  ========  ==========================================  ======================
Item   Failing case                                 Severity  Fix                                         Covered by
=====  ===========================================  ========  ==========================================  ======================
U1     Every refused tile also sets E3, once for    high      The tile input counts out a refused tile,   ``countout`` (a whole
       each of its 4,095 following pixels, so a               whose pixels without start set no E3        tile refused while
       driver takes the source for faulty                     (specification 3.2)                         busy gives E1 alone,
                                                                                                          under test E2 alone)
U2     Synchronizers on the configuration reset     medium    The synchronizers take the core reset as    ``error_resets``
       return 0 in the first read after a                     it reaches ``cfg_clk`` (``copy_rst_n``),    (each reset alone,
       configuration reset alone, and keep the                never ``cfg_rst_n``                         first read after
       bits for about 49 ns after a core reset                                                            each)
U3     The only clear erases causes that the        medium    Write-only mask ERROR_CLEAR, cleared once   ``error_clears``
       driver has not read, and repeats on every              by the copy that takes it; CLEAR_ERROR      (cause between read
       copy                                                   keeps its meaning (interface 2.3)           and clear kept,
                                                                                                          second copy clears
                                                                                                          nothing)
U4     A clear that wins over a set breaks          medium    For each bit a set wins over a clear at     ``error_causes``
       ``flag_error`` as the OR of the bits                   the same edge, and ``flag_error`` takes     (event and clear on
                                                              the OR of the next bits                     one edge)
V1     A count-out that its own 4,096th pixel       high      A start pixel ends a count-out and is       ``countout`` (a
       does not end (a refused tile cut short, a              judged as in release 1.0.1, so which        refused tile cut
       disable or an ID change meanwhile) refuses             tiles are taken is unchanged                short, next tile
       and loses the next tile                                                                            taken cleanly)
V2     ``flag_tile_free`` is high during a          medium    Fixed with V1: a start pixel while free is  ``countout``
       count-out while a start pixel would be                 taken, so the flag holds again
       refused
V3     The documents state one change to            low       With V1 only that change remains. The       specification 3.2,
       ``flag_error``, but tile acceptance                    requests that meet gain the count-out and   interface 4
       changed too, and the table of requests                 register cases
       that meet lacks the new cases
V4     The six shadow flops of the clear mask are   low       Not taken. The mask stays in the shadow,    sign-off
       not needed, since the holding register is              so the one qualified crossing of the        ``crossings``
       stable at ``copy_done``                                holding register keeps its structure
V5     Stitching the new flops at the chain ends    low       Not taken, since the plan puts them at the  sign-off ``slack``
       gives two ``scan_out`` pins new port                   chain ends. Both new port registers are     (both modes),
       registers, and one ``clk`` chain grows                 timed in both modes, and the longest        ``scan-sim``
       from 1,385 to 1,402 flops                              chain sets 17 more shift cycles
=====  ===========================================  ========  ==========================================  ======================

The second review also found these points to hold, by simulation unless
marked: ``flag_error`` equals the OR of the bits after every edge; a
refused tile interleaved with another destination is counted out; a core
reset ends a count-out, and its pixels then set E3 after the first copy;
a mask written at the holding register's loading edge is cleared by the
copy that follows; a read accepted at the fourth ``cfg_clk`` edge after
``flag_error`` rises returns the bit, one edge inside the bound in
simulation, and by reasoning against the 9.433 ns crossing bound; and a
read after one that returns PENDING at 0 sees the bits after the clear.
