# ============================================================================
# eco_paths.tcl    Worst paths through the cells that an ECO added
# ============================================================================
#
# Reads the ECO's final database with the sign-off run's parasitics of one
# corner and reports the worst path of the mode's constraints that passes
# through an output pin of a new cell, for setup or hold, and the worst
# path of the whole design beside it. A report for the run record; it
# judges nothing.
#
# ECO_PATHS_LIBS      Liberty files of the corner
# ECO_PATHS_DATABASE  final database
# ECO_PATHS_SPEF      parasitics of the corner
# ECO_PATHS_SDC       constraints of the mode
# ECO_PATHS_CELLS     new cells, one "name master x0 y0 x1 y1" a line
# ECO_PATHS_CHECK     max (setup) or min (hold)

foreach lib $::env(ECO_PATHS_LIBS) { read_liberty $lib }
read_db $::env(ECO_PATHS_DATABASE)
read_spef $::env(ECO_PATHS_SPEF)
# The port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]

set pins {}
set names 0
set in [open $::env(ECO_PATHS_CELLS)]
while {[gets $in line] >= 0} {
  set name [lindex $line 0]
  set inst [get_cells -quiet $name]
  if {$inst eq ""} { error "eco_paths: new cell $name is not in the database" }
  incr names
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] { lappend pins $pin }
}
close $in
if {$names == 0 || [llength $pins] == 0} { error "eco_paths: no new cell outputs" }

set check $::env(ECO_PATHS_CHECK)
puts "ECO PATHS: $names new cells, [llength $pins] output pins, check $check"
puts "ECO PATHS: worst path through a new cell"
report_checks -path_delay $check -through $pins -format full_clock_expanded -fields {fanout cap slew} -digits 4
puts "ECO PATHS: worst path of the design"
report_checks -path_delay $check -format end -digits 4 -group_path_count 3
