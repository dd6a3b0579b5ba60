# ============================================================================
# pin_place.tcl    Pins in the published order, chains west and east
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
# Pin order
# ----------------------------------------------------------------------------

set order_file [file join [file dirname [file normalize [info script]]] dabchick_enc.pins]
if {![file readable $order_file]} {
  utl::error FLW 917 "Pin order $order_file cannot be read."
}
set stream [open $order_file]
set order_lines [split [read $stream] "\n"]
close $stream

set pin_edge   [dict create]
set pin_layer  [dict create]
set edge_ports [dict create west {} east {} north {}]
set line_number 0
foreach line $order_lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(?:\[([0-9]+)(?::([0-9]+))?\])?\s+(west|east|north)\s+(\S+)\s+\S} \
        $line -> base first last edge layer]} {
    utl::error FLW 918 "Pin order line $line_number is not understood: $line"
  }
  if {[$tech findLayer $layer] eq "NULL"} {
    utl::error FLW 919 "Pin order line $line_number names layer $layer, which the kit lacks."
  }

  # Bits in the order written, so [7:0] runs from bit 7 down
  if {$first eq ""} {
    set names [list $base]
  } else {
    scan $first %d first
    if {$last eq ""} {
      set last $first
    }
    scan $last %d last
    set step  [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
  }

  foreach name $names {
    if {[dict exists $pin_edge $name]} {
      utl::error FLW 906 "Pin order line $line_number names $name a second time."
    }
    if {[lsearch -exact $signal_ports $name] < 0} {
      utl::error FLW 907 "Pin order line $line_number names $name, which the design lacks."
    }
    dict set pin_edge  $name $edge
    dict set pin_layer $name $layer
    dict lappend edge_ports $edge $name
  }
}
foreach port $signal_ports {
  if {![dict exists $pin_edge $port]} {
    utl::error FLW 913 "Port $port is not in the pin order."
  }
}

# One layer per edge
dict for {edge ports} $edge_ports {
  set layers [lsort -unique [lmap port $ports {dict get $pin_layer $port}]]
  if {[llength $layers] != 1} {
    utl::error FLW 908 "The $edge pins name [llength $layers] layers, not one."
  }
  set edge_layer($edge) [$tech findLayer [lindex $layers 0]]
}

# ----------------------------------------------------------------------------
# Chain pins
# ----------------------------------------------------------------------------

# West inputs and their east partners share one offset each, stacked from
# the south in the file's order across the middle of the band between the
# two SRAM strips.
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

set west_ports [dict get $edge_ports west]
set east_ports [dict get $edge_ports east]
if {[llength $east_ports] != [llength $west_ports]} {
  utl::error FLW 911 "East and west chain pins differ in number."
}
if {$edge_layer(west) ne $edge_layer(east)} {
  utl::error FLW 911 "East and west chain pins differ in layer."
}

set chain_layer [$edge_layer(west) getName]
set layer_pitch [$edge_layer(west) getPitchY]
set chain_pitch [expr {3 * $layer_pitch}]
set chain_span  [expr {([llength $west_ports] - 1) * $chain_pitch}]
set chain_first [expr {($band_low + $band_high - $chain_span) / 2}]
set chain_first [expr {$chain_first - $chain_first % $layer_pitch}]

set west_x [microns [$die xMin]]
set east_x [microns [$die xMax]]
set offset 0
foreach west $west_ports east $east_ports {
  if {![string match west_* $west] || $east ne "east_[string range $west 5 end]"} {
    utl::error FLW 910 "The pin order puts $east opposite $west."
  }
  set y [microns [expr {$chain_first + $offset * $chain_pitch}]]
  place_pin -pin_name $west -layer $chain_layer -location [list $west_x $y] -pin_size {1.0 0.3} -force_to_die_boundary
  place_pin -pin_name $east -layer $chain_layer -location [list $east_x $y] -pin_size {1.0 0.3} -force_to_die_boundary
  incr offset
}

# ----------------------------------------------------------------------------
# North tracks
# ----------------------------------------------------------------------------

# North pins cross the residual SRAMs on TopMetal1, because Metal1 to
# Metal4 are blocked over them and Metal5 carries their supply straps. A
# track is free when no supply strap lies within a spacing of the pin.
set top_layer   $edge_layer(north)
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
  utl::error FLW 912 "No [$top_layer getName] supply straps found; the grid must come first."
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

# ----------------------------------------------------------------------------
# Fixed north pins
# ----------------------------------------------------------------------------

# The clock and the scan pins each take the free track nearest their
# target that still leaves room, in the file's order, for the pins between
# them and the pins already placed. Places are indices into free_tracks,
# and the clock's lies half a track outside the tracks that it removes.
set north_ports [dict get $edge_ports north]
set count       [llength $north_ports]
set fixed       [dict create -1 -1.0]

proc nearest_track {tracks target} {
  set best 0
  for {set i 0} {$i < [llength $tracks]} {incr i} {
    if {abs([lindex $tracks $i] - $target) < abs([lindex $tracks $best] - $target)} {
      set best $i
    }
  }
  return $best
}

proc track_range {fixed position count slots} {
  set low  $position
  set high [expr {$slots - $count + $position}]
  dict for {other place} $fixed {
    if {$other < $position} {
      set low [expr {max($low, int(floor($place)) + $position - $other)}]
    } elseif {$other > $position} {
      set high [expr {min($high, int(ceil($place)) - $other + $position)}]
    }
  }
  return [list $low $high]
}

# The clock takes the free track nearest the centre, and two tracks on
# each side stay empty for its route across the north strip.
set centre         [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_position [lsearch -exact $north_ports clk]
if {$clock_position < 0} {
  utl::error FLW 915 "The pin order does not put clk on the north edge."
}
set slots [llength $free_tracks]
set clock_low   [expr {$clock_position + 2}]
set clock_high  [expr {$slots - 3 - ($count - 1 - $clock_position)}]
if {$clock_low > $clock_high} {
  utl::error FLW 914 "$count north pins need more than $slots free [$top_layer getName] tracks."
}
set clock_index [nearest_track $free_tracks $centre]
set clock_index [expr {max($clock_low, min($clock_high, $clock_index))}]
set clock_track [lindex $free_tracks $clock_index]
set free_tracks [lreplace $free_tracks [expr {$clock_index - 2}] [expr {$clock_index + 2}]]
set slots       [llength $free_tracks]
dict set fixed $clock_position [expr {$clock_index - 2.5}]

# Chains on clk are vertical strips of the core from west to east in the
# order of their index, and each starts and ends at the top of its strip.
# The chain on cfg_clk stays in the centre beside the register file.
set scan_clocks {
  clk     {0 1 2 3 4 5 6}
  cfg_clk {7}
}

set core        [$block getCoreArea]
set scan_ports  {}
set north_index [dict create]
dict for {clock chains} $scan_clocks {
  set strip [expr {double([$core dx]) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    set target [expr {$clock eq "clk" ? [$core xMin] + ($index + 0.5) * $strip : $centre}]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set position [lsearch -exact $north_ports $port]
      if {$position < 0} {
        utl::error FLW 915 "Scan port $port is missing from the design or the north edge."
      }
      lassign [track_range $fixed $position $count $slots] low high
      if {$low > $high} {
        utl::error FLW 914 "The pin order leaves no free track for $port."
      }
      set i [expr {max($low, min($high, [nearest_track $free_tracks $target]))}]
      dict set fixed $position $i
      dict set north_index $port $i
      lappend scan_ports $port
    }
    incr index
  }
}
set design_scan_ports [lsearch -all -inline -regexp $signal_ports {^scan_(in|out)\[}]
if {[llength $design_scan_ports] != [llength $scan_ports]} {
  utl::error FLW 916 "[llength $design_scan_ports] scan data ports, but [llength $scan_ports] are placed."
}

# ----------------------------------------------------------------------------
# Other north pins
# ----------------------------------------------------------------------------

# Pins between two fixed ones spread evenly over the free tracks between
# them, so the pins cover all three residual SRAMs rather than crowding
# the centre one.
dict set fixed $count $slots
set previous -1
foreach position [lsort -integer [dict keys $fixed]] {
  if {$position == -1} {
    continue
  }
  set first  [expr {int(floor([dict get $fixed $previous])) + 1}]
  set last   [expr {int(ceil([dict get $fixed $position])) - 1}]
  set tracks [expr {$last - $first + 1}]
  set pins   [expr {$position - $previous - 1}]
  if {$pins > $tracks} {
    utl::error FLW 914 "$pins north pins after [lindex $north_ports $previous] need more than $tracks free tracks."
  }
  for {set j 0} {$j < $pins} {incr j} {
    dict set north_index [lindex $north_ports [expr {$previous + 1 + $j}]] \
      [expr {$first + int(($j + 0.5) * $tracks / $pins)}]
  }
  set previous $position
}

set north_y  [microns [$die yMax]]
set pin_size [list [microns $pin_width] [microns [expr {2 * $pin_pitch}]]]
set layer    [$top_layer getName]

place_pin -pin_name clk -layer $layer -location [list [microns $clock_track] $north_y] \
  -pin_size $pin_size -force_to_die_boundary
dict for {port index} $north_index {
  place_pin -pin_name $port -layer $layer -location [list [microns [lindex $free_tracks $index]] $north_y] \
    -pin_size $pin_size -force_to_die_boundary
}

puts "Pins: [llength $west_ports] chain pairs, $count north pins in the published order on\
  [expr {$slots + 5}] free tracks, [llength $scan_ports] scan pins above their strips, clk at [microns $clock_track]"
