# ============================================================================
# diode_cells.tcl    The ECO stage's diodes in a window, for a picture
# ============================================================================
#
# Writes one line "name master x0 y0 x1 y1" (um) for each diode of
# flow/diodes.tcl (PIN_DIODE_*) and of the ECO stage's antenna repair
# (ANTENNA_*) that lies within DIODE_WINDOW "x0 y0 x1 y1" (um), for
# flow/eco_image.py. Fails if the window holds none.
#
# DIODE_DATABASE  final database
# DIODE_WINDOW    window in um
# DIODE_CELLS     output file

read_db $::env(DIODE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(DIODE_WINDOW) wx0 wy0 wx1 wy1
set out [open $::env(DIODE_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1} {
    puts $out "[$inst getName] [[$inst getMaster] getName] $x0 $y0 $x1 $y1"
    incr count
  }
}
close $out
if {$count == 0} {
  error "diode_cells: no diode in the window $::env(DIODE_WINDOW)"
}
puts "diode_cells: $count diodes in the window"
