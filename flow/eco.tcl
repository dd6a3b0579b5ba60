# ============================================================================
# eco.tcl    Slew and hold repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The final report's extraction is read. With an extraction in this
# session the detailed router later stopped on non-orthogonal wires
# (DRT-1010) of nets that the ECO had not touched. The kit's rules are
# nominal, and sign-off scales them by 1.12 at the slow corner and by
# 0.88 at the fast one, so the repair below keeps margins for both.
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The fill and decap cells go, so that new cells find room.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_design -slew_margin 15 -cap_margin 15 -verbose
# Sign-off times hold at fast with the capacitance scaled by 0.88 and 5%
# derate, which took about 0.02 ns off the ECO's own figure in r011, so
# the ECO repairs to 0.08 ns to keep 0.05 ns at sign-off.
repair_timing -hold -hold_margin 0.08 -verbose
detailed_placement

# Every gate on an input port's net, every SRAM input and every gate on
# an SRAM output gets a diode beside it, after the last repair has been
# legalized, so that no later cell on those nets goes without one and each
# diode goes beside its gate's final place (flow/diodes.tcl).
source [file join $::env(DESIGN_DIR) diodes.tcl]
if {[diodes::insert $block PIN_DIODE_]} {
  detailed_placement
}
check_placement -verbose
diodes::report $block

# A net keeps its wires unless one of its cells is new, resized or moved.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $changed cells new, resized or moved, $rerouted nets rerouted"

global_route -end_incremental

# remove_fillers took the decap cells out with the fill cells. They go
# back into the free space of the even rows before the router runs, so it
# keeps its Metal1 clear of theirs (flow/decap.tcl).
source $::env(PRE_DETAIL_ROUTE_TCL)

# ----------------------------------------------------------------------------
# Routing, antennas and fill
# ----------------------------------------------------------------------------

set route_args [list -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -verbose 1]
detailed_route {*}$route_args

# Repair to 90% of the cumulative limits, then the last check at the
# kit's own (flow/diodes.tcl).
diodes::tighten
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
diodes::restore
if {[check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]]} {
  utl::error FLW 940 "Antenna violations remain after the ECO."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The final report of the ECO variant extracts the repaired database.
write_db [file join $eco_results 6_1_fill.odb]
