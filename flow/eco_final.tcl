# ============================================================================
# eco_final.tcl    The routed patch with its fill, as the database
# ============================================================================

# Reads the patched DEF with the nets that flow/eco_route.tcl routed
# (flow/eco_splice.py splice), puts the fill back and writes the database
# that the flow's report and GDS stages take. A DEF written from the start
# database and read back this way writes the same DEF again, byte for byte.
#
# Inputs: ECO_FINAL_DEF (spliced DEF), ECO_FINAL_FILL (the fill cells that
#         flow/eco_functional.tcl took out)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]

# The supply rules of the grid (flow/pdn.tcl), which a DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground

# ----------------------------------------------------------------------------
# Fill cells back
# ----------------------------------------------------------------------------

# The fill placement fills every gap again. Gaps that the patch left alone
# get the cells that they had, and each of those takes back its old name.
set fill {}
set in [open $::env(ECO_FINAL_FILL)]
while {[gets $in line] >= 0} {
  lappend fill [split $line "\t"]
}
close $in
filler_placement $::env(FILL_CELLS)
set returned 0
set old_fill [dict create]
foreach entry $fill {
  lassign $entry name master x y orient
  dict set old_fill [list $master $x $y $orient] $name
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master]} {
    continue
  }
  set key [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $old_fill $key]} {
    continue
  }
  set name [dict get $old_fill $key]
  if {[$inst getName] ne $name && [$block findInst $name] eq "NULL"} {
    $inst rename $name
  }
  if {[$inst getName] eq $name} {
    incr returned
  }
}
puts "ECO: $returned of [llength $fill] fill cells back in place, [expr {[llength $fill] - $returned}] replaced around the patch"
global_connect
check_placement -verbose

write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
