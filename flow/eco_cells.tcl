# ============================================================================
# eco_cells.tcl    Outlines of the cells that the ECO added or reused
# ============================================================================

# New cells are those that the start database lacks (fill aside); reused
# cells are start cells that took a copied gate of the patch
# (ECO_REUSED, one name a line, from the patch report).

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
set reused [dict create]
set in [open $::env(ECO_REUSED)]
while {[gets $in line] >= 0} {
  if {$line ne ""} {
    dict set reused $line 1
  }
}
close $in

set out [open $::env(ECO_CELLS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([dict exists $start [$inst getName]] && ![dict exists $reused [$inst getName]])
      || [string match sg13g2_fill_* $master]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $master \
               [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
