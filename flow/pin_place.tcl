# ============================================================================
# pin_place.tcl    Chain pins west and east, all others north
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

# ----------------------------------------------------------------------------
# Chain pins
# ----------------------------------------------------------------------------

# West inputs and their east partners share one offset each, stacked on
# Metal3 across the middle of the band between the two SRAM strips.
set band_low  [$die yMin]
set band_high [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [[$block getCoreArea] yMin]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {[$box yMax] == [[$block getCoreArea] yMax]} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

set west_ports [lsort -dictionary [lsearch -all -inline -glob $signal_ports west_*]]
set chain_pitch [expr {3 * [[$tech findLayer Metal3] getPitchY]}]
set chain_span  [expr {([llength $west_ports] - 1) * $chain_pitch}]
set chain_first [expr {($band_low + $band_high - $chain_span) / 2}]
set chain_first [expr {$chain_first - $chain_first % [[$tech findLayer Metal3] getPitchY]}]

set west_x [microns [$die xMin]]
set east_x [microns [$die xMax]]
set offset 0
foreach west $west_ports {
  set east "east_[string range $west 5 end]"
  if {[lsearch -exact $signal_ports $east] < 0} {
    utl::error FLW 910 "Port $west has no east partner $east."
  }
  set y [microns [expr {$chain_first + $offset * $chain_pitch}]]
  place_pin -pin_name $west -layer Metal3 -location [list $west_x $y] -pin_size {1.0 0.3} -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $east_x $y] -pin_size {1.0 0.3} -force_to_die_boundary
  incr offset
}
if {[llength [lsearch -all -glob $signal_ports east_*]] != [llength $west_ports]} {
  utl::error FLW 911 "East and west chain pins differ in number."
}

# ----------------------------------------------------------------------------
# North tracks
# ----------------------------------------------------------------------------

# North pins cross the residual SRAMs on TopMetal1, because Metal1 to
# Metal4 are blocked over them and Metal5 carries their supply straps. A
# track is free when no supply strap lies within a spacing of the pin.
set top_layer   [$tech findLayer TopMetal1]
set pin_width   [$top_layer getWidth]
set pin_spacing [$top_layer getSpacing]
set pin_pitch   [expr {$pin_width + $pin_spacing}]

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $top_layer} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
if {![llength $straps]} {
  utl::error FLW 912 "No TopMetal1 supply straps found; the grid must come first."
}

set free_tracks {}
set track [expr {$pin_pitch / 2}]
while {$track + $pin_pitch / 2 <= [$die xMax]} {
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if {$track + $pin_width / 2 + $pin_spacing > $low && $track - $pin_width / 2 - $pin_spacing < $high} {
      set clear 0
      break
    }
  }
  if {$clear && $track - $pin_pitch >= [$die xMin]} {
    lappend free_tracks $track
  }
  set track [expr {$track + $pin_pitch}]
}

# The clock takes the free track nearest the centre, and two tracks on
# each side stay empty for its route across the north strip.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_index 0
for {set i 0} {$i < [llength $free_tracks]} {incr i} {
  if {abs([lindex $free_tracks $i] - $centre) < abs([lindex $free_tracks $clock_index] - $centre)} {
    set clock_index $i
  }
}
set clock_track [lindex $free_tracks $clock_index]
set free_tracks [lreplace $free_tracks [expr {$clock_index - 2}] [expr {$clock_index + 2}]]

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------

# Chains on clk are vertical strips of the core from west to east in the
# order of their index, and each starts and ends at the top of its strip.
# Its scan_in and scan_out take the free tracks nearest the strip centre.
# The chain on cfg_clk stays in the centre beside the register file.
set scan_clocks {
  clk     {0 1 2 3 4 5 6}
  cfg_clk {7}
}

proc nearest_track {tracks target} {
  set best 0
  for {set i 0} {$i < [llength $tracks]} {incr i} {
    if {abs([lindex $tracks $i] - $target) < abs([lindex $tracks $best] - $target)} {
      set best $i
    }
  }
  return $best
}

set core        [$block getCoreArea]
set scan_tracks [dict create]
dict for {clock chains} $scan_clocks {
  set strip [expr {double([$core dx]) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    set target [expr {$clock eq "clk" ? [$core xMin] + ($index + 0.5) * $strip : $centre}]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {[lsearch -exact $signal_ports $port] < 0} {
        utl::error FLW 915 "Scan port $port is missing."
      }
      set i [nearest_track $free_tracks $target]
      dict set scan_tracks $port [lindex $free_tracks $i]
      set free_tracks [lreplace $free_tracks $i $i]
    }
    incr index
  }
}
set scan_ports [lsearch -all -inline -regexp $signal_ports {^scan_(in|out)\[}]
if {[llength $scan_ports] != [dict size $scan_tracks]} {
  utl::error FLW 916 "[llength $scan_ports] scan data ports, but [dict size $scan_tracks] are placed."
}

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------

# West to east: test inputs, configuration side and resets in the centre
# around the clock, then flags and test outputs.
set north_groups {
  scan_en test_mode mbist_en mbist_sel* mbist_addr* mbist_wen mbist_ren mbist_bm* mbist_wdata*
  rst_n cfg_rst_n cfg_clk reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*
  flag_* mbist_rvalid mbist_rdata*
}

set north_ports {}
foreach pattern $north_groups {
  foreach port [lsort -dictionary [lsearch -all -inline -glob $signal_ports $pattern]] {
    if {[lsearch -exact $north_ports $port] < 0} {
      lappend north_ports $port
    }
  }
}
foreach port $signal_ports {
  if {$port ne "clk" && ![string match west_* $port] && ![string match east_* $port] \
      && ![dict exists $scan_tracks $port] && [lsearch -exact $north_ports $port] < 0} {
    utl::error FLW 913 "Port $port belongs to no north group."
  }
}
if {[llength $north_ports] > [llength $free_tracks]} {
  utl::error FLW 914 "[llength $north_ports] north pins need more than [llength $free_tracks] free TopMetal1 tracks."
}

set north_y   [microns [$die yMax]]
set pin_size  [list [microns $pin_width] [microns [expr {2 * $pin_pitch}]]]

place_pin -pin_name clk -layer TopMetal1 -location [list [microns $clock_track] $north_y] \
  -pin_size $pin_size -force_to_die_boundary

# Spread evenly over every free track, so the pins cover all three
# residual SRAMs rather than crowding the centre one.
set count [llength $north_ports]
set slots [llength $free_tracks]
for {set i 0} {$i < $count} {incr i} {
  set x [lindex $free_tracks [expr {int(($i + 0.5) * $slots / $count)}]]
  place_pin -pin_name [lindex $north_ports $i] -layer TopMetal1 \
    -location [list [microns $x] $north_y] -pin_size $pin_size -force_to_die_boundary
}

dict for {port x} $scan_tracks {
  place_pin -pin_name $port -layer TopMetal1 -location [list [microns $x] $north_y] \
    -pin_size $pin_size -force_to_die_boundary
}

puts "Pins: [llength $west_ports] chain pairs, $count north pins on $slots free tracks,\
  [dict size $scan_tracks] scan pins above their strips, clk at [microns $clock_track]"
