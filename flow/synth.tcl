# ============================================================================
# synth.tcl    ORFS synthesis with the project's ABC script
# ============================================================================

# ORFS offers only its own two ABC scripts. The preamble's "yosys -import"
# skips commands that already exist, so this abc stays in force and swaps
# in abc.script for the liberty mapping of the stock synthesis script.
# The preamble sets a global abc_script of its own, hence the longer names.
set ::project_abc_script [file join [file dirname [file normalize [info script]]] abc.script]
set ::project_abc_runs   0

proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0} {
    error "abc called without -script, so abc.script cannot take its place"
  }
  lset args [expr {$index + 1}] $::project_abc_script
  incr ::project_abc_runs
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl

if {$::project_abc_runs != 1} {
  error "abc.script mapped $::project_abc_runs times, expected once"
}
