.. ===========================================================================
.. r019_eco_held_wires.rst    ECO of release 1.1 with held wires
.. ===========================================================================

=============================================
r019: ECO of release 1.1 with held wires
=============================================

``make eco-layout`` at commit 54a0002 in the clone of r018 (1.0.1 flow
stages up to date), then ``make FLOW_FROZEN=1 signoff-1-1
SIGNOFF_ARGS=--record`` from 11:07 UTC.

* Patch: 67 swept cells take copied gates of their master in place, one
  tie cell for the six new ``u_cfg_sync.holding`` flops; 130 new cells,
  15 removed, 200 kept nets with changed pins.
* Layout (30 min): 48 new cells moved to spots with free Metal2 over
  their pins, 8 repair buffers; routing of the patch's nets with every
  other wire held took two sessions (30 violations after the first, 17
  held nets released), 7 antenna diodes; 545 of 113,567 fill cells
  replaced.
* Sign-off command: cells added 138, removed 15, moved 0, resized 0,
  nets rerouted 369 (goal 400, met). 29 checks passed, ``frozen`` among
  them; ``drc`` open on TM2.c alone (``tool:``, 3,631 s); ``goals``
  failed only on the pending row of ``nets_rerouted``, under which
  nothing failed any more. Commit cb6d3be removes that row. The
  verdict was ``SIGNOFF FAIL`` for that row alone; the command was not
  run again.
* Timing figures of this run were not read into the docs; the README's
  table keeps those of r017.

``runs/eco_1_1_area_r019.png`` (``make eco-image``) shows the changed
area of this run's GDS, 110 of its 212 new cells in the window.
