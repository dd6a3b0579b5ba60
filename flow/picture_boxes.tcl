# ============================================================================
# picture_boxes.tcl    Cell outlines of a placed block by unit
# ============================================================================

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

# One line a cell: class, unit, outline in database units. A fixed
# standard cell is an SRAM pin register.
set stream [open $::env(FLOW_BOXES) w]
set die [$block getDieArea]
puts $stream "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set class pinreg
  } else {
    set class cell
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  puts $stream "$class $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
