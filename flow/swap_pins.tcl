# ============================================================================
# swap_pins.tcl    Bad input for the pin order: two pins swapped
# ============================================================================

# Reads FLOW_DATABASE, exchanges the pin shapes of the two ports in
# SWAP_PINS and writes SWAP_OUTPUT. The floorplan check must then fail on
# their order.

read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

set shapes {}
foreach name $::env(SWAP_PINS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "SWAP PINS FAIL: no port $name"
    exit 1
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "SWAP PINS FAIL: $name has no single pin shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend shapes [list $bterm [lindex $bpins 0] [$box getTechLayer] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
if {[llength $shapes] != 2} {
  puts "SWAP PINS FAIL: SWAP_PINS names [llength $shapes] ports, not two"
  exit 1
}

lassign $shapes first second
foreach shape $shapes {
  odb::dbBPin_destroy [lindex $shape 1]
}
foreach {to from} [list $first $second $second $first] {
  set bpin [odb::dbBPin_create [lindex $to 0]]
  $bpin setPlacementStatus PLACED
  odb::dbBox_create $bpin [lindex $from 2] {*}[lindex $from 3]
}
puts "swapped the pins of $::env(SWAP_PINS)"
write_db $::env(SWAP_OUTPUT)
