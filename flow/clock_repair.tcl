# ============================================================================
# clock_repair.tcl    SRAM clock pins, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf nearest to it that clocks its own pin
# registers, directly or through the inverter of a falling-edge one. A full
# leaf first hands its load farthest from the pin to the nearest leaf of
# the same tree with room, so every leaf keeps the fanout limit of 8.
proc leaf_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm A] getNet]
    }
    return $net
  }
  return NULL
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return NULL
}

proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc distance {box x y} {
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Leaves of the free tree below the trunk. Nets of the levels above them
# would clock a moved register one buffer early, and so would the leaves
# of the separate tree that the builder makes for the clock gates, which
# share the trunk's name without the suffix of the register tree.
set free_leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*clk_trunk* [$net getName]] && [leaf_driver $net] ne "NULL"} {
    lappend free_leaves $net
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $::clock_tree_macro_pins {
  lassign $entry macro_name pin_name
  set macro [$block findInst $macro_name]
  set iterm [$macro findITerm $pin_name]
  set pin   [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  regsub {[./]u_macro$} $macro_name {} wrapper

  set best {}
  foreach inst [$block getInsts] {
    if {[string first $wrapper [$inst getName]] != 0 || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set leaf [leaf_of [$inst findITerm CLK]]
    if {$leaf eq "NULL" || [leaf_driver $leaf] eq "NULL"} {
      continue
    }
    set reach [distance [[leaf_driver $leaf] getBBox] $pin_x $pin_y]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $leaf]
    }
  }
  if {$best eq ""} {
    utl::error FLW 945 "No leaf clocks the pin registers of $macro_name."
  }
  lassign $best reach leaf

  if {[llength [leaf_loads $leaf]] >= 8} {
    set moved {}
    foreach load [leaf_loads $leaf] {
      set away [distance [[$load getInst] getBBox] $pin_x $pin_y]
      if {$moved eq "" || $away > [lindex $moved 0]} {
        set moved [list $away $load]
      }
    }
    set load [lindex $moved 1]
    set box  [[$load getInst] getBBox]
    regsub {^clknet_.*leaf_[0-9_]*} [$leaf getName] {} tree
    set target {}
    foreach other $free_leaves {
      if {$other eq $leaf || [llength [leaf_loads $other]] >= 8
          || ![string match "*_$tree" [$other getName]]} {
        continue
      }
      set away [distance [[leaf_driver $other] getBBox] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$target eq "" || $away < [lindex $target 0]} {
        set target [list $away $other]
      }
    }
    if {$target eq ""} {
      utl::error FLW 946 "No leaf has room for a load of [$leaf getName]."
    }
    $load disconnect
    $load connect [lindex $target 1]
    puts [format "Clock: %s/%s moved to leaf %s, %.1f um away" [[$load getInst] getName] \
      [[$load getMTerm] getName] [[lindex $target 1] getName] [expr {[lindex $target 0] / double($dbu)}]]
  }

  $iterm connect $leaf
  puts [format "Clock: %s/%s on leaf %s, %.1f um from its buffer, %d loads" $macro_name $pin_name \
    [$leaf getName] [expr {$reach / double($dbu)}] [llength [leaf_loads $leaf]]]
}

# ----------------------------------------------------------------------------
# Clock buffer fanout
# ----------------------------------------------------------------------------

# Below a clock gate, the H-tree of a lane spans about 270 x 210 um, so no
# level reaches the buffer distance and the first buffer drives all 16 or
# 32 leaf buffers. Such a net is split by halves along its longer side until
# each part has 8 loads at most, and each part gets a buffer at its centre.
proc load_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $pins]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc split_loads {pins} {
  if {[llength $pins] <= 8} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [load_centre [list $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $pin]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_loads [lrange $sorted $half end]]]
}

set split_nets {}
foreach net [$block getNets] {
  set driver [leaf_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]
      || [llength [leaf_loads $net]] <= 8} {
    continue
  }
  lappend split_nets [$net getName]
}
# insert_buffer stops on the parasitics that the pin moves above left
# stale (EST-0104), so they are estimated again first.
estimate_parasitics -placement
set split_count 0
foreach name $split_nets {
  set net  [get_nets $name]
  set pins [get_pins -of_objects $net -filter "direction == input"]
  set part 0
  foreach group [split_loads $pins] {
    lassign [load_centre $group] x y
    insert_buffer -load_pins $group -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkbuf_split_${split_count}_ -net_name clknet_split_${split_count}_
    incr part
    incr split_count
  }
  puts "Clock: $name split into $part parts"
}
puts "Clock: $split_count buffers below [llength $split_nets] nets over the fanout limit"

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# The test result registers drive 1.55 mm to the merge register under the
# north pins. The placement estimate of 0.173 fF/um puts such a net just
# under the 300 fF limit, and global routing's 0.086 fF/um on Metal5 far
# below it, but the routed bus reads up to 0.28 fF/um at the slow corner.
# Nets beyond 800 um are therefore cut by buffers before timing repair.
estimate_parasitics -placement
repair_design -max_wire_length 800 -verbose

# ----------------------------------------------------------------------------
# Output port drivers
# ----------------------------------------------------------------------------

# The port buffers sit below the north SRAMs, and their nets cross them
# beside the other bits of the same bus. Routed, such a net read up to
# 418 fF at the slow corner against the 300 fF that sg13g2_buf_1 may
# drive, while the placement estimate kept it under. Every output port
# is therefore driven by sg13g2_buf_4 (1.2 pF in Liberty) at least.
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_upsized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]
        && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $inst swapMaster $port_master
      incr port_upsized
    }
  }
}
puts "Ports: $port_upsized output port buffers sized up to sg13g2_buf_4"

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree is built.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)

# ----------------------------------------------------------------------------
# Setup and hold at both corners
# ----------------------------------------------------------------------------

# The flow's own final timing met the packer paths that sign-off's slow
# extraction misses by 0.041 ns, so setup is repaired to a margin of 0.1 ns.
set ::env(SETUP_SLACK_MARGIN) 0.1
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
