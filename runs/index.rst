.. ===========================================================================
.. index.rst    Table of flow and bench runs
.. ===========================================================================

=================
Dabchick-ENC Runs
=================

1. Table
========

Each row is one run that decided something. Timing is at the slow corner
in mode ``func`` with 5% OCV and the locked uncertainty. Hold, overflow
and DRC count are given from the stage that measures them on. Cell area
is the standard-cell area at the stage reached.

=====  ========  ==============  ========  ========  ========  ========  =====  ===========  ===============================
Run    Commit    Stage reached   WNS ns    TNS ns    Hold ns   Overflow  DRC    Cells mm2    Record
=====  ========  ==============  ========  ========  ========  ========  =====  ===========  ===============================
r001   c561eee   detail place    -2.84     -206.75   n/a       n/a       n/a    1.516        ``r001_first_placement.rst``
r002   2300292   bench (Yosys)   n/a       n/a       n/a       n/a       n/a    n/a          ``r002_synthesis_mismatch.rst``
r003   a381a09   detail place    -2.07     -72.96    n/a       n/a       n/a    1.175        ``r003_outline_and_buffers.rst``
r004   be2b037   detail place    +0.062    -42.19    n/a       n/a       n/a    1.180        ``r004_placement_met.rst``
base   be2b037   GDS             met       0         -0.020    0         0      1.26         ``r005_first_complete_pass.rst``
next   bda3558   GDS             -0.041    n/a       +0.013    0         0      1.258        ``r005_first_complete_pass.rst``
fix    1797ed0   GDS             +0.158    0         +0.011    0         0      n/a          ``r007_electrical_repair.rst``
r008   9c21757   sign-off        met       n/a       -0.002    0         n/f    1.280        ``r008_clean_make_signoff.rst``
r009   98adfa9   sign-off PASS   +0.329    0         +0.010    0         0      1.281        ``r009_signoff_pass.rst``
r010   7d8cacf   sign-off PASS   +0.326    0         +0.051    0         0      1.281        ``r010_views.rst``
r011   a47262c   ECO             +0.145    0         +0.028    0         0      1.167        ``r011_two_lanes.rst``
r012   9b82c02   ECO             +0.303    0         +0.041    0         0      1.161        ``r012_closure.rst``
r013   9a759b2   ECO, fill       +0.342    0         +0.071    0         0      1.161        ``r013_working_build.rst``
r014   707b6b4   sign-off OPEN   +0.342    0         +0.071    0         2      1.161        ``r014_clean_signoff.rst``
r015   ffd75a4   sign-off OPEN   +0.342    0         +0.071    0         1      1.161        ``r015_release.rst``
r016   1bcfb87   sign-off OPEN   +0.342    0         +0.071    0         1      1.161        ``r016_release.rst``
r017   da57530   1.0.1 OPEN      +0.342    0         +0.071    0         1      1.161        ``r017_release_1_1.rst``
r017   da57530   1.1 FAIL        +0.302    0         +0.061    0         1      1.165        ``r017_release_1_1.rst``
r018   310b7a7   1.0.1 OPEN      +0.342    0         +0.071    0         1      1.161        ``r017_release_1_1.rst``
r018   310b7a7   1.1 OPEN        +0.302    0         +0.061    0         1      1.165        ``r017_release_1_1.rst``
r019   54a0002   1.1 FAIL        n/r       n/r       n/r       0         1      n/r          ``r019_eco_held_wires.rst``
r020   a1c2db6   1.0.1 OPEN      +0.342    0         +0.071    0         1      1.161        ``r020_release_1_1.rst``
r020   a1c2db6   1.1 OPEN        +0.284    0         +0.064    0         1      1.165        ``r020_release_1_1.rst``
r021   9a8c8ca   1.0.2 OPEN      +0.174    0         +0.070    0         1      1.176        ``r021_antenna_diodes.rst``
r021   9a8c8ca   1.1.1 OPEN      +0.174    0         +0.064    0         1      1.179        ``r021_antenna_diodes.rst``
=====  ========  ==============  ========  ========  ========  ========  =====  ===========  ===============================

The RTL freeze and the outline derived from ``next`` are recorded in
``r006_rtl_freeze.rst``, and the two-lane outline derived from r011 in
``r011_two_lanes.rst``. Timing of r011 to r013 is the sign-off
command's, run with ``--only timing`` on the ECO database. The DRC count
of r013 is the ECO router's, and the sign-off command's DRC with the
density rules is in its record. Run ``r002`` was a bench run on the
synthesized RTL and has no layout figures. Runs r008 to r010 are whole
``make signoff`` runs from a clean checkout, and so is r014, whose
clone built its flow stages at an earlier commit with the same stage
inputs. In r008 the DRC deck had not finished (n/f) when the machine
stopped, and r009 and r010 passed every check. The DRC count of r014 is
the two global density rules that stood open. Run r015 is release 1.0,
a whole ``make signoff`` from a clean checkout whose build folder began
empty; its DRC count is the TopMetal2 density rule (TM2.c), listed open
as a fault of the sign-off command's judgement of a block.
Run r016 is release 1.0.1, made the same way, with the routed database
of r015 byte for byte and its DRC count the same TopMetal2 rule.
Run r017 is a whole ``make signoff`` from a clean checkout whose build
folder began empty, which rebuilt release 1.0.1 with every recorded
figure equal to r016's and built release 1.1 on it as a functional ECO;
its two rows are the two sign-off configurations. The DRC count of 1.1
is the same TopMetal2 rule, which failed there because its pending row
named only the configuration of 1.0.1. Run r018 is the same command in
the same clone at commit 310b7a7, with its flow stages up to date; its
sign-off run of 1.1 was killed for lack of memory and repeated alone,
which gave its row; the DRC count is TM2.c, now pending for 1.1 too.
Run r020 is a whole ``make signoff`` from a clean clone whose build
folder began empty on a new machine; it rebuilt 1.0.1 with every
recorded figure equal to r016's and built and judged 1.1 with the held
wires of r019, the first recorded ``SIGNOFF OPEN`` of 1.1 with every
goal met. Its DRC count is TM2.c in both rows. ``runs/signoff.csv``
held the figures that the sign-off command wrote in r020 for both
releases (``SIGNOFF_ARGS=--record``). Run r021 built releases 1.0.2 and
1.1.1, with antenna diodes on the routed database, from a clean clone
whose build folder began empty at commit 2865c3e, with the ECO stage
and every step after it run again at commit 9a8c8ca; its sign-off run
of 1.1.1 was killed for lack of memory and repeated alone, which gave
its row. Its DRC count is TM2.c in both rows, and ``runs/signoff.csv``
holds the figures that it wrote for both releases.
