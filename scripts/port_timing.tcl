# ============================================================================
# port_timing.tcl    Port timing of the macro at the model's index points
# ============================================================================

# VIEW_KIND flat reads the routed design with the corner's SPEF in
# openroad, model reads the corner's timing model inside the wrapper
# netlist in sta. Both get the same clocks, and each port is timed at the
# points of PORT_POINTS, input transitions for the inputs and clocks and
# loads for the outputs, in the pairs of clock and port point that
# PORT_SWEEP names (see Sweep).
set corner $::env(VIEW_CORNER)
set kind $::env(VIEW_KIND)
if {$kind eq "flat"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(VIEW_DATABASE)
  read_spef $::env(VIEW_SPEF)
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design dabchick_one
}
read_sdc $::env(VIEW_SDC)

# Sign-off derates
# VIEW_DERATES names the SDC whose set_timing_derate lines the block is
# signed off with. They apply to the flat design and, in the chip's place,
# to the model instance, whose delay arcs take them and whose check tables
# already hold them.
if {[info exists ::env(VIEW_DERATES)] && $::env(VIEW_DERATES) ne ""} {
  set derates 0
  set source [open $::env(VIEW_DERATES)]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
      incr derates
    }
  }
  close $source
  if {$derates != 4} {
    error "port_timing: $::env(VIEW_DERATES) holds $derates derate lines, not 4"
  }
  puts "port timing: $derates derate lines from $::env(VIEW_DERATES)"
}

# ----------------------------------------------------------------------------
# Index points
# ----------------------------------------------------------------------------

set source [open $::env(PORT_POINTS)]
if {[gets $source] ne "port\tkind\tpoints"} {
  error "port_timing: $::env(PORT_POINTS) has no points header"
}
while {[gets $source line] >= 0} {
  lassign [split $line "\t"] port what values
  set points($port) [split $values ","]
}
close $source

set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
    set clock_of([get_full_name $port]) [get_name $clock]
  }
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs [get_full_name $port]
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
set inputs  [lsort $inputs]
set outputs [lsort $outputs]
foreach port [concat $clock_ports $inputs $outputs] {
  if {![info exists points($port)]} {
    error "port_timing: no index points for $port"
  }
}

proc count_of {ports} {
  set count 0
  foreach port $ports {
    set count [expr {max($count, [llength $::points($port)])}]
  }
  return $count
}

# Ports with fewer points stay at their last one.
proc point_of {port index} {
  set list $::points($port)
  return [lindex $list [expr {min($index, [llength $list] - 1)}]]
}

# ----------------------------------------------------------------------------
# Port conditions
# ----------------------------------------------------------------------------

# Every input and output is timed against both clocks. The clocks are
# asynchronous, so only the paths of the capturing clock are kept.
foreach clock [all_clocks] {
  set_input_delay  0.0 -clock $clock -add_delay [get_ports $inputs]
  set_output_delay 0.0 -clock $clock -add_delay [get_ports $outputs]
}

proc capture_edge {path} {
  set edge [$path target_clk_edge]
  set clock [get_name [$edge clock]]
  set period [get_property [get_clocks $clock] period]
  set time [sta::time_sta_ui [$edge time]]
  if {$time <= 0.0} {
    set time [expr {$time + $period}]
  }
  set name [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
  return [list $clock $name $period $time]
}

proc record {port figure clock label point value} {
  set ::figures([join [list $port $figure $label $::clock_ns($clock) $point] "\t"]) [format "%.4f" $value]
}

# Setup and hold of each input, launched at the rising edge of each clock.
# The setup time counts back from the capturing edge, the hold time from
# the edge one period before it.
proc time_inputs {} {
  foreach port $::inputs {
    foreach edge {rise fall} {
      foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                      -group_path_count 1] {
        lassign [capture_edge $path] clock capture period time
        set slack [get_property $path slack]
        if {[$path min_max] eq "max"} {
          record $port setup_$edge $clock ${clock}_$capture $::point($port) [expr {$time - $slack}]
        } else {
          record $port hold_$edge $clock ${clock}_$capture $::point($port) [expr {$period - $time - $slack}]
        }
      }
    }
  }
}

# Clock-to-output delay and transition of each output. Every output is
# launched at the rising edge, so the output delay's edge is one period on.
proc time_outputs {} {
  foreach port $::outputs {
    foreach edge {rise fall} {
      foreach path [find_timing_paths -${edge}_to [get_ports $port] -path_delay min_max \
                      -group_path_count 1] {
        lassign [capture_edge $path] clock capture period time
        set slack [get_property $path slack]
        if {[$path min_max] eq "max"} {
          record $port delay_max_$edge $clock $clock $::point($port) [expr {$time - $slack}]
          record $port slew_$edge $clock $clock $::point($port) [get_property [get_ports $port] slew_max_$edge]
        } else {
          record $port delay_min_$edge $clock $clock $::point($port) [expr {$slack + $time - $period}]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# PORT_SWEEP names the pairs of clock point and port point that are timed:
#   lines     every clock point with each port at its first point, and
#             every port point with the clock at its first point
#   diagonal  the k-th clock point with the k-th point of each port
#   grid      every clock point with every port point
# Ports and clocks with fewer points stay at their last one.
set sweep [expr {[info exists ::env(PORT_SWEEP)] ? $::env(PORT_SWEEP) : "lines"}]

proc sweep_pairs {clock_count count} {
  set pairs {}
  switch $::sweep {
    lines {
      for {set clock 0} {$clock < $clock_count} {incr clock} {
        lappend pairs [list $clock 0]
      }
      for {set index 1} {$index < $count} {incr index} {
        lappend pairs [list 0 $index]
      }
    }
    diagonal {
      for {set index 0} {$index < max($clock_count, $count)} {incr index} {
        lappend pairs [list $index $index]
      }
    }
    grid {
      for {set index 0} {$index < $count} {incr index} {
        for {set clock 0} {$clock < $clock_count} {incr clock} {
          lappend pairs [list $clock $index]
        }
      }
    }
    default {
      error "port_timing: PORT_SWEEP $::sweep is not lines, diagonal or grid"
    }
  }
  return $pairs
}

proc set_clock_point {index} {
  foreach port $::clock_ports {
    set value [point_of $port $index]
    set_input_transition $value [get_ports $port]
    set ::clock_ns($::clock_of($port)) $value
  }
}

set clock_count [count_of $clock_ports]
set pairs [sweep_pairs $clock_count [count_of $inputs]]
foreach pair $pairs {
  lassign $pair clock_index index
  set_clock_point $clock_index
  foreach port $inputs {
    set point($port) [point_of $port $index]
    set_input_transition $point($port) [get_ports $port]
  }
  time_inputs
}
puts "port timing: inputs at [llength $pairs] pairs of points ($sweep)"

# OpenSTA keeps a net's reduced parasitics when the load on its port
# changes, so the flat design reads its SPEF again after every new load.
# The pairs come in the order of their load points.
set pairs [sweep_pairs $clock_count [count_of $outputs]]
set loaded ""
foreach pair $pairs {
  lassign $pair clock_index index
  if {$index ne $loaded} {
    foreach port $outputs {
      set point($port) [point_of $port $index]
      set_load $point($port) [get_ports $port]
    }
    if {$kind eq "flat"} {
      read_spef $::env(VIEW_SPEF)
    }
    set loaded $index
  }
  set_clock_point $clock_index
  time_outputs
}
puts "port timing: outputs at [llength $pairs] pairs of points ($sweep)"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set out [open $::env(PORT_TIMING_OUT) w]
puts $out "port\tfigure\tclock\tclock_ns\tpoint\tvalue"
foreach key [lsort [array names figures]] {
  puts $out "$key\t$figures($key)"
}

# The transition that sg13g2_buf_4 gives at each input of the routed design
if {$kind eq "flat"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  foreach port [lsort [concat $clock_ports $inputs]] {
    foreach edge {rise fall} {
      puts $out [format "%s\tdriven_%s\t-\t-\t-\t%.4f" $port $edge \
        [get_property [get_ports $port] slew_max_$edge]]
    }
  }
}
close $out
puts "port timing: [array size figures] figures, [llength $inputs] inputs, [llength $outputs] outputs"
