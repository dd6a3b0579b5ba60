# ============================================================================
# check_flow.tcl    Macro and supply checks for CI
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  # 5 nm manufacturing grid
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$o xMin] && [$o xMax] > [$box xMin] \
        && [$box yMax] > [$o yMin] && [$o yMax] > [$box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "Macros: [llength $macros] checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance sits on its net, and the grid of each
# net hangs together. Cells are not on their rows before legalization, so
# the grid is checked without them.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins are not connected"
}

foreach net {VDD VSS} {
  set report [file join $::env(REPORTS_DIR) check_flow.$net.txt]
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report} message]} {
    fail "supply $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOW CHECK FAIL ($failures)"
  exit 1
}
puts "FLOW CHECK PASS"
