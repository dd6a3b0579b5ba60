# ============================================================================
# macro_place.tcl    SRAM strips and code FIFO placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Exactly one instance of the master whose name matches; flat names join
# the levels with "." or "/".
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 900 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Lower left corner of the oriented outline at x y, in database units
proc place_outline {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box  [$inst getBBox]
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  puts [format "Macro %-36s %-2s  %9.3f %9.3f  %9.3f %9.3f" [$inst getName] $orient \
    [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

# Snap down to the 5 nm manufacturing grid
proc on_grid {value} {
  return [expr {int($value / 5) * 5}]
}

set residual_master    RM_IHPSG13_1P_512x64_c2_bm_bist
set coefficient_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set fifo_master        RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

# Y, Co and Cg from west to east. The west macro sits on the core's west
# edge, the east one on its east edge and the middle one centred.
set components {y co cg}

set residual_width    [[[find_macro $residual_master {u_slice_y[./]u_resid_ram[./]}] getMaster] getWidth]
set residual_height   [[[find_macro $residual_master {u_slice_y[./]u_resid_ram[./]}] getMaster] getHeight]
set coefficient_width [[[find_macro $coefficient_master {u_slice_y[./]u_coef_ram[./]}] getMaster] getWidth]

set column 0
foreach component $components {
  set residual    [find_macro $residual_master    "u_slice_${component}\[./\]u_resid_ram\[./\]"]
  set coefficient [find_macro $coefficient_master "u_slice_${component}\[./\]u_coef_ram\[./\]"]

  foreach inst [list $residual $coefficient] width [list $residual_width $coefficient_width] {
    set x($inst) [on_grid [expr {$core_lx + $column * ($core_ux - $core_lx - $width) / 2.0}]]
  }

  # Pins lie on the bottom edge at R0, so the north row keeps R0 and the
  # south row is mirrored to face the band.
  place_outline $residual    R0 $x($residual)    [expr {$core_uy - $residual_height}]
  place_outline $coefficient MX $x($coefficient) $core_ly
  incr column
}

# ----------------------------------------------------------------------------
# Code FIFO
# ----------------------------------------------------------------------------

# The band between the strips holds the chain channel in its middle. The
# FIFO sits on the channel's north side at the east edge, beside chain
# stage 3, with its pins facing down into the channel.
set coefficient_height [[[find_macro $coefficient_master {u_slice_y[./]u_coef_ram[./]}] getMaster] getHeight]
set band_low   [expr {$core_ly + $coefficient_height}]
set band_high  [expr {$core_uy - $residual_height}]
set channel    [expr {90 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set fifo      [find_macro $fifo_master {u_code_fifo[./]u_ram[./]}]
set fifo_y    [expr {($band_low + $band_high + $channel) / 2}]
set fifo_y    [expr {$core_ly + int(ceil(double($fifo_y - $core_ly) / $row_height)) * $row_height}]
place_outline $fifo R0 [expr {$core_ux - [[$fifo getMaster] getWidth]}] $fifo_y

# Every SRAM of the design has to be one of the seven above.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 901 "Macro [$inst getName] has no place in the floorplan."
  }
}
