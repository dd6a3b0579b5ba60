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

The views check now holds every figure to 3% of flat and ends with
``VIEWS CHECK FAIL`` between the index points (section 5).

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
Abutted pair, 0.28 ns skew         slack >= 0       pass
Models against flat, every figure  within 3%        miss (section 5)
Own checks and bad inputs          pass             pass
Sign-off verdict                   PASS             OPEN (TM2.c, tool)
=================================  ===============  ==================

5. Open items
=============

Two rows stand in ``signoff/pending`` for this release:

* ``dabchick_enc:drc:rule/TM2.c`` (``tool:``). TopMetal2 is the chip's
  layer over the macro, and the chip fills it. The sign-off command
  judges its density over the block alone, against the chip's global
  minimum. ``make top-layer-check`` stands in: the final GDS holds no
  shape on TopMetal2 or TopVia2. The chip's own density run judges the
  rule over the chip.
* ``views_check``, an own check unmet. The models are within 3% of flat
  timing at every index point, but between the index points, in run
  r020, the models of 1.0.1 have setup 3 / 7 / 37, hold 100 / 107 / 62,
  delays 0 / 0 / 0 and output transitions 57 / 148 / 221 figures beyond
  3% at slow / typ / fast. The setup and hold misses lie on figures
  under 150 ps and are at most 4.0 ps off; the worst transition is
  37.4 ps (6.6%) off, ``mbist_rdata[7]`` at 0.96 pF, fast (integration
  notes, section 6).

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

8. Release 1.1
==============

Release 1.1 adds the error-cause register ERROR at address 0x08, the
write-only clear mask ERROR_CLEAR at 0x09 and the count-out of refused
tiles, and VERSION reads 0xDAB0_0101 (specification, sections 2.2, 2.4
and 3.2; interface description, sections 2.3 and 4). ``flag_error`` is
the OR of the six cause bits and keeps its timing. For well-formed
traffic its one change is that a clear in the middle of a refused tile
is no longer undone by that tile's pixels. Both releases take the same
tiles.

1.1 is a functional ECO on the routed database of 1.0.1. Ports, pins,
pin order, outline, macros, power grid and the placement of every cell
that it keeps are those of 1.0.1; the sign-off command's ``frozen``
check holds the database to them, with the 15 removed cells named in
``signoff/dabchick_enc_1_1.frozen.toml``. The sources of 1.0.1 stay as
they are, and ``eco/release_1_1.patch`` holds the changes to the RTL,
the model and the benches, which the build applies to a copy.

8.1 Build
---------

``make signoff`` builds 1.0.1 and then 1.1 on it, and runs the sign-off
command on both side by side (``signoff/dabchick_enc.toml`` and
``signoff/dabchick_enc_1_1.toml``). The steps of 1.1 have targets of
their own.

========================  =============================================  ==================================
Target                    Step                                           Output
========================  =============================================  ==================================
``eco-source``            the patch applied to a copy of the sources     ``build/eco/source``
``eco-synth``             the flow's synthesis of the patched RTL        ``build/flow/results/.../eco_1_1``
``eco-patch``             netlists compared, matches proved, dead        ``build/eco/work/patch.tcl``,
                          logic swept, swept cells reused in place,      ``patch.json``, ``scan_chains.txt``
                          scan flops stitched
``eco-layout``            placement in free space with free Metal2       ``eco_1_1/6_final.odb``,
                          over the pins, repair of the patch's nets,     ``6_final.gds``
                          routing of the patch's nets with every other
                          wire held, fill, GDS
``checks-1-1``            own checks and views in the copy               ``build/eco/checks``
``signoff-1-1``           the sign-off command and the checks beside it  ``build/signoff/release_1_1``
``eco-image``             picture of the changed area                    ``build/eco/work/eco_area.png``
``eco-paths``             worst paths through the new and reused cells   ``build/eco/work/paths_*.txt``
========================  =============================================  ==================================

The layout step holds every wire that the patch does not need to change.
``flow/eco_functional.tcl`` places the new cells, moves each to the
nearest spot where a Metal2 track over each of its pins is free
(``flow/eco_access.tcl``), repairs the patch's nets, removes the wires of
the nets whose pins changed, routes them globally around the others, and
writes the database as DEF. ``flow/eco_route.tcl`` reads that DEF in a
session of its own, turns every other net into a special net whose
shapes are special wires, and routes only the patch's nets and repairs
their antennas. Where a held wire leaves the detailed router with
violations after 16 iterations, the held nets named in them are released
and the session starts again with them routed too, at most three times.
``flow/eco_splice.py`` takes the routed nets and the new diodes into the
patched DEF and checks that nothing else changed, and
``flow/eco_final.tcl`` reads it, puts the fill back and writes the
database. A DEF written from the start database and read back writes
the same DEF, byte for byte. The patch stage also lets a swept cell of a
copied gate's master, within 200 um of the gate's spot, take that gate
in place, so that the cell, its place and its output net are kept.

8.2 Views the chip takes again
------------------------------

``make checks-1-1`` writes the views of 1.1 into
``build/eco/checks/views``.

==============================  ==================================================
File                            Change from 1.0.1
==============================  ==================================================
``dabchick_enc.gds``            138 cells added and 15 removed (run r020), 545
                                fill and decap cells replaced around them, 369
                                nets routed again
``dabchick_enc.v``              the patched netlist
``dabchick_enc_CORNER.lib``     timing models of the ECO's database
``dabchick_enc_CORNER.spef``    parasitics of the ECO's database
``dabchick_enc_func.sdc``,      the pin lists of the two reset-bypass exceptions
``dabchick_enc_shift.sdc``      hold the 42 new flops; budgets unchanged
``dabchick_enc_scan.stil``      chain 2 has 1,402 flops and chain 7 has 268
                                (integration notes, section 3.3)
``scan_chains.txt``             the chain order of the ECO, in its results folder
==============================  ==================================================

The LEF view is equal to 1.0.1's byte for byte, antenna figures
included, and so are the pin order file, the outline and the power
feed. The integration notes change only in the chain table. A driver
reads ERROR to tell the causes apart and writes ERROR_CLEAR to clear
the causes it has read (interface description, section 2.3).

8.3 Sign-off
------------

Run r020, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit a1c2db6 whose build folder began empty (``runs/r020_release_1_1.rst``),
rebuilt 1.0.1 with every recorded figure equal to r016's and built 1.1
on it. The sign-off command gave both ``SIGNOFF OPEN``, open on TM2.c
alone (``tool:``): 28 checks passed for 1.0.1 and 30 for 1.1, ``frozen``,
``rebuilt`` and ``goals`` among them. The ECO's goals are met: cells
added 138 (goal 1,400), removed 15 (700), moved 0 (0), resized 0 (20),
nets rerouted 369 (400).

=================================  =================  =================
Figure                             1.0.1, r020        1.1, r020
=================================  =================  =================
Setup, slow, func                  +0.342 ns          +0.284 ns
Setup, slow, shift                 +1.664 ns          +1.659 ns
Hold, fast, both modes             +0.071 ns          +0.064 ns
Clock insertion / skew, slow       2.087 / 0.410 ns   2.091 / 0.410 ns
Clock-pin slew, typical            90.8 ps            143.6 ps
Power, workload run (estimate)     66.80 mW           67.01 mW
Placed standard cells              57,721             57,851
Registers                          9,938              9,979
Cells added / removed / moved      n/a                138 / 15 / 0
Cells resized / nets rerouted      n/a                0 / 369
Abutted pair, hold at 0.28 ns      +0.010 ns          +0.007 ns
=================================  =================  =================

The margins of 1.0.1 are not all kept, and all stay within the
specification's limits. The record gives each loss with its path and
cause: 58 ps of setup at slow from a net on the worst path that gained
9 fF in the ECO's routing and a launch clock 9 ps later, 53 ps of
clock-pin slew from five new ``cfg_clk`` flops on a leaf 530 to 650 um
away, 7 ps of hold at fast on the path whose capture leaf takes two new
flops, and 3 ps of hold margin between abutted instances, whose cause
was not traced.

8.4 Open items of 1.1
---------------------

* ``views_check``, an own check unmet, as for 1.0.1 (section 5): between
  the index points, in run r020, the models of 1.1 have setup 3 / 6 /
  25, hold 92 / 86 / 37, delays 0 / 0 / 0 and output transitions 58 /
  148 / 221 figures beyond 3% at slow / typ / fast.
* ``dabchick_enc-1_1:drc:rule/TM2.c`` (``tool:``), as for 1.0.1 (section 5).
* The cause bits' crossing is checked for structure by the sign-off
  command and for timing by the bench's read-latency runs; no proof
  covers the bound of four ``cfg_clk`` edges.

9. Releases 1.0.2 and 1.1.1
===========================

Releases 1.0.2 and 1.1.1 are 1.0.1 and 1.1 with antenna diodes added on
the routed database. Their logic, ports, pins, pin order, outline,
macros and power grid are those of 1.0.1 and 1.1, and so is the place
of every cell but 226 inverters (``sg13g2_inv_1``: 222 that clock the
SRAM pin registers, three loads of the clock tree and one in logic),
which the legalization of the diodes moved by 0.5 to 34 um (median
18.5 um). The diodes take free sites, and
the nets that they join or whose cells moved are routed again. VERSION
reads as in 1.0.1 and 1.1. Run r021 built both at commit 9a8c8ca; the
commits after it change comments, documents and the printout of
``make antenna-gds-check`` only.

The GDS of 1.0.1 and 1.1 break the kit's antenna rule. Measured with
the deck of ``make antenna-gds-check`` on the GDS of 1.0.1 (rebuilt in
run r021 from its routed database), the cumulative ratio on TopMetal1
reaches 210 to 267 against 200 at the gates of eleven input ports,
``mbist_wdata[44]``, ``[45]``, ``[46]``, ``[48]``, ``[49]``, ``[54]``
and ``[63]``, ``reg_addr[3]`` to ``[5]`` and ``mbist_sel[2]``, and 200.8
at the gate of ``reg_we``; one inner gate (``u_slice_y.u_coder.rd_addr[8]``,
scan data input) stands at 201.0 from Metal2 up. ``check_antennas``
passes them, since it counts neither the pin of an input port nor the
gate's own Metal1, and the kit's antenna deck passes most of them, since
it counts a driver or diode on the net through whatever metal joins it.
1.1 is built on the routed database of 1.0.1 and keeps these nets.

9.1 Changes
-----------

* After the last repair of the routed database, ``flow/diodes.tcl`` puts
  a diode (``sg13g2_antennanp``) in the free site nearest to every gate
  on an input port's net, to every SRAM input pin and to every gate that
  an SRAM output drives, unless a diode already stands on the net within
  reach (50 um, and 100 um at the SRAMs, whose neighbouring rows the pin
  registers fill). In run r021 it added 101 diodes for the 198 gates
  on input port nets (97 already had one of the router's),
  2,016 for the 2,018 SRAM input pins and 416 for the gates on SRAM
  outputs: 2,533 in all, at most 43, 59 and 36 um from their gates
  (medians 3.5, 29.4 and 19.5 um).
* The antenna repair of that stage works to 90% of each layer's
  cumulative limit and checks at the limit itself, since the GDS deck
  adds the gate's own Metal1 to the sum, which ``check_antennas`` leaves
  out. In run r021 the repair added 64 diodes in two rounds, on 31 and
  then 3 nets.
* The ECO of 1.1.1 runs the diode step again after the patch's repair;
  it found every gate served and added none. Its routing repairs
  antennas to 90% of the limit as well.
* ``make antenna-gds-check`` joins the own checks of both releases: a
  stricter copy of the kit's antenna deck, made at run time, on the
  final GDS, where a driver or diode protects a gate only from the
  metal layer that joins them, and every marker fails. Its bad input,
  an inverter under a 20 x 20 um Metal2 plate whose diode joins only
  through Metal3, fails it, and passes the kit's own deck.

9.2 Views the chip takes again
------------------------------

==============================  ==================================================
File                            Change
==============================  ==================================================
``dabchick_enc.gds``            the diodes, and the routes of the nets that they
                                join
``dabchick_enc.v``              the diodes
``dabchick_enc.lef``            ``ANTENNADIFFAREA`` of at least 2.0154 um2 on
                                every connected input pin, and the new metal
                                figures of the input nets (integration notes, 6.1)
``dabchick_enc_CORNER.lib``     timing models of the new database
``dabchick_enc_CORNER.spef``    parasitics of the new database
==============================  ==================================================

The synthesized netlist, the scan chain order and the mode SDC files of
1.0.2 are those of 1.0.1 byte for byte (compared with 1.0.1 rebuilt from
the same routed database in run r021), and so are the pin order file,
the outline and the power feed. The LEF of 1.0.2 gives 22 pins by layer,
against 35 in 1.0.1, since the input nets were routed again with their
diodes and more of them now stay on the pin's layer and below, and 99
more input pins carry an
``ANTENNADIFFAREA``. The LEF of 1.1.1 holds the same pins with the same
statements as that of 1.0.2, in another order (the supply pins first).

9.3 Sign-off
------------

Run r021, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
whose build folder began empty (``runs/r021_antenna_diodes.rst``), built
1.0.2 and 1.1.1 on it and judged both. The sign-off command gave both
``SIGNOFF OPEN``, open on TM2.c alone (``tool:``): 28 checks passed for
1.0.2 and 30 for 1.1.1, ``frozen``, ``rebuilt`` and ``goals`` among
them. The ECO's goals are met: cells added 138 (goal 1,400), removed 15
(700), moved 0 (0), resized 0 (20), nets rerouted 371 (400). The own
checks passed on both releases, ``antenna-gds-check`` among them, and
every bad input failed its check.

=================================  ===============  ===============  ===============
Figure                             1.0.1, r020      1.0.2, r021      1.1.1, r021
=================================  ===============  ===============  ===============
Setup, slow, func                  +0.342 ns        +0.174 ns        +0.174 ns
Setup, slow, shift                 +1.664 ns        +1.596 ns        +1.596 ns
Hold, fast, both modes             +0.071 ns        +0.070 ns        +0.064 ns
Clock insertion / skew, slow       2.087 / 0.410    2.176 / 0.384    2.176 / 0.384
Clock-pin slew, typical            90.8 ps          90.3 ps          123.1 ps
Power, workload run (estimate)     66.80 mW         67.02 mW         67.22 mW
Placed standard cells              57,721           60,313           60,443
Static drop, VDD                   0.078%           0.088%           0.088%
Abutted pair, hold at 0.28 ns      +0.010 ns        +0.007 ns        +0.003 ns
GDS antenna check, gates over      13               0                0
=================================  ===============  ===============  ===============

The margins of 1.0.1 are not all kept, and all stay within the
specification's limits. The record gives each loss with its path and
cause where it was traced: 168 ps of setup at slow on the path to
``u_slice_y.u_resid_ram.req_q``, whose last net the detailed router
took around the new diode routes at the residual SRAM's pin edge
(95 fF for 70 fF), and 89 ps of clock insertion from the ``clk`` port
net, which takes its diode and was routed again (174 fF for 134 fF).
The losses in shift-mode setup and in the pair's hold margin were not
traced.

9.4 Open items of 1.0.2 and 1.1.1
---------------------------------

* ``views_check``, an own check unmet: between the index points, in run
  r021, the models of 1.0.2 have setup 3 / 5 / 12, hold 109 / 133 / 132,
  delays 4 / 0 / 2 and output transitions 59 / 158 / 220 figures beyond
  3% at slow / typ / fast, and those of 1.1.1 setup 3 / 4 / 12, hold
  117 / 90 / 102, delays 4 / 0 / 2 and output transitions 59 / 158 /
  220 (integration notes, section 6).
* ``dabchick_enc:drc:rule/TM2.c`` and ``dabchick_enc-1_1:drc:rule/TM2.c``
  (``tool:``), as for 1.0.1 (section 5).
* The cause bits' crossing of 1.1.1, as for 1.1 (section 8.4).
