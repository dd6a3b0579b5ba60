# ============================================================================
# pair_timing.tcl    Chains between two abutted instances at one corner
# ============================================================================

# Runs in sta. VIEW_KIND model links the pair to the corner's timing
# model, flat links it to the final netlist with each instance's SPEF and
# the SPEF of the pair's own nets (VIEW_PAIR_SPEF).
# VIEW_LIBS holds the corner's cell libraries, whose sg13g2_buf_4 drives
# the pair's inputs in both.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {$::env(VIEW_KIND) eq "flat"} {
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
  # The nets that cross an instance's edge are the pair's own: the links
  # between the instances and the nets from the pair's ports. Their wires
  # are the instances' port nets joined (scripts/view_netlists.py).
  read_spef $::env(VIEW_PAIR_SPEF)
}
read_sdc $::env(VIEW_SDC)

# Clock skew
# A positive skew delays u_east's clock, a negative one u_west's, by
# source latency at the instance's clock port, which no derate scales.
proc apply_skew {skew} {
  set_clock_latency -source 0.0 [get_ports {u_west_clk u_east_clk}]
  if {$skew > 0.0} {
    set_clock_latency -source $skew [get_ports u_east_clk]
  } elseif {$skew < 0.0} {
    set_clock_latency -source [expr {-$skew}] [get_ports u_west_clk]
  }
}

# Worst slack of each chain through the links between the instances,
# with equal clock arrival and then with u_east's clock VIEW_PAIR_SKEW
# later and earlier.
set skew $::env(VIEW_PAIR_SKEW)
set out [open $::env(PAIR_TIMING_OUT) w]
puts $out "skew_ns\tchain\tcheck\tslack_ns\tstartpoint\tendpoint"
foreach applied [list 0.0 $skew [expr {-$skew}]] {
  apply_skew $applied
  foreach chain {pix code} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -through [get_pins u_west/east_${chain}_*] -path_delay $side \
                   -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts "PAIR TIMING FAIL: no $check path on the $chain chain"
        exit 1
      }
      set path [lindex $paths 0]
      puts $out [format "%.4f\t%s\t%s\t%.4f\t%s\t%s" $applied $chain $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
apply_skew 0.0
report_checks -through [get_pins u_west/east_*] -path_delay min_max -digits 3
