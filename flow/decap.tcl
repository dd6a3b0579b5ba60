# ============================================================================
# decap.tcl    Decap cells in every other row, before detailed routing
# ============================================================================

# The kit's global Activ density rule (AFil.g) asks for 35% of the die. The
# plain fill cells carry about 37% Activ over their outline (fill_8) and
# leave no room for Activ fill between their contacts, and with them the
# block reached 33.48% (run r014). The decap cells carry about 50%
# (decap_8) and 49% (decap_4). They go into the free row space here,
# before detailed routing, so that the router keeps its Metal1 clear of
# theirs: placed after routing, they break the kit's M1.b. Only the rows
# of even index (counted from the core's lower edge) keep them, so that
# every cell still has free sites within one row for the antenna diodes
# and hold buffers that later repairs add. The flow's fill cells take the
# rest after routing.
#
# Sourced by detailed routing (PRE_DETAIL_ROUTE_TCL) and by the ECO after
# its placement, both with no fill cells in the database.

set block  [ord::get_db_block]
set core_y [[$block getCoreArea] yMin]
set height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    utl::error FLW 950 "Fill or decap cells are present ([$inst getName]); decap.tcl expects none."
  }
}

# filler_placement fills each gap exactly, so the narrowest fill cells
# close what the decap cells leave, and are taken out again with the decap
# cells of the odd rows.
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(DECAP_GAP_CELLS)]

set kept 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set row [expr {([lindex [$inst getLocation] 1] - $core_y) / $height}]
  if {$row % 2 || [lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] < 0} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    incr kept
  }
}
if {$kept == 0} {
  utl::error FLW 951 "No decap cell was placed."
}

global_connect
check_placement -verbose
puts "Decap: $kept decap cells kept in even rows, $removed decap and gap cells taken out"
