# ============================================================================
# pair_timing.tcl    Chains between two abutted instances at one corner
# ============================================================================

# Runs in sta. VIEW_KIND model links the pair to the corner's timing
# model, flat links it to the final netlist with each instance's SPEF.
set corner $::env(VIEW_CORNER)
if {$::env(VIEW_KIND) eq "flat"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_NETLIST)
} else {
  read_liberty $::env(VIEW_LIB)
}
read_verilog $::env(VIEW_PAIR)
link_design dabchick_pair
if {$::env(VIEW_KIND) eq "flat"} {
  foreach instance {u_west u_east} {
    read_spef -path $instance $::env(VIEW_SPEF)
  }
}
read_sdc $::env(VIEW_SDC)

# Worst slack of each chain through the links between the instances
set out [open $::env(PAIR_TIMING_OUT) w]
puts $out "chain\tcheck\tslack_ns\tstartpoint\tendpoint"
foreach chain {pix code} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through [get_pins u_west/east_${chain}_*] -path_delay $side \
                 -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "PAIR TIMING FAIL: no $check path on the $chain chain"
      exit 1
    }
    set path [lindex $paths 0]
    puts $out [format "%s\t%s\t%.4f\t%s\t%s" $chain $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_checks -through [get_pins u_west/east_*] -path_delay min_max -digits 3
