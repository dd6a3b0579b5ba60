# ============================================================================
# model_points.tcl    Input transitions that index the timing model
# ============================================================================

# Runs in openroad on the routed design at one corner and writes, for every
# input, the transitions that sg13g2_buf_4 gives at the pin, those that the
# neighbour's east output gives at a west pin, and the largest transition
# that the pin's loads accept.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

set block [ord::get_db_block]
set inputs {}
foreach port [all_inputs] {
  lappend inputs [get_full_name $port]
}
set inputs [lsort $inputs]

# Slew limit, slew and slack at each load of a port's net, from the slew
# check report. A line of any other form stops the script.
proc load_slews {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "model_points: port $port has no net"
  }
  if {![llength [[$bterm getNet] getITerms]]} {
    return {}
  }
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {[llength $net] != 1} {
    error "model_points: no single net found for port $port"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -max_count 100000 -digits 4
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
            -> pin limit slew slack]} {
      error "model_points: unparsed slew check line for $port: $line"
    }
    lappend rows [list $pin $limit $slew $slack]
  }
  if {![llength $rows]} {
    error "model_points: no slew limit on the loads of $port"
  }
  return $rows
}

proc worst_slack {rows} {
  set worst ""
  foreach row $rows {
    set slack [lindex $row 3]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Largest transition
# Start from the tightest limit among the loads, then take off what the
# port wire adds to the slew until every load meets its limit. A port
# without loads has no limit and keeps only the point at zero.
set_input_transition 0.0 [all_inputs]
set loaded {}
foreach port $inputs {
  set rows [load_slews $port]
  if {![llength $rows]} {
    continue
  }
  set limit ""
  foreach row $rows {
    set value [lindex $row 1]
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  lappend loaded $port
  set largest($port) $limit
  set_input_transition $limit [get_ports $port]
}
for {set pass 0} {$pass < 5} {incr pass} {
  set short {}
  foreach port $loaded {
    set slack [worst_slack [load_slews $port]]
    if {$slack < 0.0} {
      set largest($port) [expr {$largest($port) + $slack - 0.0001}]
      set_input_transition $largest($port) [get_ports $port]
      lappend short $port
    }
  }
  if {![llength $short]} {
    break
  }
}
if {[llength $short]} {
  error "model_points: loads of [join $short] still above their slew limit"
}

# Every input is driven by sg13g2_buf_4 from here on, the clock as well,
# so that the neighbour's east outputs below are timed from the clock
# transition that they get in a row.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Neighbour transitions
# In a row each west input is driven by the east output of the same name
# on the next instance west, which is loaded by the west pin's own
# capacitance. OpenSTA keeps a net's reduced parasitics when a port's load
# changes, so the SPEF is read again after the loads are set.
set neighbours {}
foreach port $inputs {
  set partner east_[string range $port 5 end]
  if {[string match west_* $port] && [llength [get_ports -quiet $partner]]} {
    set net [get_nets [[[$block findBTerm $port] getNet] getName]]
    set_load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}] [get_ports $partner]
    set neighbour($port) $partner
    lappend neighbours $port
  }
}
read_spef $::env(VIEW_SPEF)
foreach port $neighbours {
  set pin [get_ports $neighbour($port)]
  set neighbour($port) [format "%.4f\t%.4f" [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# Driver transitions
set out [open $::env(MODEL_POINTS_OUT) w]
puts $out "port\tdriven_rise\tdriven_fall\tneighbour_rise\tneighbour_fall\tlargest"
foreach port $inputs {
  set pin [get_ports $port]
  set limit [expr {[info exists largest($port)] ? floor($largest($port) * 10000.0) / 10000.0 : "-"}]
  set partner [expr {[info exists neighbour($port)] ? $neighbour($port) : "-\t-"}]
  puts $out [format "%s\t%.4f\t%.4f\t%s\t%s" $port [get_property $pin slew_max_rise] \
    [get_property $pin slew_max_fall] $partner $limit]
}
close $out
puts "model points: [llength $inputs] inputs, [expr {[llength $inputs] - [llength $loaded]}] without loads"
