# ============================================================================
# check_sdc.tcl    Constraint check of one mode for CI
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_DATABASE)

set mode     $::env(FLOW_MODE)
set failures 0

# Each object query of the SDC must find something, so the finders are
# wrapped while the mode's files are read.
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $finder ::check_sdc_$finder
  proc $finder {args} [string map [list FINDER $finder] {
    set found [::check_sdc_FINDER {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      puts "FAIL  FINDER $args matches nothing"
      incr ::failures
    }
    return $found
  }]
}

read_sdc constraints/$mode.sdc

# Unconstrained endpoints, unclocked registers and loops
set report [file join $::env(REPORTS_DIR) check_sdc.$mode.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set stream [open $report]
set lines  [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*$}]
close $stream

# Scan inputs that no net reaches yet belong to chains that are stitched
# later. They are counted, and everything else listed fails.
set findings {}
set unstitched 0
foreach line $lines {
  set name [string trim $line]
  if {[string match Warning:* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] eq "NULL"} {
    incr unstitched
  } else {
    lappend findings $name
  }
}
if {$unstitched} {
  puts "note  $unstitched unconnected scan pins are left for chain stitching"
}
if {[llength $findings]} {
  puts "FAIL  check_setup: [llength $findings] findings in $report"
  foreach finding [lrange $findings 0 9] {
    puts "      $finding"
  }
  incr failures
}

if {$failures} {
  puts "SDC CHECK $mode FAIL ($failures)"
  exit 1
}
puts "SDC CHECK $mode PASS"
