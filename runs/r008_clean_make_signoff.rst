.. ===========================================================================
.. r008_clean_make_signoff.rst    First make signoff from a clean checkout
.. ===========================================================================

=========================================
r008: First make signoff, Clean Checkout
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
9c21757 with an empty build folder, on the frozen outline. It rebuilt
the design from synthesis to GDS (about 45 minutes on 6 threads) and
then ran the sign-off command in full. The machine stopped while the
kit's DRC deck was still running its extra rule sets, so drc, gatesim,
goals, the record and the verdict were not seen, and the own checks did
not run. No figure of this run is in ``runs/signoff.csv``.

1. Results
==========

Flow figures are from the flow's final report, check results from the
sign-off command's output as it ran.

=================================  ========================================
Figure                             Value
=================================  ========================================
Standard-cell area (with fill)     1.280 mm2
Macro area                         1.338 mm2
Core, die                          4.908 mm2, 4.986 mm2
Utilization                        53.35%
Flow report, worst setup           -0.20 ns (recovery from
                                   ``datapath_rst_q`` in the flow's own
                                   SDC; sign-off's recovery passed)
=================================  ========================================

Passed: lock, design, size, structure, bench, antenna, placement, equiv,
parasitics, corners, grid, crossings, coverage, exceptions, constrained,
clocks, sdc, macros, routing, power, mutants, ir, rtl and lvs.

Failed:

- ``electrical``: three pins over the slew limit at the slow corner, the
  worst ``_63431_/S`` at 2.609 ns against 2.507 ns, and a
  ``sg13g2_nand4_1`` (``_36903_``) driving 580 um of wire.
- ``slack``: hold at the fast corner, -0.002 ns from ``mbist_wdata[11]``
  to ``u_mbist.wdata_q[11]``, 2 endpoints, in both modes.

Not seen: drc (the extra rule sets ran over 22 minutes and had not
finished), gatesim, goals and the verdict.

2. What followed
================

Both failures are small and lie on a routed database that otherwise
passed, so they were taken to a scripted ECO stage on the routed
database (``make eco``, ``flow/eco.tcl``) instead of another run from
the clock tree. On a copy of this run's routed database the ECO changed
179 cells, rerouted 132 nets with no router DRC and no antenna left,
inserted 30 hold buffers and 8 slew buffers, and sign-off's slack
(39 of 39 items), electrical (19 of 19), routing, antenna, clocks and
placement checks then passed on it (``--only``, output
``build/signoff/eco1``). Run r009 repeats the whole ``make signoff``
from a clean checkout with the ECO stage in it.
