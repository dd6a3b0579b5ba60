# ============================================================================
# eco_cells.tcl    Outlines of the cells that the ECO added
# ============================================================================

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start [dict create]
set dump [open $::env(ECO_START_DUMP)]
while {[gets $dump line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "I"} {
    dict set start [lindex $fields 1] 1
  }
}
close $dump

set out [open $::env(ECO_CELLS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start [$inst getName]] || [string match sg13g2_fill_* $master]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $master \
               [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
