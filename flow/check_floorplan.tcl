# ============================================================================
# check_floorplan.tcl    Floorplan, pin and scan targets of a placed block
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} {
  puts "ok    $message"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect     [expr {$die_width / $die_height}]
if {abs($aspect / 1.6 - 1.0) > 0.01} {
  fail [format "die aspect %.4f is not 1.6 within 1%%" $aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, plan 53%%)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization > 60.0} {
  fail "$report, above 60%"
} else {
  pass $report
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Chain pins mark the channel that the FIFO pins face.
set chain_low  [$die yMax]
set chain_high [$die yMin]
foreach bterm [$block getBTerms] {
  if {[string match west_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set chain_low  [expr {min($chain_low,  [[$bpin getBBox] yMin])}]
      set chain_high [expr {max($chain_high, [[$bpin getBBox] yMax])}]
    }
  }
}

array set expected {
  RM_IHPSG13_1P_512x64_c2_bm_bist  {R0 3 north}
  RM_IHPSG13_1P_1024x64_c2_bm_bist {MX 3 south}
  RM_IHPSG13_2P_256x32_c2_bm_bist  {{} 1 channel}
}
array set found {}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  if {![info exists expected($master)]} {
    fail "macro $name has an unexpected master $master"
    continue
  }
  lappend found($master) $inst
  lassign $expected($master) want count side

  # The kit's SRAM pins lie on the bottom edge at R0.
  if {$side eq "channel"} {
    if {[$box yMin] >= $chain_high} {
      set want R0
    } elseif {[$box yMax] <= $chain_low} {
      set want MX
    } else {
      set want "above or below the chain pins"
    }
  }
  if {$orient ne $want} {
    fail "macro $name is $orient, expected $want"
  } else {
    pass "macro $name is $orient"
  }
  if {$side eq "north" && [$box yMax] != [$core yMax]} {
    fail "macro $name is not flush with the core's top edge"
  }
  if {$side eq "south" && [$box yMin] != [$core yMin]} {
    fail "macro $name is not flush with the core's bottom edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
}
foreach master [array names expected] {
  set count [lindex $expected($master) 1]
  set have  [expr {[info exists found($master)] ? [llength $found($master)] : 0}]
  if {$have != $count} {
    fail "$have instances of $master, expected $count"
  }
}

# ----------------------------------------------------------------------------
# SRAM pin registers
# ----------------------------------------------------------------------------

# Distance from register centre to pin centre. A capture register has
# about 1 ns for its wire at the slow corner. Launch registers take the
# rows behind them.
set capture_reach 20.0
set launch_reach  40.0

# Flops within depth gates of a net, upstream or downstream
proc pin_flops {net depth upstream} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$upstream ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      if {$upstream || [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach next [$inst getITerms] {
      set pass [expr {$upstream ? [$next isInputSignal] : [$next isOutputSignal]}]
      if {$pass && [$next getNet] ne "NULL"} {
        lappend found {*}[pin_flops [$next getNet] [expr {$depth - 1}] $upstream]
      }
    }
  }
  return $found
}

foreach inst $macros {
  regsub {[./]u_macro$} [$inst getName] {} wrapper
  set worst(capture) {0 {}}
  set worst(launch)  {0 {}}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set kind [expr {[$iterm isInputSignal] ? "launch" : "capture"}]
    set pin  [$iterm getBBox]
    foreach flop [pin_flops $net 2 [expr {$kind eq "launch"}]] {
      if {[string first $wrapper [$flop getName]] != 0} {
        continue
      }
      set box [$flop getBBox]
      set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) \
        + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax])) / 2.0 / $dbu}]
      if {$distance > [lindex $worst($kind) 0]} {
        set worst($kind) [list $distance [$flop getName]]
      }
    }
  }
  foreach kind {capture launch} {
    lassign $worst($kind) distance flop
    set reach [set ${kind}_reach]
    if {$flop eq ""} {
      fail "$wrapper has no $kind registers at its pins"
    } elseif {$distance > $reach} {
      fail [format "%s %s register %s is %.1f um from its pin, over %.0f um" $wrapper $kind $flop $distance $reach]
    } else {
      pass [format "%s %s registers within %.1f um of their pins" $wrapper $kind $distance]
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows must stop a halo short of every macro, and every narrow channel
# between side-by-side macros carries a soft blockage.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x + 1}]
  set x1 [expr {[$box xMax] + $halo_x - 1}]
  set y0 [expr {[$box yMin] - $halo_y + 1}]
  set y1 [expr {[$box yMax] + $halo_y - 1}]
  set intruders 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders rows reach into the halo of [$inst getName]"
  }
}
pass "no rows inside the macro halos"

set channels 0
foreach left $macros {
  set a [$left getBBox]
  foreach right $macros {
    set b [$right getBBox]
    set gap  [expr {[$b xMin] - [$a xMax]}]
    set low  [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {$gap <= 0 || $gap > 60 * $dbu || $high <= $low} {
      continue
    }
    incr channels
    set covered 0
    foreach blockage [$block getBlockages] {
      set c [$blockage getBBox]
      if {[$blockage isSoft] && [$c xMin] <= [$a xMax] && [$c xMax] >= [$b xMin] \
          && [$c yMin] <= $low && [$c yMax] >= $high} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "channel between [$left getName] and [$right getName] has no soft blockage"
    }
  }
}
pass "$channels macro channels checked for soft blockages"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The published pin order gives every signal pin its edge and layer, and
# the line order gives the order along each edge.
set order_file  [file join [file dirname [file normalize [info script]]] dabchick_enc.pins]
set order_edge  [dict create]
set order_layer [dict create]
set order_ports [dict create west {} east {} north {} south {}]
if {![file readable $order_file]} {
  fail "pin order $order_file cannot be read"
} else {
  set stream [open $order_file]
  set order_lines [split [read $stream] "\n"]
  close $stream
  set line_number 0
  foreach line $order_lines {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(?:\[([0-9]+)(?::([0-9]+))?\])?\s+(west|east|north|south)\s+(\S+)\s+\S} \
          $line -> base first last edge layer]} {
      fail "pin order line $line_number is not understood: $line"
      continue
    }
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
      if {[dict exists $order_edge $name]} {
        fail "pin order line $line_number names $name a second time"
        continue
      }
      dict set order_edge  $name $edge
      dict set order_layer $name $layer
      dict lappend order_ports $edge $name
    }
  }
}

proc pin_shape {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return {}
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    return {}
  }
  return [lindex $boxes 0]
}

# Edge, layer and partner of every signal pin
set placed  [dict create]
set pairs   0
set ordered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $order_edge $name]} {
    fail "port $name is not in the pin order"
  }
  set shape [pin_shape $bterm]
  if {$shape eq ""} {
    fail "port $name has no single placed pin"
    continue
  }
  set layer [[$shape getTechLayer] getName]

  set edges {}
  if {[$shape xMin] == [$die xMin]} {
    lappend edges west
  }
  if {[$shape xMax] == [$die xMax]} {
    lappend edges east
  }
  if {[$shape yMax] == [$die yMax]} {
    lappend edges north
  }
  if {[$shape yMin] == [$die yMin]} {
    lappend edges south
  }
  if {[dict exists $order_edge $name]} {
    set edge [dict get $order_edge $name]
    if {$edge ni $edges} {
      fail "port $name is not on the $edge edge that the pin order gives"
    } elseif {$layer ne [dict get $order_layer $name]} {
      fail "port $name is on $layer, not on [dict get $order_layer $name] as the pin order gives"
    } else {
      incr ordered
    }
    set centre [expr {$edge in {west east} ? ([$shape yMin] + [$shape yMax]) / 2.0 \
                                           : ([$shape xMin] + [$shape xMax]) / 2.0}]
    dict set placed $name [expr {$centre / $dbu}]
  }

  if {[string match west_* $name]} {
    set partner [$block findBTerm "east_[string range $name 5 end]"]
    if {$partner eq "NULL" || [pin_shape $partner] eq ""} {
      fail "port $name has no placed east partner"
      continue
    }
    set other [pin_shape $partner]
    if {[$shape xMin] != [$die xMin] || [$other xMax] != [$die xMax]} {
      fail "chain pair $name is not on the west and east edges"
    } elseif {[$shape yMin] != [$other yMin] || [$shape yMax] != [$other yMax]} {
      fail "chain pair $name differs in offset from its east partner"
    } elseif {[$shape getTechLayer] ne [$other getTechLayer]} {
      fail "chain pair $name differs in layer from its east partner"
    } else {
      incr pairs
    }
  } elseif {[string match east_* $name]} {
    if {[$block findBTerm "west_[string range $name 5 end]"] eq "NULL"} {
      fail "port $name has no west partner"
    }
  }
}

dict for {name edge} $order_edge {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "pin order names $name, which the design lacks"
  }
}

# Order along each edge, west and east from the south, north and south
# from the west
set direction {west north east north north east south east}
set sequence_faults 0
dict for {edge names} $order_ports {
  set previous {}
  foreach name $names {
    if {![dict exists $placed $name]} {
      continue
    }
    if {$previous ne "" && [dict get $placed $name] <= [dict get $placed $previous]} {
      fail [format "%s pin %s is not %s of %s (%.2f and %.2f um)" $edge $name \
        [dict get $direction $edge] $previous [dict get $placed $name] [dict get $placed $previous]]
      incr sequence_faults
    }
    set previous $name
  }
}

set counts [lmap edge {west east north} {llength [dict get $order_ports $edge]}]
pass "$pairs west and east pairs at equal offsets, $ordered pins on the edge and layer of the pin order"
if {!$sequence_faults} {
  pass [format "pins in the published order: %d west, %d east, %d north" {*}$counts]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne "TopMetal1"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not TopMetal1"
}
set top_layer  [$tech findLayer TopMetal2]
set top_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} {
        incr top_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $top_layer} {
        incr top_shapes
      }
    }
  }
  # dbWire has no shape list in Tcl: walk it with the wire decoder and count
  # the path points that lie on TopMetal2.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    while {1} {
      set op [$dec next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_POINT} {
        if {[[$dec getLayer] getName] eq "TopMetal2"} {
          incr top_shapes
        }
      }
    }
  }
}
if {$top_shapes} {
  fail "$top_shapes shapes on TopMetal2, which belongs to the chip"
} else {
  pass "routing up to $::env(MAX_ROUTING_LAYER), nothing on TopMetal2"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every edge-triggered register outside the SRAMs must be a scan flop.
set plain {}
set scan  0
foreach cell [all_registers -edge_triggered -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  if {[[get_property $cell liberty_cell] test_cell] eq "NULL"} {
    lappend plain [get_full_name $cell]
  } else {
    incr scan
  }
}
if {[llength $plain]} {
  fail "[llength $plain] registers are not scan flops, first [lindex $plain 0]"
} else {
  pass "$scan registers, all scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
