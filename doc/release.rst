.. ===========================================================================
.. release.rst    Release note of dabchick_enc 1.0
.. ===========================================================================

=========================
Dabchick-ENC Release 1.0
=========================

1. Design
=========

Release 1.0 is the hard macro ``dabchick_enc`` on IHP SG13G2, a
64x64-tile progressive wavelet encoder for a 106 MHz core clock, with
two column lanes per component. The die is 2770.08 x 1731.24 um, and
four instances are abutted in a row. The ports and registers are given
in the interface description, and the use of the macro in a chip in the
integration notes.

The release commit and the run that signs it off are entered in section
4 once that run is recorded.

2. Views
========

``make views`` writes the views below into ``build/views`` from the
final database. The integration notes, section 5, describe their
corners and limits, and section 6 those of their figures that are
estimates.

==============================  ==================================================
File                            Contents
==============================  ==================================================
``dabchick_enc.gds``            layout with the block's metal fill
``dabchick_enc.lef``            abstract, pins and obstructions by layer
``dabchick_enc.v``              netlist with antenna diodes, without fill
``dabchick_enc_slow.lib``       timing model, slow corner
``dabchick_enc_typ.lib``        timing model, typical corner
``dabchick_enc_fast.lib``       timing model, fast corner
``dabchick_enc_slow.spef``      parasitics, nominal extraction scaled by 1.12
``dabchick_enc_typ.spef``       parasitics, nominal extraction
``dabchick_enc_fast.spef``      parasitics, nominal extraction scaled by 0.88
``dabchick_enc_func.sdc``       constraints of normal operation
``dabchick_enc_shift.sdc``      constraints of scan shift
==============================  ==================================================

The chip also receives the files of the repository below.

==============================  ==================================================
File                            Contents
==============================  ==================================================
``doc/interface.rst``           ports, budgets, registers, flags
``doc/integration.rst``         arraying, resets, test, power, views
``doc/plan.rst``                specification
``flow/dabchick_enc.pins``      published pin order by edge and group
==============================  ==================================================

The order of the scan chains is not among the views. The flow writes it
to ``scan_chains.txt`` in the ECO results folder
(``build/flow/results/ihp-sg13g2/dabchick_enc/base_eco``), and it must be
handed over beside them.

3. Build
========

The macro is built and signed off from a clean checkout with one
command. ``PDK_ROOT`` must point to the kit, and the tools listed in the
README must be installed.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

The command takes the flow from synthesis to the ECO stage, runs the
sign-off command on the result, then the project's own checks and each
of them on its bad input, and last writes and checks the views. After
the flow every step runs whatever the verdict of the one before, and the
command fails if any step failed. The table gives the lines that a clean build ends
with.

======================  ===============================================  ==============================
Step                    Output                                           Last line
======================  ===============================================  ==============================
Flow to the ECO stage   ``build/flow/results/ihp-sg13g2/dabchick_enc/``
                        ``base_eco``
Sign-off command        ``build/signoff/full``                           ``SIGNOFF PASS dabchick_enc``
Own checks              ``build/scan``, ``build/formal`` and the flow    ``OWN CHECKS PASS``
                        logs
Own checks, bad inputs  ``build/selftest``                               ``OWN CHECKS BAD-INPUT PASS``
Views and their check   ``build/views``, ``build/views/check``           ``VIEWS CHECK PASS``
======================  ===============================================  ==============================

``SIGNOFF_ARGS=--record`` writes the run's figures to
``runs/signoff.csv``, where the sign-off command compares them on later
runs. ``make abutment-check`` then places two instances of the final GDS
edge to edge and runs the kit's DRC across the seam, and it is not part
of ``make signoff``. In run r009 the flow took about 40 minutes to the
GDS, and in run r010 the kit's DRC deck took 63 minutes of the sign-off
command's run.

4. Figures at sign-off
======================

This section will hold the figures of the run that signs off the
release. Until that run is recorded it gives those of run r012 at
commit 9b82c02, the last two-lane run, which stopped at the ECO stage
and was timed by the sign-off command alone (``--only timing``). They
are to be replaced.

===========================  ===========  ===========
Figure                       Limit        r012
===========================  ===========  ===========
Setup, slow, func            slack >= 0   +0.303 ns
Setup, slow, shift           slack >= 0   +1.618 ns
Hold, fast                   slack >= 0   +0.041 ns
Clock insertion, slow        <= 2.7 ns    2.130 ns
Clock skew, slow             <= 0.6 ns    0.402 ns
Standard cells, after ECO                 1.161 mm2
Utilization                  53%          53.0%
Constrained                  pass         pass
===========================  ===========  ===========

The README's table of targets and results names the run and commit of
every figure, and it is updated with the release run.

5. Open items
=============

The open items of the design are listed in the README under Status,
and none is listed in ``signoff/pending``. Before release the items below
must be closed by a recorded run of the release commit.

* ``make signoff`` with ``SIGNOFF PASS`` and every own check and the
  views check passed, on the two-lane design.
* ``make abutment-check`` on the two-lane GDS.
* The kit's density rules on the final GDS with its fill.
