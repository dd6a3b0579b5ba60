.. ===========================================================================
.. r002_synthesis_mismatch.rst    Bench failure on the synthesized RTL
.. ===========================================================================

==========================================
r002: Bench Failure on the Synthesized RTL
==========================================

The mutant check simulates the design as Yosys reads it. With no mutant
switched on, every bench run failed, while the same runs passed on the
RTL::

  BENCH FAIL cycle 6322: rate24 stream (comp 0, pass 0) word 0: expected 809fffe7, got 809fffe0

1. Diagnosis
============

The design was translated by Yosys with chosen modules kept as RTL, and
the bench was run on each mix. Keeping ``row_lift`` as RTL cleared the
first-pass words, and keeping ``rlgr_coder`` as well cleared the upgrade
passes. Both modules wrote a word lane through a part-select whose index
is a signal, on the left of a non-blocking assignment::

  res_wdata[8*residual_byte +: 8] <= residual;
  pack_s[16*slot +: 16] <= pair_s;

The front end translated these writes differently from the simulator,
so the synthesized netlist would have coded wrong residual bytes and
wrong level-2 and level-3 rows.

2. Fix
======

Each lane is now written with a constant select under a condition on the
lane number. The table gives the bench runs before and after.

=====================  ================  ===============
Design under test      Before (2300292)  After (2856a6e)
=====================  ================  ===============
RTL                    8 of 8 pass       8 of 8 pass
RTL as Yosys reads it  0 of 8 pass       8 of 8 pass
=====================  ================  ===============

The coding rule now stands for all RTL: no part-select or bit-select with
a signal index on the left of an assignment.
