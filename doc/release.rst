.. ===========================================================================
.. release.rst    Release notes of dabchick_enc
.. ===========================================================================

==========================
Dabchick-ENC Release Notes
==========================

1. Design
=========

Release 1.0 is the hard macro ``dabchick_enc`` on IHP SG13G2, a
64x64-tile progressive wavelet encoder for a 106 MHz core clock, with
two column lanes per component. The die is 2770.08 x 1731.24 um, and
four instances are abutted in a row. The ports and registers are given
in the interface description, and the use of the macro in a chip in the
integration notes.

Release 1.0 is commit ffd75a4, built from an empty build folder and
judged by run r015 from a clean checkout. The sign-off command's verdict
on it is ``SIGNOFF OPEN``: every check passes but one global density
rule, TopMetal2's (TM2.c), which stands in ``signoff/pending`` as a fault
of the command's judgement of a block (section 5). The specification
leaves TopMetal2 to the chip, and ``make top-layer-check`` stands in for
the rule. The release is made with that row open, and it is not a
``SIGNOFF PASS``.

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
clean build of run r015 ended with.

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
of the final GDS edge to edge and runs the kit's DRC across the seam,
and ``make top-layer-check`` finds no shape on TopMetal2 or TopVia2.
The views, the own checks and their bad inputs run beside the sign-off
command. In run r015 the flow took 92 minutes from an empty build
folder to the filled GDS on six threads, while a sign-off run of the
same design shared the machine, and the sign-off command's run took
65 minutes, nearly all of them in the kit's DRC deck (3,881 s).

4. Figures at sign-off
======================

The table gives the figures of run r015, a ``make signoff`` on a clean
clone of the release commit ffd75a4 (``runs/r015_release.rst``). The
README's table of targets and results gives the rest.

=================================  ===============  ==================
Figure                             Limit            r015
=================================  ===============  ==================
Setup, slow, func                  slack >= 0       +0.342 ns
Setup, slow, shift                 slack >= 0       +1.664 ns
Hold, fast, both modes             slack >= 0       +0.071 ns
Clock insertion, slow              <= 2.7 ns        2.087 ns
Clock skew, slow                   <= 0.6 ns        0.410 ns
Static drop, VDD and VSS           <= 2%            0.078%, 0.070%
Power, workload run (estimate)                      66.80 mW
Standard cells after ECO                            57,721, 1.161 mm2
DRC, main and extra rules          0                0
Density, Activ                     35% to 55%       36.38%
Density, TopMetal2                 25% minimum      0%, left to the chip
LVS, equivalence, bench            pass             pass
Views check, abutted pair          pass             pass
Own checks and bad inputs          pass             pass
Sign-off verdict                   PASS             OPEN (TM2.c, tool)
=================================  ===============  ==================

5. Open items
=============

One row stands in ``signoff/pending``:

* ``dabchick_enc:drc:rule/TM2.c`` (``tool:``). TopMetal2 is the chip's
  layer over the macro, and the chip fills it. The sign-off command
  judges its density over the block alone, against the chip's global
  minimum. ``make top-layer-check`` stands in: the final GDS holds no
  shape on TopMetal2 or TopVia2. The chip's own density run judges the
  rule over the chip.

The other open items and weaknesses are listed in the README under
Status.

6. Changes since the candidate of run r014
==========================================

* Decap cells fill the free space of every other row before detailed
  routing and again in the ECO (``flow/decap.tcl``), which took Activ
  from 33.48% to 36.38% of the die. The chip no longer makes up Activ
  for the macro.
* ``make top-layer-check`` and its bad input join the own checks.
* The synthesized netlist, the placed, clock-tree and globally routed
  databases and the scan chain order are those of r014, byte for byte. Timing equals r014's; the static drop on
  VSS rose from 0.066% to 0.070%, and power from 66.74 to 66.80 mW
  (estimates).

7. Release 1.0.1
================

Release 1.0.1 is commit 1bcfb87, judged by run r016, a ``make signoff``
on a clean clone whose build folder began empty (``runs/r016_release.rst``).
The layout is that of 1.0: the routed database and the netlist of r016
are equal byte for byte to those of r015, and the GDS and SPEF files
differ only in their dates. The mode SDC files are unchanged. 1.0.1
carries new views, checks and notes. The sign-off command's verdict is
again ``SIGNOFF OPEN`` on TM2.c alone, with 28 checks passed, and every
figure that it recorded equals r015's. The views check, the own checks
and all their bad inputs passed. The whole run took 2 hours 21 minutes.

The table lists the views that the chip takes again.

==============================  ==================================================
File                            Change
==============================  ==================================================
``dabchick_enc_CORNER.lib``     setup and hold tables hold the macro's own 5%
                                derates, and index points lie closer along the
                                input transitions (integration notes, 2.1 and 6)
``dabchick_enc.lef``            antenna figures on every signal pin (6.1)
``dabchick_enc_scan.stil``      new: the scan chains and the shift protocol (3.3)
==============================  ==================================================

The models must be timed as the integration notes, section 2.1, give:
the chip's 5% early and late cell-delay derates apply to the model's
delay arcs, and no check derate applies to the instance. Timed so, two
abutted instances agree with flat timing within 4 ps on the pixel chain,
and the tolerated skew between neighbours stays 0.28 ns, with 10 ps of
hold slack left at fast. The models of 1.0 read 45 ps of hold slack and
141 ps of setup slack that flat timing of the pair does not have.

The checks below are new, and each is seen to fail on its bad input.

========================  ===============================================================
Target                    Check
========================  ===============================================================
``views-check``           models against flat timing with the sign-off derates on both
``antenna-check``         the LEF view's antenna figures against the final database
``scan-sim``              now driven from the STIL view, with every SRAM enable held
                          low while ``scan_en`` is high (review item R7)
``sram-tie-check``        every tied SRAM pin of the final netlist at its value (R7)
``sequence-sim``          the power-up and scan-test sequences of the integration notes
                          on RTL and the final netlist, one tile compared
========================  ===============================================================

The sequence runs found three places where the integration notes were
imprecise, and section 3 now gives the release edges of the configuration
domain as the runs saw them and the point at which the clocks change
period in a scan test. No step of the sequences changed in effect.
