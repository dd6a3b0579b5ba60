# ============================================================================
# port_timing.tcl    Port timing of the macro, flat or from its model
# ============================================================================

# VIEW_KIND flat reads the routed design with the corner's SPEF in
# openroad, model reads the corner's timing model inside the wrapper
# netlist in sta. Both get the
# same clocks and port conditions, and every port's worst setup, hold and
# output delays go to PORT_TIMING_OUT as a table.
set corner $::env(VIEW_CORNER)
if {$::env(VIEW_KIND) eq "flat"} {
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

# Port conditions
set config_ports [get_ports {reg_* cfg_rst_n scan_in[7] scan_out[7]}]
set config_names {}
foreach port $config_ports {
  lappend config_names [get_full_name $port]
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
foreach port [concat $inputs $outputs] {
  set clock [expr {[lsearch -exact $config_names $port] >= 0 ? "cfg_clk" : "clk"}]
  set period($port) [get_property [get_clocks $clock] period]
  if {[lsearch -exact $inputs $port] >= 0} {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }
}
set_input_transition 0.0 [all_inputs -no_clocks]
set_load 0.010 [get_ports east_*]
set_load 0.050 [get_ports {flag_* reg_ack reg_rdata* mbist_rdata* mbist_rvalid scan_out*}]

proc worst_slack {direction port side} {
  set paths [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Figures
set out [open $::env(PORT_TIMING_OUT) w]
puts $out "port\tfigure\tns"
foreach port $inputs {
  set slack [worst_slack -from $port max]
  if {$slack ne ""} {
    puts $out [format "%s\tsetup\t%.4f" $port [expr {$period($port) - $slack}]]
  }
  set slack [worst_slack -from $port min]
  if {$slack ne ""} {
    puts $out [format "%s\thold\t%.4f" $port [expr {-$slack}]]
  }
}
foreach port $outputs {
  set slack [worst_slack -to $port max]
  if {$slack ne ""} {
    puts $out [format "%s\tdelay_max\t%.4f" $port [expr {$period($port) - $slack}]]
  }
  set slack [worst_slack -to $port min]
  if {$slack ne ""} {
    puts $out [format "%s\tdelay_min\t%.4f" $port $slack]
  }
}
close $out
puts "port timing: [llength $inputs] inputs, [llength $outputs] outputs"
