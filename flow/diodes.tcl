# ============================================================================
# diodes.tcl    Antenna diodes beside the gates of input ports and SRAM pins
# ============================================================================

# Three kinds of gate see metal that the router's antenna repair does not
# count in full:
#
# - A gate on the net of an input port has no driver inside the macro, and
#   its net carries the pin shape and, once the chip routes to the pin, the
#   chip's own wire on top of it.
# - An SRAM input pin leads to gates inside the macro through the macro's
#   own wire, which the memory's LEF gives as up to 45 um2 of Metal2 per
#   0.2 um2 of gate, and which check_antennas leaves out.
# - A gate that an SRAM output drives meets the SRAM's driver only through
#   the SRAM's own wire, on whatever layers that takes inside the macro,
#   which check_antennas does not see either.
#
# Each such gate therefore gets a diode of its own (sg13g2_antennanp,
# 2.0 um2 of diffusion) in the free site nearest to it: beside the cell
# for the load of an input port or an SRAM output, and outside the
# macro's halo, beyond the pin registers that fill the rows there, for an
# SRAM input. The router mostly joins so near a diode to its gate on the
# lowest routing layers, which then protects the gate from every layer
# above, the chip's wire on a pin included. make antenna-gds-check judges
# the result on the final GDS (mk/antenna_gds.mk).
#
# A gate that already has a diode, of this kind or of the router's
# repair, on its net within reach (50 um for the load of an input port,
# 100 um at an SRAM, whose neighbouring rows the pin registers fill) is
# left as it is, so the procedure may run again after later changes and
# adds only what is missing.
#
# Sourced by flow/eco.tcl after the last repair of the routed database and
# before its detailed placement, and by flow/eco_functional.tcl after the
# patch's repair. The caller legalizes the new cells and reroutes their
# nets; diodes::report then gives the distance from each diode to its gate.

namespace eval diodes {
  variable master_name sg13g2_antennanp
  # Reach in um by kind of gate: the load of an input port, an SRAM input
  # pin, the load of an SRAM output
  variable reach [dict create port 50.0 sram_in 100.0 sram_out 100.0]
  # Diodes added by the last call of diodes::insert: name, kind, gate x, y
  variable added {}
}

proc diodes::is_diode {inst} {
  return [string equal [[$inst getMaster] getType] CORE_ANTENNACELL]
}

# Centre of an instance pin in DBU
proc diodes::pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# True when an antenna cell on net lies within reach of the point
proc diodes::covered {net x y reach_dbu} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} {
      continue
    }
    lassign [pin_centre $iterm] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach_dbu} {
      return 1
    }
  }
  return 0
}

# Target of a diode for an SRAM pin: just outside the macro edge that the
# pin lies on, beyond the placement halo, at the pin's position along it.
proc diodes::beside_macro {macro x y halo width height} {
  set box [$macro getBBox]
  set gaps [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                 [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
  set best ""
  set gap 0
  foreach {distance edge} $gaps {
    if {$best eq "" || $distance < $gap} {
      set best $edge
      set gap $distance
    }
  }
  switch $best {
    bottom { return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] }
    top    { return [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]] }
    left   { return [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]] }
    right  { return [list [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]] }
  }
}

# Adds the missing diodes, unplaced cells at their targets, and returns
# their count. prefix names them; the caller legalizes them.
proc diodes::insert {block prefix} {
  variable master_name
  variable reach
  variable added
  set added {}
  set db     [ord::get_db]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "The diode master $master_name is missing."
  }
  set dbu       [$block getDbUnitsPerMicron]
  set width     [$master getWidth]
  set height    [$master getHeight]
  set halo      [expr {round(5.0 * $dbu)}]
  if {[info exists ::env(MACRO_PLACE_HALO)]} {
    set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
  }

  # Targets: net, point, and what the diode serves
  set targets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni {INPUT INOUT}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_diode $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [pin_centre $iterm] x y
      lappend targets [list port $net $x $y [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]]
    }
  }
  set ports [llength $targets]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [pin_centre $iterm] x y
        lappend targets [list sram_in $net $x $y [beside_macro $inst $x $y $halo $width $height]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [is_diode $cell] || [[$cell getMaster] isBlock]} {
            continue
          }
          lassign [pin_centre $load] x y
          lappend targets [list sram_out $net $x $y [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]]
        }
      }
    }
  }
  set kinds [dict create port 0 sram_in 0 sram_out 0]
  foreach target $targets {
    dict incr kinds [lindex $target 0]
  }

  set count 0
  set skipped 0
  set index 0
  foreach target $targets {
    lassign $target kind net x y spot
    incr index
    if {[covered $net $x $y [expr {round([dict get $reach $kind] * $dbu)}]]} {
      incr skipped
      continue
    }
    set name "${prefix}$index"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    lassign $spot sx sy
    $diode setLocation $sx $sy
    $diode setPlacementStatus PLACED
    lappend added [list $name $kind $x $y]
    incr count
  }
  puts "Diodes: [dict get $kinds port] gates on input port nets, [dict get $kinds sram_in] SRAM input pins\
        and [dict get $kinds sram_out] gates on SRAM outputs; $count diodes added, $skipped gates\
        already had one within reach"
  return $count
}

# Distance from each diode of the last insert to its gate after
# legalization, by kind: median, 90th percentile and farthest. Fails when
# one lies beyond its reach, since it then may join its gate only on a
# high layer.
proc diodes::report {block} {
  variable added
  variable reach
  set dbu [$block getDbUnitsPerMicron]
  set distances [dict create port {} sram_in {} sram_out {}]
  set far {}
  foreach entry $added {
    lassign $entry name kind x y
    set diode [$block findInst $name]
    lassign [pin_centre [$diode findITerm A]] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    dict lappend distances $kind [list $distance $name]
    if {$distance > [dict get $reach $kind]} {
      lappend far "$name ([format %.1f $distance] um)"
    }
  }
  dict for {kind list} $distances {
    set sorted [lsort -real -index 0 $list]
    set n [llength $sorted]
    if {$n == 0} {
      puts "Diodes: none added for $kind gates"
      continue
    }
    set median [lindex $sorted [expr {$n / 2}] 0]
    set p90 [lindex $sorted [expr {min($n - 1, int(0.9 * $n))}] 0]
    lassign [lindex $sorted end] worst worst_name
    puts [format "Diodes: %d for %s gates, distance to the gate median %.1f um, 90%% within %.1f um, farthest %.1f um (%s), reach %.0f um" \
            $n $kind $median $p90 $worst $worst_name [dict get $reach $kind]]
  }
  if {[llength $far]} {
    utl::error FLW 961 "[llength $far] diodes lie beyond the reach of their gates: [lrange $far 0 9]"
  }
}

# The GDS deck adds the gate's own Metal1 to each cumulative ratio, which
# check_antennas leaves out. The repair that follows each routing of the
# routed database therefore works to 90% of every routing layer's
# cumulative limit without a diode (ANTENNACUMAREARATIO, 200 in the
# kit), and diodes::restore puts the kit's limits back before the last
# check and before the database is written.
namespace eval diodes {
  variable margin 0.9
  variable limits {}
}

proc diodes::tighten {} {
  variable margin
  variable limits
  set limits {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set car [$rule getCAR]
    if {$car > 0} {
      lappend limits [$layer getName] $car
      $rule setCAR [expr {$car * $margin}]
    }
  }
  if {![llength $limits]} {
    utl::error FLW 962 "No routing layer has a cumulative antenna limit to tighten."
  }
  puts "Diodes: antenna repair to [expr {round($margin * 100)}]% of the cumulative limits: $limits"
}

proc diodes::restore {} {
  variable limits
  set tech [[ord::get_db] getTech]
  foreach {name car} $limits {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $car
  }
  set limits {}
}
