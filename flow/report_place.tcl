# ============================================================================
# report_place.tcl    Slow-corner setup paths of a placed block
# ============================================================================

# Only the slow views are read, so every figure is that corner's, as in
# sign-off, which times one corner a session.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)
read_sdc constraints/$::env(FLOW_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "Setup, mode %s, slow corner: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" \
  $::env(FLOW_MODE) [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Unit of a flat name: the top instance, and inside a slice its unit
proc unit_of {name} {
  set levels [split $name .]
  if {[llength $levels] < 2} {
    return top
  }
  set unit [lindex $levels 0]
  if {[string match u_slice_* $unit] && [llength $levels] > 2} {
    append unit .[lindex $levels 1]
  }
  return $unit
}

# Centre of a pin's instance, or of a port's pin, in um
proc pin_centre {pin} {
  set block [ord::get_db_block]
  set inst  [sta::sta_to_db_inst [$pin instance]]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
  } else {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  }
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# The worst endpoints over all path groups, one path each
set count [expr {[info exists ::env(FLOW_PATHS)] ? $::env(FLOW_PATHS) : 10}]
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $count \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend paths [list [get_property $path slack] $path]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]

puts [format "\n%-8s %-6s %-8s %-8s  %-24s %-24s  %s -> %s" \
  Slack Levels Route Span "Start unit" "End unit" Start End]

foreach entry $paths {
  set path   [lindex $entry 1]
  set points [get_property $path points]
  set start  [get_full_name [get_property $path startpoint]]
  set end    [get_full_name [get_property $path endpoint]]

  # Levels count cell arcs. Route adds the distance of every net arc, and
  # span is the distance from the first pin to the last.
  set levels 0
  set route  0.0
  set last   {}
  foreach point $points {
    set pin [get_property $point pin]
    if {$last ne ""} {
      if {[$pin is_load]} {
        lassign [pin_centre $last] x0 y0
        lassign [pin_centre $pin] x1 y1
        set route [expr {$route + abs($x1 - $x0) + abs($y1 - $y0)}]
      } else {
        incr levels
      }
    }
    set last $pin
  }
  lassign [pin_centre [get_property [lindex $points 0] pin]] x0 y0
  lassign [pin_centre $last] x1 y1

  puts [format "%8.3f %6d %8.0f %8.0f  %-24s %-24s  %s -> %s" \
    [get_property $path slack] $levels $route [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
    [unit_of $start] [unit_of $end] $start $end]
}
