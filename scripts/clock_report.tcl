# ============================================================================
# clock_report.tcl    Clock insertion, skew and port window check
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Derates are left out, so the figures are those of the slow tables.
unset_timing_derate

if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "SPEF [file tail $::env(FLOW_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set insertion_limit $::env(CLOCK_INSERTION_MAX)
set skew_limit      $::env(CLOCK_SKEW_MAX)
set window_limit    $::env(CLOCK_PORT_WINDOW)

# ----------------------------------------------------------------------------
# Latency of the active edge
# ----------------------------------------------------------------------------

# A register behind a clock inverter takes its rising CLK edge from the
# falling source edge, half a period later, so the earlier of the two
# arrivals belongs to the edge that the pin sees first after its own.
proc latency {pin period} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  return [expr {$rise <= $fall ? $rise : $rise - $period / 2.0}]
}

proc spread {pins period} {
  set low  {}
  set high {}
  foreach pin $pins {
    set value [latency $pin $period]
    if {$value eq ""} {
      continue
    }
    if {$low eq "" || $value < [lindex $low 0]} {
      set low [list $value [get_full_name $pin]]
    }
    if {$high eq "" || $value > [lindex $high 0]} {
      set high [list $value [get_full_name $pin]]
    }
  }
  return [list $low $high]
}

set failures 0
proc judge {label value limit detail} {
  global failures
  if {$value > $limit} {
    puts [format "FAIL  %-28s %6.3f ns over %.3f ns  %s" $label $value $limit $detail]
    incr failures
  } else {
    puts [format "ok    %-28s %6.3f ns within %.3f ns  %s" $label $value $limit $detail]
  }
}

puts "Clock check at the slow corner, $parasitics"

# ----------------------------------------------------------------------------
# Registers and SRAM clock pins
# ----------------------------------------------------------------------------

# SRAM clock pins that the clock reaches, test clocks aside
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match *CLK $name] && ![string match *BIST* $name] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [get_pins "[$inst getName]/$name"]
    }
  }
}

foreach clock {clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set sinks  [all_registers -clock $clock -clock_pins -edge_triggered]
  foreach pin $macro_pins {
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    puts "FAIL  $clock reaches no register"
    incr failures
    continue
  }
  lassign [spread $sinks $period] low high
  judge "$clock insertion" [lindex $high 0] $insertion_limit [lindex $high 1]
  judge "$clock skew" [expr {[lindex $high 0] - [lindex $low 0]}] $skew_limit \
    "[lindex $low 1] [format %.3f [lindex $low 0]]"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

set inputs  [get_ports {west_* mbist_en mbist_sel* mbist_addr* mbist_wen mbist_ren mbist_bm* mbist_wdata* reg_req reg_we reg_addr* reg_wdata*}]
set outputs [get_ports {east_* flag_* mbist_rdata* mbist_rvalid reg_ack reg_rdata*}]

# Clock pins of the registers at the far end of one timed path from or to
# a port
set register_clock [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}

set port_pins [dict create]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if {[dict exists $register_clock $cell]} {
    dict set port_pins $cell [dict get $register_clock $cell]
  }
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[catch {get_cells -of_objects $start} cell] || ![llength $cell]} {
    continue
  }
  set cell [get_full_name $cell]
  if {[dict exists $register_clock $cell]} {
    dict set port_pins $cell [dict get $register_clock $cell]
  }
}

foreach clock {clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set pins {}
  foreach pin [dict values $port_pins] {
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "FAIL  no port registers on $clock"
    incr failures
    continue
  }
  lassign [spread $pins $period] low high
  judge "$clock port window ([llength $pins])" [expr {[lindex $high 0] - [lindex $low 0]}] \
    $window_limit "[lindex $low 1] to [lindex $high 1]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CLOCK CHECK FAIL ($failures)"
  exit 1
}
puts "CLOCK CHECK PASS"
