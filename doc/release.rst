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

The candidate for the release is commit 707b6b4, built and judged by
run r014 from a clean checkout. The sign-off command's verdict on it is
``SIGNOFF OPEN``, because two global density rules stand in
``signoff/pending`` (section 5), so release 1.0 is not yet declared. The
candidate is what the chip can integrate against in the meantime.

2. Views
========

``make views`` writes the views below into ``build/views`` from the
final database. The integration notes, section 6, describe their
corners and limits, and section 7 those of their figures that are
estimates.

==============================  ==================================================
File                            Contents
==============================  ==================================================
``dabchick_enc.gds``            layout with the block's Activ and metal fill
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
command fails if any step failed. The table gives the lines that the
clean build of run r014 ended with.

======================  ===============================================  ==============================
Step                    Output                                           Last line
======================  ===============================================  ==============================
Flow to the ECO stage   ``build/flow/results/ihp-sg13g2/dabchick_enc/``
                        ``base_eco``
Sign-off command        ``build/signoff/full``                           ``SIGNOFF OPEN dabchick_enc``
Own checks              ``build/scan``, ``build/formal`` and the flow    ``OWN CHECKS PASS``
                        logs
Own checks, bad inputs  ``build/selftest``                               ``OWN CHECKS BAD-INPUT PASS``
Views and their check   ``build/views``, ``build/views/check``           ``VIEWS CHECK PASS``
======================  ===============================================  ==============================

``SIGNOFF_ARGS=--record`` writes the run's figures to
``runs/signoff.csv``, where the sign-off command compares them on later
runs. Among the own checks, ``make abutment-check`` places two instances
of the final GDS edge to edge and runs the kit's DRC across the seam.
The views, the own checks and their bad inputs run beside the sign-off
command. In run r014 the flow took 66 minutes to the filled GDS on six
threads, and the sign-off command's run took about 55 minutes, 54 of
them in the kit's DRC deck.

4. Figures at sign-off
======================

The table gives the figures of run r014, a ``make signoff`` on a clean
clone of the candidate commit 707b6b4 (``runs/r014_clean_signoff.rst``).
The README's table of targets and results gives the rest.

=================================  ===============  ==================
Figure                             Limit            r014
=================================  ===============  ==================
Setup, slow, func                  slack >= 0       +0.342 ns
Setup, slow, shift                 slack >= 0       +1.664 ns
Hold, fast, both modes             slack >= 0       +0.071 ns
Clock insertion, slow              <= 2.7 ns        2.087 ns
Clock skew, slow                   <= 0.6 ns        0.410 ns
Static drop, VDD and VSS           <= 2%            0.079%, 0.066%
Power, workload run (estimate)                      66.74 mW
Standard cells after ECO                            57,722, 1.161 mm2
DRC, main and extra rules          0                0
Density, Activ and TopMetal2       35%, 25%         33.48%, 0%
LVS, equivalence, bench            pass             pass
Views check, abutted pair          pass             pass
Own checks and bad inputs          pass             pass
Sign-off verdict                   PASS             OPEN (density)
=================================  ===============  ==================

5. Open items
=============

Two rows stand in ``signoff/pending``, and release 1.0 waits for the
first of them to close.

* Activ global density is 1.52% of the die short of the kit's minimum.
  The rows' filler cells leave no room for Activ fill, and decap cells
  placed before detailed routing would close it. Until then the chip
  must make up that Activ in its own area.
* TopMetal2 is the chip's layer over the macro, and the chip fills it.
  The sign-off command judges its density over the block alone.

The other open items and weaknesses are listed in the README under
Status.
