# ============================================================================
# eco_access.tcl    New cells moved to spots with free Metal2 over their pins
# ============================================================================

# Every net that the patch leaves alone keeps its wires (flow/eco_route.tcl),
# so a new cell needs a free Metal2 track over each of its pins, where the
# router drops the via from the pin. A new cell with a pin under held Metal2
# moves to the nearest legal spot, within 40 um and 8 rows, where the fewest
# pins are. Wires of the nets named in skip do not count: they are rerouted.
# Sourced by flow/eco_functional.tcl.

proc eco_access_cost {blocked pins row base} {
  set cost 0
  foreach offsets $pins {
    set free 0
    foreach j $offsets {
      if {![dict exists $blocked "$row,[expr {$base + $j}]"]} {
        set free 1
        break
      }
    }
    if {!$free} {
      incr cost
    }
  }
  return $cost
}

# Metal1 pin spans of a master as lists of track offsets from its origin
proc eco_access_pins {master pitch} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set offsets {}
    set lo 1e12
    set hi -1e12
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
          continue
        }
        set lo [expr {min($lo, [$geometry xMin])}]
        set hi [expr {max($hi, [$geometry xMax])}]
        for {set j [expr {int(ceil([$geometry xMin] / double($pitch)))}]} \
            {$j * $pitch <= [$geometry xMax]} {incr j} {
          lappend offsets $j
        }
      }
    }
    if {![llength $offsets] && $hi >= $lo} {
      lappend offsets [expr {int(round(($lo + $hi) / 2.0 / $pitch))}]
    }
    if {[llength $offsets]} {
      lappend pins [lsort -unique -integer $offsets]
    }
  }
  return $pins
}

proc eco_access {block start skip} {
  set m2 [[ord::get_db_tech] findLayer Metal2]
  set pitch 480
  set rows [$block getRows]
  set core [$block getCoreArea]
  set y0 [$core yMin]
  set height [[[lindex $rows 0] getSite] getHeight]
  set orient [dict create]
  foreach row $rows {
    lassign [$row getOrigin] ox oy
    dict set orient [expr {($oy - $y0) / $height}] [$row getOrient]
  }
  # Region: the new cells and 60 um around them
  set new {}
  set rx1 1000000000; set ry1 1000000000; set rx2 -1000000000; set ry2 -1000000000
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      lappend new $inst
      set box [$inst getBBox]
      set rx1 [expr {min($rx1, [$box xMin])}]
      set ry1 [expr {min($ry1, [$box yMin])}]
      set rx2 [expr {max($rx2, [$box xMax])}]
      set ry2 [expr {max($ry2, [$box yMax])}]
    }
  }
  if {![llength $new]} {
    return
  }
  set margin 60000
  set rx1 [expr {$rx1 - $margin}]
  set ry1 [expr {$ry1 - $margin}]
  set rx2 [expr {$rx2 + $margin}]
  set ry2 [expr {$ry2 + $margin}]
  # Tracks that held Metal2 shapes block, by row. A track is blocked where
  # a shape comes within 0.31 um of it (half a via pad and the spacing).
  set blocked [dict create]
  set itr  [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set part [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $part]} {
        set shape [odb::dbWirePathShape_shape_get $part]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || ([$via getTopLayer] ne $m2 && [$via getBottomLayer] ne $m2)} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $m2} {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        if {$x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2} {
          continue
        }
        for {set k [expr {int(ceil(($x1 - 310) / double($pitch)))}]} {$k * $pitch <= $x2 + 310} {incr k} {
          for {set r [expr {($y1 - $y0) / $height}]} {$r <= ($y2 - 1 - $y0) / $height} {incr r} {
            dict set blocked "$r,$k" 1
          }
        }
      }
    }
  }
  # Cells, blockages and macros in each row of the region
  set moving [dict create]
  foreach inst $new {
    dict set moving [$inst getName] 1
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set taken [dict create]
  foreach box $boxes {
    if {[$box xMax] < $rx1 || [$box xMin] > $rx2 || [$box yMax] < $ry1 || [$box yMin] > $ry2} {
      continue
    }
    for {set r [expr {([$box yMin] - $y0) / $height}]} {$r <= ([$box yMax] - 1 - $y0) / $height} {incr r} {
      dict lappend taken $r [list [$box xMin] [$box xMax]]
    }
  }
  # Each new cell in turn, in name order
  set names {}
  foreach inst $new {
    lappend names [list [$inst getName] $inst]
  }
  set moved 0
  set left 0
  foreach entry [lsort -index 0 $names] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set width [$master getWidth]
    set pins [eco_access_pins $master $pitch]
    lassign [$inst getLocation] cx cy
    set crow [expr {($cy - $y0) / $height}]
    set cost [eco_access_cost $blocked $pins $crow [expr {$cx / $pitch}]]
    set best [list [expr {$cost * 1000000000}] $cx $crow]
    if {$cost > 0} {
      for {set r [expr {$crow - 8}]} {$r <= $crow + 8} {incr r} {
        if {![dict exists $orient $r]} {
          continue
        }
        set intervals {}
        if {[dict exists $taken $r]} {
          set intervals [lsort -integer -index 0 [dict get $taken $r]]
        }
        set lox [expr {max([$core xMin], $cx - 40000)}]
        set hix [expr {min([$core xMax], $cx + 40000 + $width)}]
        set gap $lox
        foreach interval [concat $intervals [list [list $hix $hix]]] {
          lassign $interval a b
          set end [expr {min($a, $hix)}]
          for {set x [expr {int(ceil($gap / double($pitch))) * $pitch}]} {$x + $width <= $end} {incr x $pitch} {
            set here [eco_access_cost $blocked $pins $r [expr {$x / $pitch}]]
            set score [expr {$here * 1000000000 + abs($x - $cx) + abs($r - $crow) * $height}]
            if {$score < [lindex $best 0]} {
              set best [list $score $x $r]
            }
          }
          set gap [expr {max($gap, $b)}]
          if {$gap >= $hix} {
            break
          }
        }
      }
    }
    lassign $best score x r
    if {$x != $cx || $r != $crow} {
      $inst setOrient [dict get $orient $r]
      $inst setLocation $x [expr {$y0 + $r * $height}]
      incr moved
    }
    dict lappend taken $r [list $x [expr {$x + $width}]]
    if {$score >= 1000000000} {
      incr left
    }
  }
  puts "ECO access: [llength $new] new cells, $moved moved to free Metal2 tracks,\
        $left still with a pin under held Metal2"
}
