# ============================================================================
# eco_functional.tcl    Functional patch placed and routed in the database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db    [ord::get_db]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

read_spef $::env(RESULTS_DIR)/6_start.spef
puts "ECO before:"
report_worst_slack -max
report_worst_slack -min
report_tns

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                    [$inst getOrient] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Fill cells out
# ----------------------------------------------------------------------------

# Fill cells go back after routing wherever no new cell took their place.
# Decap cells stay and are not moved, so new cells find room in the gaps.
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fill] fill cells taken out"

# Global routing of every net first, so that the patch's nets are routed
# globally around the usage of all the others.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

source $::env(ECO_PATCH_TCL)

proc eco_legalize {block start} {
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      $inst setPlacementStatus [lindex [dict get $start $name] 3]
    }
  }
}

eco_legalize $block $start

# New cells to spots with free Metal2 over their pins. Wires of the patch's
# nets do not count, since they go.
source [file join [file dirname [info script]] eco_access.tcl]
set skip [dict create]
foreach name $eco_touched {
  dict set skip $name 1
}
eco_access $block $start $skip
eco_legalize $block $start
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new cells and the nets of the patch may change. Every other cell and
# net is kept from the repair, so no start cell is resized or moved.
set patch_nets [dict create]
foreach name $eco_touched {
  dict set patch_nets $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set patch_nets [$net getName] 1
      }
    }
  }
}
# Cells on those nets may be sized or buffered, and are counted as resized.
proc eco_keep {block start patch_nets value} {
  set cells 0
  set nets 0
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set open 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $patch_nets [$net getName]]} {
        set open 1
        break
      }
    }
    if {!$open} {
      $inst setDoNotTouch $value
      incr cells
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $patch_nets [$net getName]]} {
      $net setDoNotTouch $value
      incr nets
    }
  }
  return [list $cells $nets]
}
lassign [eco_keep $block $start $patch_nets 1] kept_cells kept_nets
puts "ECO: $kept_cells cells and $kept_nets nets kept, [dict size $patch_nets] nets open to repair"

estimate_parasitics -placement
puts "ECO placed:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 15 -cap_margin 15 -verbose
# Sign-off scales the fast corner's capacitance by 0.88 with a 5% derate,
# so hold is repaired to 0.08 ns to keep 0.05 ns there.
repair_timing -hold -hold_margin 0.08 -verbose
eco_legalize $block $start
# A new gate on an input port's net or an SRAM output, or a new SRAM
# input, gets a diode beside its legalized place, as in the routed
# database that the patch starts from (flow/diodes.tcl).
source [file join [file dirname [info script]] diodes.tcl]
if {[diodes::insert $block PIN_DIODE_ECO_]} {
  eco_legalize $block $start
}
eco_access $block $start $skip
eco_legalize $block $start
check_placement -verbose
diodes::report $block
eco_keep $block $start $patch_nets 0
puts "ECO repaired:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# A net keeps its wires unless the patch changed its pins or one of its
# cells is new, resized or moved.
set moved 0
set resized 0
set added 0
set touched [dict create]
foreach name $eco_touched {
  dict set touched $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
        && $orient eq [$inst getOrient]} {
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      incr moved
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $added cells added, $resized resized, $moved moved, $rerouted nets lose their wires"

# New cells may stand where a kept net runs on Metal1 or has a Via1: such a
# net loses its wires too, since the routers of flow/eco_route.tcl hold
# every other wire as it is.
set halo 300
set grid 20000
set spots [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    set box [$inst getBBox]
    set spot [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $spot x1 y1 x2 y2
    for {set i [expr {$x1 / $grid}]} {$i <= $x2 / $grid} {incr i} {
      for {set j [expr {$y1 / $grid}]} {$j <= $y2 / $grid} {incr j} {
        dict lappend spots "$i,$j" $spot
      }
    }
  }
}
proc eco_meets {spots grid x1 y1 x2 y2} {
  for {set i [expr {$x1 / $grid}]} {$i <= $x2 / $grid} {incr i} {
    for {set j [expr {$y1 / $grid}]} {$j <= $y2 / $grid} {incr j} {
      if {![dict exists $spots "$i,$j"]} {
        continue
      }
      foreach spot [dict get $spots "$i,$j"] {
        lassign $spot a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}
set low [list [[ord::get_db_tech] findLayer Metal1]]
set itr  [odb::dbWirePathItr]
set path [odb::dbWirePath]
set part [odb::dbWirePathShape]
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set hit 0
  $itr begin $wire
  while {!$hit && [$itr getNextPath $path]} {
    while {[$itr getNextShape $part]} {
      set shape [odb::dbWirePathShape_shape_get $part]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [$via getBottomLayer] ni $low} {
          continue
        }
      } elseif {[$shape getTechLayer] ni $low} {
        continue
      }
      if {[eco_meets $spots $grid [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend released [$net getName]
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $released] more nets lose their wires beside new cells: $released"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Result: the patched database as DEF, for routing in flow/eco_route.tcl
# ----------------------------------------------------------------------------

write_guides [file join $::env(RESULTS_DIR) 6_eco.guide]
global_connect
check_placement -verbose
write_def [file join $::env(RESULTS_DIR) 6_eco_patched.def]
set out [open [file join $::env(RESULTS_DIR) 6_eco_fill.tsv] w]
foreach entry $fill {
  puts $out [join $entry "\t"]
}
close $out
