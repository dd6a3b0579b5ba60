# ============================================================================
# move_pin.tcl    Bad input for the floorplan check: one chain pin moved
# ============================================================================

# Reads FLOW_DATABASE, moves the pin of MOVE_PIN by MOVE_UM along its edge
# and writes MOVE_OUTPUT. The floorplan check must then fail on the pair.

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bterm [$block findBTerm $::env(MOVE_PIN)]
if {$bterm eq "NULL"} {
  puts "MOVE PIN FAIL: no port $::env(MOVE_PIN)"
  exit 1
}
set bpins [$bterm getBPins]
if {[llength $bpins] != 1} {
  puts "MOVE PIN FAIL: $::env(MOVE_PIN) has [llength $bpins] pins"
  exit 1
}
set box    [lindex [[lindex $bpins 0] getBoxes] 0]
set layer  [$box getTechLayer]
set shift  [expr {round($::env(MOVE_UM) * $dbu)}]
set coords [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBPin_destroy [lindex $bpins 0]
set bpin [odb::dbBPin_create $bterm]
$bpin setPlacementStatus PLACED
odb::dbBox_create $bpin $layer {*}$coords
puts "moved $::env(MOVE_PIN) by $::env(MOVE_UM) um on [$layer getName]"
write_db $::env(MOVE_OUTPUT)
