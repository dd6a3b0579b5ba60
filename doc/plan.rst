.. ===========================================================================
.. plan.rst    Specification of the Dabchick-ENC encoder macro
.. ===========================================================================

==========================
Dabchick-ENC Specification
==========================

1. Design
=========

Dabchick-ENC encodes 64x64 RGB888 tiles. Pixels arrive on a valid-only
chain at the west edge and leave at the east edge four cycles later. The
instance whose ID matches a tile's destination converts the tile to
YCoCg-R, runs a three-level reversible 5/3 wavelet transform on each
component, quantizes each subband and codes it with RLGR1. Up to two
upgrade passes then send raw refinement bits and first signs. All code
leaves as tagged 32-bit words in empty slots of a second chain.

The macro ``dabchick_enc`` is one flat hard block on IHP SG13G2 for a core
clock of 106 MHz. Four instances are abutted in a row, each passing both
chains to its east neighbour. Each tile component has its own slice with a
coefficient buffer and a residual buffer, and a shared code FIFO feeds the
code chain.

This specification describes release 1.1, which adds an error-cause
register to release 1.0.1.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. The table gives the
periods in the two timing modes.

=============  =========  ==================  ==================  =================
Clock          Port       ``func`` period     ``shift`` period    Uncertainty
=============  =========  ==================  ==================  =================
core           clk        9.433 ns (106 MHz)  40 ns               0.28 ns setup
configuration  cfg_clk    20 ns (50 MHz)      40 ns               0.50 ns setup
=============  =========  ==================  ==================  =================

Hold uncertainty is 0.05 ns on both clocks. Mode ``func`` holds
``scan_en`` and ``test_mode`` at 0, and mode ``shift`` holds both at 1.

2.2 Resets
----------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration
domain. Both are active low. Each is sampled by a two-stage synchronizer
on its own clock, so the clock must run while a reset is applied. With
``test_mode`` at 1 the synchronizers are bypassed and the ports drive the
reset nets directly.

The core reset takes effect in two steps, so an instance never presents a
partly cleared word to its neighbour. Counting rising ``clk`` edges from
the first one that samples ``rst_n`` low (edge 1):

* edge 2 is the last edge at which the pixel tap takes a pixel and the
  code slot insertion loads a word into the fourth stage, and both are
  off from edge 3;
* after edge 3 the datapath, FIFO, flags, shadow settings and tile parity
  are cleared, so the last word that can be inserted was complete when
  it was loaded.

The release mirrors this. Counting from the first edge that samples
``rst_n`` high (edge 1), the datapath leaves reset at edge 3, and the tap
and the insertion are switched on at edge 3 as well. A core reset must
last at least four ``clk`` cycles.

Counting rising ``cfg_clk`` edges from the first one that samples
``cfg_rst_n`` low (edge 1), the configuration domain enters reset at
edge 2, and counting from the first edge that samples it high, it leaves
reset at edge 2.

The synchronizers that carry the cause bits of section 3.2 to ``cfg_clk``
belong to the core domain. The core reset clears them as it reaches
``cfg_clk``, and the configuration reset leaves them. Counting rising
``cfg_clk`` edges from the first one that samples ``rst_n`` low (edge 1),
they are cleared at edge 2, so a read of ERROR accepted at edge 3 or later
returns 0. Reads accepted at edges 1 and 2 return the bits as before the
reset. No event sets a cause bit before the first copy after the core
reset completes, so a read accepted in the first ``cfg_clk`` cycle after
the core reset ends also returns 0. During a configuration reset, events
still set cause bits, and the first read after the domain leaves reset
returns them, also when it is a request held through the reset.

The chain stage registers have no reset. An instance in core reset still
passes both chains with its fixed delay. Its tap takes no pixel and it
inserts no word.

The table states what each reset alone does.

=====================  ======================================  =====================================
Item                   Core reset alone                        Configuration reset alone
=====================  ======================================  =====================================
Chain stages           pass traffic unchanged                  pass traffic unchanged
Tile in progress       abandoned, its words not completed      continues with the copied settings
Code FIFO              emptied                                 unchanged
Shadow settings        cleared (instance disabled)             kept
``flag_tile_free``     low until a copy completes              unchanged
``flag_error``         cleared                                 unchanged
Cause bits in the      cleared after edge 3                    kept, and events still set them
core
ERROR as read          0 from ``cfg_clk`` edge 3               the bits, from the first edge out
                                                               of reset
ERROR_CLEAR mask       kept, and taken by the copy that        cleared, and a mask that no copy
                       follows the reset                       has taken is lost
Register file          kept                                    restored to defaults
Copy handshake         restarted, a copy is requested          a started copy completes (2.4)
``STATUS.PENDING``     from ``cfg_clk`` edge 3, 1 only for     1 only while a copy that the core
                       writes that no holding register load    has requested runs (2.4)
                       has taken, and 1 while the copy after
                       the release runs
``reg_ack``            unaffected                              low
=====================  ======================================  =====================================

2.3 Modes
---------

=========  =========  ===========  ==========================================
Mode       scan_en    test_mode    Use
=========  =========  ===========  ==========================================
func       0          0            normal operation
shift      1          1            scan shift at 25 MHz on both clocks
=========  =========  ===========  ==========================================

In scan shift every SRAM enable is held low at the macro pins. Clock
gates pass the clock while ``scan_en`` is 1.

2.4 Settings copy
-----------------

The core codes every tile with shadow copies of the register file. A copy
moves all writable registers together through a four-phase handshake.

1. The core requests a copy when it is idle (no tile from its accepted
   start pixel to the end of its last word, section 3.1), no copy is in
   progress, and either a write has been acknowledged since the last copy
   and no configuration reset has followed it, or the core has left reset
   since the last copy. A write acknowledged before a configuration reset
   can still cause a request up to three ``clk`` cycles after the
   configuration domain enters reset.
2. The configuration side loads a holding register from the register file
   and acknowledges. The holding register has no reset, and it is loaded
   only while the configuration domain is out of reset. The ERROR_CLEAR
   mask returns to 0 at the loading edge.
3. The core loads the shadow from the holding register at an edge at
   which it is idle and no start pixel stands at the pixel tap, whatever
   that pixel's destination, and withdraws its request. The
   configuration side then withdraws its acknowledge.

The ERROR_CLEAR mask travels in the holding register and the shadow with
the other settings, and the core applies it, or ``CTRL.CLEAR_ERROR``, to
the cause bits of section 3.2. Each mask therefore clears its bits once,
and a later copy clears only bits written to ERROR_CLEAR since.

The acknowledge belongs to the copy and is cleared by the core reset
only, so a configuration reset cannot cut a copy in half. A configuration
reset before step 2 leaves the request pending, and the copy then takes
the default values once the domain leaves reset. A configuration reset
after step 2 lets the copy complete with the values loaded before it. The
shadow always holds one complete register file, never a mix.

A write that is acknowledged during a copy sets the pending state again,
so one more copy follows. ``STATUS.PENDING`` reads 1 from the
acknowledge of a write until the copy that includes it is complete.

With the instance idle and no copy in progress, a write acknowledged at a
``cfg_clk`` edge is in the shadow within 5 ``cfg_clk`` cycles plus 10
``clk`` cycles of that edge, plus one ``clk`` cycle for every start pixel
of any destination that stands at the pixel tap meanwhile, since the
shadow load waits out such cycles. A start pixel after that time sees the
new value. A read of STATUS accepted 5 ``cfg_clk`` cycles or more after
the shadow load, and so 10 ``cfg_clk`` cycles plus 10 ``clk`` cycles
after the write's acknowledge plus the start pixels above, returns
PENDING 0 unless a later write is pending. A tile that is started earlier
is coded with the old settings, because no copy runs during a tile. The
cause bits that a copy clears are cleared at the ``clk`` edge after its
shadow load.

After a core reset the instance requests a copy by itself, and
``flag_tile_free`` rises within 10 ``cfg_clk`` cycles plus 20 ``clk``
cycles of release edge 3 when the register file holds ENABLE at 1. The
interface description, section 3, gives the edges at which
``flag_tile_free`` follows a tile and ``mbist_en``.

3. Ports
========

The ports are listed in the interface description. The pixel word is
``{dest[1:0], last, start, r[7:0], g[7:0], b[7:0]}`` from bit 27 down.

3.1 Pixel chain
---------------

The chain is valid-only. Each instance registers the west inputs and
presents them at the east outputs exactly four ``clk`` cycles later: a
word sampled at edge t appears on the east outputs after edge t+3. Data
bits pass unchanged whether or not valid is set.

A tile is 4,096 pixels in raster order, row 0 first, each row from column
0 to 63. Every pixel of a tile carries the same ``dest``. The first has
``start`` set and the last has ``last`` set. Pixels of other destinations
can be interleaved with them, and gaps are allowed.

An instance takes a tile when a start pixel with ``dest`` equal to its ID
arrives while it is free. It then takes the next 4,095 valid pixels with
its ``dest`` and returns to busy coding. Framing is counted, so a tile
always has exactly 4,096 pixels. The instance is free when it is enabled,
a copy has completed since the last core reset, it is idle, and
``mbist_en`` is low. A start pixel sampled at the west edge at or after
the edge that loads the tile's final word into the fourth stage of the
code chain finds the instance idle. ``flag_tile_free`` shows the free
state, registered (interface description, section 3).

3.2 Errors
----------

The core keeps one sticky cause bit for each event below. The register
ERROR shows them, and ``flag_error`` is high while any is set (interface
description, sections 2.3 and 3).

======  ====================================================================
Code    Event (``dest`` equal to the instance's ID, instance enabled)
======  ====================================================================
E1      start pixel refused because a tile is being coded
E2      start pixel refused because ``mbist_en`` is high
E3      pixel without ``start`` while no tile is being received or
        counted out
E4      ``start`` set on a pixel while a tile is being received
E5      ``last`` set on a pixel other than the 4,096th, or clear on it
E6      SRAM test access dropped because a tile is in progress
======  ====================================================================

A refused or stray pixel is passed on and otherwise ignored. A stray
pixel sets E3 alone, whatever its ``last`` bit. A start pixel that meets
the conditions of both E1 and E2 sets E1. E4 and E5 do not change the
framing, so a start pixel that arrives while a tile is still being
received counts as a data pixel of that tile. E1 applies once the
4,096th pixel has been taken. A disabled instance ignores all pixels
without an error, and a running count-out does not count them. The
count-out resumes once a copy enables the instance. An instance whose
first copy after a core reset has not yet completed also ignores all
pixels without an error.

A refused tile is counted out. The valid pixels with the instance's
``dest`` and ``start`` clear that follow the refused start pixel, up to
the refused tile's 4,096th pixel, are passed on and ignored, and none of
them sets E3. E5 applies to them as to the pixels of a taken tile, and
to the refused start pixel when ``last`` is set on it. A whole tile
refused while a tile is being coded therefore sets E1 alone, and a whole
tile refused while ``mbist_en`` is high sets E2 alone.

A start pixel that arrives while no tile is being received is judged in
the same way whether or not a count-out is running. It is taken when the instance is free, which ends a running
count-out. Otherwise it is refused with E1 or E2, and the count-out
starts again with that pixel as the first of a new refused tile. Such a
start pixel never sets E4, which applies only while a tile is being
received. A count-out therefore ends at the refused tile's 4,096th pixel,
at a start pixel or at a core reset.

A count-out does not make the instance busy, so ``flag_tile_free`` can be
high and a settings copy can run during it. A refused tile that is cut
short, or a copy that disables the instance or changes its ID during a
count-out, never costs the next tile, because that tile's start pixel is
taken when the instance is free. After a change of ID, pixels without
``start`` for the new ID are counted out until the count reaches 4,096 or
a start pixel arrives.

A core reset abandons the tile in progress and ends a count-out. The
abandoned tile's remaining pixels arrive after the reset as pixels
without ``start``, and they set E3 once the instance listens again, that
is after its first copy completes.

A cause bit holds its event until it is cleared. A core reset clears
every bit. A settings copy with ``CTRL.CLEAR_ERROR`` at 1 clears every
bit, and a copy with CLEAR_ERROR at 0 clears the bits named by its
ERROR_CLEAR mask (section 2.4). CLEAR_ERROR stays 1 until it is
rewritten, so while it is set every copy clears all bits. For each bit,
an event at the same ``clk`` edge as a clear wins, and the bit stays 1. A
cause bit is set within 16 ``clk`` cycles of the edge that samples its
event.

Release 1.0.1 has no cause register and no count-out. The pixels that
follow a refused start pixel are strays that set E3, and E5 does not
apply to a refused tile. Its ``flag_error`` is cleared only by a core
reset or by a copy with CLEAR_ERROR at 1. Both releases judge every start
pixel by the same rule, so they take the same tiles. For well-formed
traffic, the only change to ``flag_error`` is that a clear in the middle
of a refused tile is no longer undone by that tile's pixels.

3.3 Code chain
--------------

The code chain has the same four-cycle delay as the pixel chain. A word
is inserted before the fourth stage, only into a slot whose incoming
valid is low. Passing words are never dropped, changed or reordered.

A code word carries a tag in bits 31 to 24 and 24 code bits in bits 23 to
0, first bit in bit 23.

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
31:30    id         instance ID from the shadow settings
29:28    comp       0 Y, 1 Co, 2 Cg
27:26    pass       0 first pass, 1 and 2 upgrade passes
25       last       last word of its stream
24       parity     tile parity, 0 for the first tile after a core reset
23:0     code       code bits, first bit in bit 23, the last word padded with 0
=======  =========  ===========================================================

A stream is the code of one component in one pass. Its words appear in
order, and each stream ends with exactly one word that has ``last`` set.
A stream with no code bits is one word with ``last`` set and a code of 0.
A stream whose length is a multiple of 24 bits ends with its full last
word, and no empty word follows.
Words of different streams, and of different instances, interleave in any
order.

4. Pixel transform
==================

Each pixel is converted by the reversible YCoCg-R transform, with
arithmetic (floor) shifts:

.. code-block:: text

   co = r - b
   t  = b + (co >> 1)
   cg = g - t
   y  = t + (cg >> 1) - 128

``y`` lies in -128 to 127, ``co`` and ``cg`` in -255 to 255.

5. Wavelet transform
====================

5.1 Lifting
-----------

Every one-dimensional step is the reversible 5/3 lifting on a sequence
x[0] to x[N-1], N even, with symmetric extension at both ends:

.. code-block:: text

   d[i] = x[2i+1] - ((x[2i] + x[2i+2]) >> 1)      x[N] = x[N-2]
   s[i] = x[2i] + ((d[i-1] + d[i] + 2) >> 2)      d[-1] = d[0]

Shifts are arithmetic. All coefficients fit 16-bit two's complement.

5.2 Levels and buffer layout
----------------------------

A component is transformed in place in its coefficient buffer. Word
``16*row + column/4`` holds columns ``column`` to ``column+3`` of one row
(column a multiple of 4), column ``4w+j`` in bits ``16j+15`` to ``16j``.

Level L (1 to 3) works on the region of rows ``0, p, 2p, ...`` with
``p = 2^(L-1)``, ``64/p`` rows, and columns 0 to ``64/p - 1``.

* Row pass: each row of the region is lifted along its columns. s[i] is
  written to column i and d[i] to column ``32/p + i``.
* Column pass: each column of the region is lifted along its rows. s[i]
  is written to region row 2i and d[i] to region row 2i+1, that is to
  rows ``2ip`` and ``(2i+1)p``.

A column pass streams one strip of four columns (one word wide) down
the region's rows, reading each word once and writing it once. With two
lanes each strip is passed twice, first over the low half of its words
(two columns) and then over the high half, and each write stores only
its own half by the macro's bit mask, so the other half keeps its data.

Level 1 takes its row input from the pixel stream, one sample per pixel.
After the three levels the subbands stand as the table shows. The index
s orders the subbands for coding and names their quantizers.

===  ========  ==================  ===========  ============
s    Subband   Rows                Columns      Coefficients
===  ========  ==================  ===========  ============
0    HL1       0, 2, ..., 62       32 to 63     1,024
1    LH1       1, 3, ..., 63       0 to 31      1,024
2    HH1       1, 3, ..., 63       32 to 63     1,024
3    HL2       0, 4, ..., 60       16 to 31     256
4    LH2       2, 6, ..., 62       0 to 15      256
5    HH2       2, 6, ..., 62       16 to 31     256
6    HL3       0, 8, ..., 56       8 to 15      64
7    LH3       4, 12, ..., 60      0 to 7       64
8    HH3       4, 12, ..., 60      8 to 15      64
9    LL3       0, 8, ..., 56       0 to 7       64
===  ========  ==================  ===========  ============

Every word holds four coefficients of one subband. The coding order
takes subbands by increasing s, and each subband in raster order (rows
top to bottom, columns left to right). Coefficient n (0 to 4,095) is the
n-th in this order.

6. First pass
=============

6.1 Quantizer
-------------

Coefficient c of subband s in component k is quantized with the
quantizer Q from register ``QUANT_k``, field s (0 to 6):

.. code-block:: text

   m = |c|
   q = sign(c) * (m >> Q)

6.2 RLGR1
---------

The 4,096 values q of one component are coded as one RLGR1 stream in
coding order. The coder keeps two adaptive parameters in eighths, kp and
krp, with k = kp >> 3 and kr = krp >> 3. Both start at 8 (k = kr = 1) at
the start of each stream.

========  =====  ==========================================
Constant  Value  Use
========  =====  ==========================================
LSGR      3      fractional bits of kp and krp
UP_GR     4      kp increase after a full zero run
DN_GR     6      kp decrease after a run ended by a value
UQ_GR     3      kp increase after a zero in GR mode
DQ_GR     3      kp decrease after a nonzero in GR mode
KPMAX     80     upper limit of kp and krp
========  =====  ==========================================

Every update clamps the parameter to 0 to KPMAX. Bits are written most
significant first. The coder keeps a zero count ``run``, which is 0
whenever k changes.

.. code-block:: text

   for each value v:
     if k > 0:                                   # run mode
       if v == 0:
         run = run + 1
         if run == 2^k:
           put 0;  run = 0;  kp = kp + UP_GR
       else:
         put 1;  put run in k bits;  run = 0
         put sign bit (1 when v < 0)
         gr(|v| - 1)
         kp = kp - DN_GR
     else:                                       # GR mode
       u = 2|v| - (1 when v < 0, else 0)
       gr(u)
       kp = kp + UQ_GR when u == 0, else kp - DQ_GR
   at the end, if k > 0 and run > 0:
     put 1;  put run in k bits

   gr(u):
     w = u >> kr
     put w ones, then one 0
     put u in kr bits (its low kr bits)
     krp = krp - 2 when w == 0;  krp = krp + w when w > 1

Every change of kp or krp takes effect for the next value, and k and kr
follow it at once. The stream has no length field: the decoder stops
after 4,096 values.

6.3 Residual bytes
------------------

The first pass writes one byte per coefficient into the residual buffer,
byte n%8 (bits 8(n%8)+7 to 8(n%8)) of word n/8.

======  ==============================================================
Bits    Content
======  ==============================================================
7       1 when m >> Q is not 0 (the sign was sent in the first pass)
6       1 when c < 0
5:0     the Q dropped bits of m, left-aligned: (m mod 2^Q) << (6 - Q)
======  ==============================================================

7. Upgrade passes
=================

``PASSES.UPGRADE`` (0 to 2) upgrade passes follow the first pass of each
component. Each reads the residual bytes in coding order and sends raw
bits, first bit first. For a coefficient with quantizer Q, pass 1 sends
n1 = min(``PASS1_BITS``, Q) bits and pass 2 sends
n2 = min(``PASS2_BITS``, Q - n1) bits, taken from the top of the dropped
bits: pass 1 sends byte bits 5 down to 6-n1, pass 2 the next n2 bits.

A coefficient is significant before pass 1 when byte bit 7 is set, and
before pass 2 when it was significant before pass 1 or pass 1 sent a 1
for it. A coefficient that is not significant before a pass and gets a 1
in it is followed in that pass by its sign bit (byte bit 6), after all
of its bits of that pass.

Pass 2 of a component starts after its pass 1, and pass 1 after its first
pass. The three components run independently. The tile ends when every
stream of the three components has its last word in the chain, and the
instance is then idle.

8. Throughput
=============

8.1 Schedule
------------

The schedule below is counted in accesses to the single port of the
coefficient buffer, for both lane counts and pixels arriving back to back. Two lanes are
built. The coder has priority on the port and reads one word in four
cycles.

==========================================  ==============  ==========  ==========
Phase                                       Port accesses   4 lanes     2 lanes
==========================================  ==============  ==========  ==========
Tile input, YCoCg-R and level-1 rows        1,024 writes    4,096       4,096
Level-1 column pass, 16 strips              2,048           2,048       4,096
Level-2 rows and columns, 4 / 2 lanes       1,024 / 1,536   under code  under code
Level-3 rows and columns, 4 / 2 lanes       256 / 384       under code  under code
First-pass coding, one coefficient a cycle  1,024 reads     4,096       4,096
Pipeline, FIFO and chain latency                            about 150   about 150
First pass complete                                         about       about
                                                            10,400      12,450
==========================================  ==============  ==========  ==========

The level-2 and level-3 passes take 1,920 of the 2,304 free port slots
(1,280 with four lanes) during the 3,072 cycles that the coder spends on
level 1.

8.2 Bound
---------

With two lanes, a tile's first pass completes within 16,384 ``clk``
cycles (12,288 with four), counted from the edge that samples its start
pixel at the west edge to the edge at which the neighbour samples the
last first-pass word at the east edge. The bound holds when the code chain is free of other
words and the three components together produce at most 24 code bits
per cycle on average, which is one word per cycle. Contention or more
code slows a tile but never loses a word.

9. Register file
================

The register port and registers are described in the interface
description. Settings take effect through the copy of section 2.4.

10. SRAM test port
==================

With ``mbist_en`` high and the instance idle, the port reads and writes
any of the seven memories through their functional ports. An access is
taken at an edge that samples ``mbist_en`` and ``mbist_wen`` or
``mbist_ren`` high. Read data and ``mbist_rvalid`` appear after the
eighth rising edge following that edge, one result per read. Accesses
are pipelined at one per cycle, and a read after a write to the same
address returns the written data. An access with both ``mbist_wen`` and
``mbist_ren`` high is a write and gives no result.

A write to a coefficient buffer (sel 0 to 2) takes the half-word mask
``mbist_bm`` sampled with it. Bit 0 enables the low 32 data bits and bit
1 the high 32, and a half whose bit is 0 keeps its stored data, so a
march can find a mask pin stuck at either value. Writes to the residual
buffers and the code FIFO ignore ``mbist_bm`` and write whole words.

=====  ==================  ============  ===========
sel    Memory              Words         Data bits
=====  ==================  ============  ===========
0      Y coefficients      1,024         64
1      Co coefficients     1,024         64
2      Cg coefficients     1,024         64
3      Y residuals         512           64
4      Co residuals        512           64
5      Cg residuals        512           64
6      code FIFO           256           32 (bits 31:0)
7      none                              reads give 0
=====  ==================  ============  ===========

Address bits above a memory's size are ignored, and unused data bits
read as 0. While a tile is in progress, accesses are dropped with E6 and
give no ``mbist_rvalid``, and so is an access taken in the cycle in which
a start pixel is accepted. Counting ``clk`` edges of a core reset as in
section 2.2, accesses sampled from edge 1 on are dropped without E6, and
the first access taken after the reset is one sampled at the first edge
after release edge 3. A write sampled at the edge before edge 1 is not
done either, and a read result that would appear after edge 3 or a later
edge is lost. A start pixel sampled at the same edge as, or after, an
edge that samples ``mbist_en`` high is refused with E2. Memory contents
are undefined after test access, and the next tile overwrites them.

11. Units
=========

11.1 Hierarchy
--------------

Module names are the file names in ``rtl/``. The sizing parameter
``LANES`` gives the column lanes per component, 2 or 4. It is set at
the top, ``dabchick_enc``, which passes it to the three slices, to the
value whose synthesized cell count comes nearest the planned 32,000
cells. Four lanes give 44,810 cells and two give 39,538, so 2 is built.

=====================  ==========================================  ==========================================  ==========
Module                 Instance                                    Function                                    Clock gate
=====================  ==========================================  ==========================================  ==========
``dabchick_enc``       top                                         ports, reset synchronizers, test pipelines  no
``pixel_chain``        ``u_pix_chain``                             four stages, tap at stage 2                 no
``code_chain``         ``u_code_chain``                            four stages, insertion before stage 4       no
``tile_input``         ``u_tile_in``                               ID match, framing, errors, YCoCg-R          no
``tile_sequencer``     ``u_seq``                                   tile state, slice starts, flags, errors     no
``component_slice``    ``u_slice_y``, ``_co``, ``_cg``             one component's buffers and engines         per engine
``row_lift``           ``u_slice_*/u_row_lift``                    row passes, one coefficient per cycle       yes
``column_lane``        ``u_slice_*/u_lane[0..LANES-1]``            column lifting of one column                yes
``coef_port``          ``u_slice_*/u_coef_port``                   coefficient buffer arbitration              no
``rlgr_coder``         ``u_slice_*/u_coder``                       quantizer, RLGR1, residual bytes, packing   yes
``refine_pass``        ``u_slice_*/u_refine``                      upgrade passes                              yes
``word_merge``         ``u_words``                                 credits, one word per cycle into the FIFO   no
``code_fifo``          ``u_code_fifo``                             256-word FIFO with prefetch                 no
``cfg_regs``           ``u_cfg``                                   register port and register file             no
``cfg_sync``           ``u_cfg_sync``                              settings copy handshake and shadow          no
``sram_test_port``     ``u_mbist``                                 test access pipelines                       no
``sram_1024x64``       ``u_slice_*/u_coef_ram``                    coefficient buffer wrapper                  no
``sram_512x64``        ``u_slice_*/u_resid_ram``                   residual buffer wrapper                     no
``sram_256x32_2p``     ``u_code_fifo/u_ram``                       FIFO memory wrapper                         no
``clock_gate``         in each gated engine                        ``sg13g2_slgcp_1``                          no
``sync_2ff``           at each crossing                            two-stage synchronizer                      no
``reset_sync``         ``u_rst_sync``, ``u_cfg_rst_sync``, ...     two-stage reset synchronizer, bypass        no
=====================  ==========================================  ==========================================  ==========

11.2 Memory wrappers
--------------------

Each wrapper holds its macro, the falling-edge registers on every
address, data, mask and enable pin, and a rising-edge capture register
on the read data. A request presented in cycle t, from registers through
at most the port's arbitration mux, is sampled on the falling edge in
cycle t, performed by the macro at the rising edge that ends cycle t,
and its read data are in the capture register in cycle t+2. The capture
register keeps the last read data until the next read. ``A_DLY`` and
``B_DLY`` are tied to 1, every BIST pin is tied inactive, and the enable
pins are forced low while ``scan_en`` is high.

==================  ==========================================================================
Wrapper             Ports
==================  ==========================================================================
sram_1024x64        clk, scan_en, req, we, addr[9:0], wdata[63:0], wmask[63:0], rdata[63:0]
sram_512x64         clk, scan_en, req, we, addr[8:0], wdata[63:0], wmask[63:0], rdata[63:0]
sram_256x32_2p      clk, scan_en, wr_req, wr_addr[7:0], wr_data[31:0], rd_req, rd_addr[7:0],
                    rd_data[31:0]
==================  ==========================================================================

11.3 Component slice
--------------------

``component_slice`` has the parameters ``COMPONENT`` (0 Y, 1 Co, 2 Cg),
``LANES`` and ``CREDITS`` (8). Its ports are listed below. ``rst_n`` is
the core datapath reset, which changes only after a ``clk`` edge.

=======================  ====  =====  ==============================================================
Port                     Dir   Bits   Function
=======================  ====  =====  ==============================================================
clk, rst_n, scan_en      in    1      clock, datapath reset, scan enable of the clock gates
sample_valid             in    1      one transformed sample of this component
sample_first             in    1      with sample_valid: the first sample of a tile
sample                   in    9      signed sample, raster order, at most one per cycle
quant                    in    30     this component's quantizer fields
upgrade                  in    2      upgrade pass count
pass1_bits, pass2_bits   in    3      bits sent by each upgrade pass
inst_id                  in    2      tag ID
parity                   in    1      tag parity
word_valid               out   1      a tagged word, registered
word_data                out   32
word_credit              in    1      one more word may be sent
first_done               out   1      first pass stream complete, cleared by sample_first
done                     out   1      every stream complete, cleared by sample_first, 1 after reset
test_req                 in    1      SRAM test access, only while done is 1
test_mem                 in    1      0 coefficient buffer, 1 residual buffer
test_we                  in    1
test_addr                in    10
test_wdata               in    64
test_bm                  in    2      half-word write mask, coefficient buffer only
test_rvalid              out   1      read result, in cycle t+4 for a request in cycle t
test_rdata               out   64
=======================  ====  =====  ==============================================================

The settings inputs are stable from ``sample_first`` until ``done``.
The coefficient port registers its arbitrated request (enable, write,
address, data and mask) on the rising edge after its mux, beside the
buffer's pins, so that the half cycle ahead of the falling-edge
registers holds only a wire. Row and column reads therefore return three
cycles after their grant. Toward the residual buffer, the coder's writes
and the SRAM test request pass one more rising-edge register beside that
buffer before its mux. The slice starts with ``CREDITS`` credits after reset, sends a word only with
a credit, and gets one back with each ``word_credit`` pulse.

11.4 Coder and refiner
----------------------

``rlgr_coder`` and ``refine_pass`` sit in the slice. Each gates its own
clock while it is idle.

=======================  ====  =====  ==============================================================
rlgr_coder port          Dir   Bits   Function
=======================  ====  =====  ==============================================================
clk, rst_n, scan_en      in    1
start                    in    1      pulse: code the component now in the buffer
quant, inst_id, parity   in           as for the slice
level2_ready             in    1      subbands 3 to 5 are final
level3_ready             in    1      subbands 6 to 9 are final
rd_req, rd_addr          out   1, 10  coefficient word read, always granted
rd_data                  in    64     data of a read requested in cycle t, in cycle t+3
res_req, res_addr        out   1, 9   residual word write, always granted
res_wdata                out   64
word_valid, word_data    out   1, 32  tagged word
word_ready               in    1      the word is taken in a cycle with valid and ready
busy                     out   1      from start until the last word is taken
=======================  ====  =====  ==============================================================

``refine_pass`` has the same clock, reset, tag and word ports, with
``start``, ``pass`` (1 or 2), ``quant``, ``pass1_bits``, ``pass2_bits``,
a residual read port (``res_req``, ``res_addr``, ``res_rdata`` in cycle
t+2) and ``busy``.

11.5 Common cells
-----------------

=============  ==============================================  ==========================================
Module         Ports                                           Function
=============  ==============================================  ==========================================
clock_gate     clk, enable, scan_en, gclk                      ``sg13g2_slgcp_1``, enable latched low
sync_2ff       clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]          two flops in series, cleared by rst_n
reset_sync     clk, rst_n_in, test_mode, rst_n_out             two flops sampling rst_n_in; the port
                                                               itself while test_mode is 1
=============  ==============================================  ==========================================

12. Floorplan
=============

12.1 Outline
------------

The outline is a rectangle 1.6 times as wide as it is high, at 53%
utilization counting standard cells and macros over the core. The seven
macros take 1.338 mm2, as the table shows.

================================  ====  ==================  ===========
Macro                             Used  Size (um)           Area (mm2)
================================  ====  ==================  ===========
RM_IHPSG13_1P_1024x64_c2_bm_bist  3     784.48 x 336.46     0.792
RM_IHPSG13_1P_512x64_c2_bm_bist   3     784.48 x 191.34     0.450
RM_IHPSG13_2P_256x32_c2_bm_bist   1     702.83 x 136.97     0.096
Total                                                         1.338
================================  ====  ==================  ===========

The plan assumed about 0.60 mm2 of standard cells, which gave a die of
2419.2 x 1512.0 um. The full-size design needed more, so the outline was
derived from the placed area and then, at RTL freeze, from the routed
area. At two lanes it was derived again from the routed area of run
r011, where the standard cells take 1.167 mm2 after the ECO stage, so
the core is (1.167 + 1.338) / 0.53 = 4.727 mm2. The table gives the
frozen outline.

=========================  ======================  =====================
Item                       Value                   Rule
=========================  ======================  =====================
Die                        2770.08 x 1731.24 um    width 1.6 x height
Core                       2749.92 x 1716.12 um    454 rows of 3.78 um
Core margin                10.08 um x, 7.56 um y   site and row grid
Utilization                53.1%                   53%
Gap between strip macros   198.24 um               macros flush with edges
=========================  ======================  =====================

Three macros side by side need a core at least 2,375 um wide, that is
3 x 784.48 = 2,353.44 um of macros and two gaps of at least 10 um for
their 5 um halos, rounded up. The frozen core is 2,749.92 um wide, so it
holds with 375 um to spare.

12.2 Regions
------------

The SRAMs form two strips along the long edges, with one logic band of
about 1,188 um between them. Each slice's two memories face the band from
above and below its own x range, so its traffic stays vertical and
local. The regions are listed from north to south.

=================  ==========================================================
Region             Contents, west to east
=================  ==========================================================
North strip        Y, Co and Cg residual buffers, R0, pins facing the band
Band, top          residual ports and refiners under their memories, register
                   file and test port under the north pins
Band, middle       chain channel of about 90 um across the whole width, tile
                   input at stage 2, coders, sequencer, clock root, code FIFO
                   macro beside stage 3 in the east
Band, bottom       row lifting, coefficient ports and lanes under their
                   coefficient buffers
South strip        Y, Co and Cg coefficient buffers, MX, pins facing the band
=================  ==========================================================

The first and last chain stages stand at the west and east edges and the
middle stages about a third of the width apart, and the chain pins sit on
Metal3 in the chain channel on both edges at equal offsets. The SRAM pin
registers are fixed on the rows along each macro's pin edge by the flow.
The north pins are spread over the width of all three north macros, so
that the 244 signals cross the north strip on TopMetal1 between the
supply straps, which are placed first.

13. Clock and power
===================

The clock enters at the north centre, crosses the north strip on
TopMetal1 to a root buffer at the top of the band, and runs as a trunk to
the middle of the chain channel, then as a balanced tree along the band.
Targets at the slow corner are 2.7 ns insertion delay and 0.6 ns skew
over registers and SRAM clock pins, with port registers within 0.4 ns of
each other. Leaves drive 8 loads at most, the Liberty fanout limit. The
falling-edge registers of a memory share the leaves of its clock pin.

The grid has Metal1 followpins, Metal5 horizontal straps over the SRAMs
joining their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and
TopMetal1 vertical straps over the whole block. The TopMetal1 straps are
the block's supply pins, and the chip reaches them from TopMetal2.
Signals route on Metal2 to TopMetal1. The static drop limit is 2% of the
supply on each of VDD and VSS, all of it at this level because the block
has no hardened partition.

14. Timing budgets
==================

14.1 Ports
----------

Budgets count from the mean clock arrival at the port registers. The
table derives the time left inside the block at the slow corner.

==================  ===========  ==========================================  =========
Path                Budget       Inside the block                            Left
==================  ===========  ==========================================  =========
West input          4.2 ns       9.433 - 4.2 - 0.28 uncertainty              4.95 ns
East output         5.1 ns       9.433 - 5.1 - 0.28 uncertainty              4.05 ns
Register port       8 ns each    20 - 8 - 0.5 uncertainty                    11.5 ns
Flags               4.7 ns       9.433 - 4.7 - 0.28 uncertainty              4.45 ns
==================  ===========  ==========================================  =========

Between two abutted instances the east output of one arrives at most
4.05 ns after its clock, inside the 4.2 ns that the west input of the next
assumes. The first and last chain stages therefore stand at the edges.

14.2 Memories
-------------

A coefficient-buffer read takes up to 7.35 ns in the slow tables. With
5% derate, 0.28 ns uncertainty and a scan flop's setup, about 1 ns is
left for the wire to the capture register, so that register sits within
about 20 um of its pin. The macros need 0.8 to 1.05 ns of hold on address
and data at the slow corner and have a negative setup, so address, data
and enables are launched by falling-edge registers beside the pins. This
gives about 4 ns of hold margin. The half cycle ahead of those registers
carries a wire from a rising-edge register beside the pins (coefficient
buffers), or at most a two-way mux from registers beside them (residual
buffers and FIFO). The flow fixes the pin registers, and the registers
that feed them directly, on the rows along each pin edge.

14.3 Coder loops
----------------

The parameter update (kp, which selects run or GR mode) and the unary
length update (krp, from which kr and w = u >> kr follow) feed back into
themselves every coefficient, so each is a loop with one register. Such a
loop bounds the clock period by its own delay (DSP Architecture
Optimization in MATLAB/Simulink Environment, section 2.2.1), and no
retiming removes it. Everything outside the two loops (quantizer shift,
magnitude, mapping, code assembly and packing) is retimed into stages
before and after them (the same document, section 3.1). Each lifting
stage adds three terms in carry-save form ahead of one carry-propagate
adder (section 3.3.2).
