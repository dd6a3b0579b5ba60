# ============================================================================
# sram_registers.tcl    SRAM pin registers fixed beside their pins
# ============================================================================

# The falling-edge registers ahead of every SRAM and the capture registers
# behind it have to sit beside the macro pins, and the wirelength-driven
# placer left them up to 1.3 mm away. Each one is placed on the rows next
# to its pin edge before global placement and fixed there, and the placer
# then pulls the logic around them towards the memory.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

namespace eval sram_registers {}

proc sram_registers::is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Flops that drive a net through at most depth gates
proc sram_registers::drivers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[drivers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Flops whose data input a net reaches through at most depth gates
proc sram_registers::loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Rows beside a pin edge
# ----------------------------------------------------------------------------

# Rows that overlap the macro in x, nearest to the pin edge first
proc sram_registers::rows_beside {macro pins_low count} {
  set box  [$macro getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_low && [$r yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$r yMax]}] $row]
    } elseif {!$pins_low && [$r yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$r yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  return [lmap entry [lrange $rows 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Lowest-cost free slot for a cell of the given width over all rows, by
# distance in x from the target plus distance of the row from the pins.
# Each row keeps a sorted list of taken intervals in sites.
proc sram_registers::slot {rows_var taken_var target width} {
  upvar $rows_var rows $taken_var taken
  set best {}
  set best_cost {}
  foreach row $rows {
    set r     [$row getBBox]
    set site  [[$row getSite] getWidth]
    set first 0
    set last  [expr {([$r xMax] - [$r xMin]) / $site - $width}]
    set want  [expr {int(round(double($target - [$r xMin]) / $site - $width / 2.0))}]
    set want  [expr {min(max($want, $first), $last)}]

    # Candidates are the wanted site and the free edges next to each taken
    # interval, which covers the nearest free place on either side.
    set candidates [list $want]
    foreach interval $taken($row) {
      lassign $interval low high
      lappend candidates [expr {$low - $width}] $high
    }
    foreach start $candidates {
      if {$start < $first || $start > $last} {
        continue
      }
      set clash 0
      foreach interval $taken($row) {
        lassign $interval low high
        if {$start < $high && $start + $width > $low} {
          set clash 1
          break
        }
      }
      if {$clash} {
        continue
      }
      set cost [expr {abs($start - $want) * $site + $taken(distance,$row)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $row $start]
      }
    }
  }
  return $best
}

proc sram_registers::place {inst row start} {
  set r    [$row getBBox]
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[$r xMin] + $start * $site - [$box xMin]}] [expr {[$r yMin] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set fixed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  regsub {[./]u_macro$} [$macro getName] {} wrapper

  # Each register with the pin that it serves. Capture registers go first,
  # since the read path leaves about 1 ns for their wire.
  set capture {}
  set launch  {}
  set pins_low 0
  foreach iterm [$macro getITerms] {
    set net  [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK $name]} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pins_low [expr {[$box yMin] < ([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2}]
    if {[$iterm isInputSignal]} {
      foreach flop [lsort -unique [sram_registers::drivers $net 2]] {
        if {[string first $wrapper [$flop getName]] == 0} {
          lappend launch [list $pin_x $flop]
        }
      }
    } else {
      foreach flop [lsort -unique [sram_registers::loads $net 2]] {
        if {[string first $wrapper [$flop getName]] == 0} {
          lappend capture [list $pin_x $flop]
        }
      }
    }
  }
  if {![llength $capture] || ![llength $launch]} {
    utl::error FLW 920 "SRAM [$macro getName] has [llength $launch] launch and [llength $capture] capture registers."
  }

  # A rising-edge register that drives a launch register directly holds the
  # port's arbitrated request, and has only half a cycle to reach it, so it
  # stands on the rows just beyond.
  set feed {}
  foreach entry $launch {
    lassign $entry pin_x flop
    set data [$flop findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach source [lsort -unique [sram_registers::drivers [$data getNet] 0]] {
      if {[string first $wrapper [$source getName]] != 0} {
        lappend feed [list $pin_x $source]
      }
    }
  }

  set rows [sram_registers::rows_beside $macro $pins_low 12]
  array unset taken
  foreach row $rows {
    set taken($row) {}
    set r   [$row getBBox]
    set box [$macro getBBox]
    set taken(distance,$row) [expr {$pins_low ? [$box yMin] - [$r yMax] : [$r yMin] - [$box yMax]}]
  }

  # A register that serves several pins (an enable) stands at their mean.
  # Each group goes west to east, with names breaking ties, so that the
  # result does not depend on the order of the database.
  array unset target
  foreach entry [concat $capture $launch $feed] {
    lassign $entry pin_x flop
    lappend target($flop) $pin_x
  }
  set order {}
  foreach group [list $capture $launch $feed] {
    set members {}
    foreach flop [lsort -unique [lmap entry $group {lindex $entry 1}]] {
      set xs $target($flop)
      lappend members [list $flop [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [$flop getName]]
    }
    foreach member [lsort -integer -index 1 [lsort -index 2 $members]] {
      lappend order [lrange $member 0 1]
    }
  }

  set farthest 0
  foreach entry $order {
    lassign $entry flop x
    set width [expr {[[$flop getMaster] getWidth] / [[[lindex $rows 0] getSite] getWidth]}]
    set found [sram_registers::slot rows taken $x $width]
    if {$found eq ""} {
      utl::error FLW 921 "No room beside [$macro getName] for [$flop getName]."
    }
    lassign $found row start
    lappend taken($row) [list $start [expr {$start + $width}]]
    sram_registers::place $flop $row $start
    incr fixed
    set box [$flop getBBox]
    set farthest [expr {max($farthest, abs(([$box xMin] + [$box xMax]) / 2 - $x) + $taken(distance,$row))}]
  }
  puts [format "SRAM %-28s %3d capture, %3d launch and %3d feeding registers fixed, farthest %.1f um from its pins" \
    $wrapper [llength [lsort -unique [lmap entry $capture {lindex $entry 1}]]] \
    [llength [lsort -unique [lmap entry $launch {lindex $entry 1}]]] \
    [llength [lsort -unique [lmap entry $feed {lindex $entry 1}]]] [expr {double($farthest) / $dbu}]]
}
puts "SRAM registers: $fixed fixed beside their pins"
