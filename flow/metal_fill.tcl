# ============================================================================
# metal_fill.tcl    Metal fill shapes for the final GDS
# ============================================================================

# The fill is placed on a copy of the final database in memory and written
# out as a list of shapes for metal_fill.py. The database itself is never
# written, so its netlist, wires and parasitics stay as routed and timed.

read_db $::env(FILL_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set work  [file dirname $::env(FILL_SHAPES)]

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Width is across the layer's direction and length along it. The shapes are
# the kit's fill pattern of 2 x 5 um, then 1 um wide strips for the gaps
# between wires, all within its fill width of 1 to 5 um (MFil.a1, MFil.a2)
# and 5 to 10 um on TopMetal1 (TM1Fil.a, TM1Fil.a1). The space between
# fill shapes is the pattern's 1.2 um (MFil.b asks 0.6 um), except on
# Metal2 and Metal3, which need the denser 0.6 um to reach their global
# density of 35%. The space to other metal is the least that the kit
# allows (MFil.c and TM1Fil.c), so that Metal1 fits between the rails.
#
# Two instances abut with no gap, and the chip may run its own wires up to
# the block's obstruction at minimum spacing. Fill therefore stays clear of
# every edge of the die by max(MFil.c, MFil.b / 2) = max(0.42, 0.30) =
# 0.42 um on Metal1 to Metal5, and by max(TM1Fil.c, TM1Fil.b / 2) =
# max(3.0, 1.5) = 3.0 um on TopMetal1. Metal across the edge is then at
# least MFil.c away from this fill, and the neighbour's fill at least
# MFil.b. TopMetal2 belongs to the chip and is not filled.
#
# layer      widths         lengths        fill   metal  edge
set rules {
  Metal1     {2.0 1.0 1.0}  {5.0 5.0 2.0}  1.2    0.42   0.42
  Metal2     {2.0 1.0 1.0}  {5.0 5.0 2.0}  0.6    0.42   0.42
  Metal3     {2.0 1.0 1.0}  {5.0 5.0 2.0}  0.6    0.42   0.42
  Metal4     {2.0 1.0 1.0}  {5.0 5.0 2.0}  1.2    0.42   0.42
  Metal5     {2.0 1.0 1.0}  {5.0 5.0 2.0}  1.2    0.42   0.42
  TopMetal1  {10.0 5.0}     {5.0 5.0}      3.0    3.0    3.0
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

if {[llength [$block getFills]] != 0} {
  utl::error FLW 950 "The database already holds fill."
}

# density_fill takes one clearance for all layers of its rules file, so
# each layer is filled on its own, inside the die shrunk by its edge.
set die [$block getDieArea]
foreach {name widths lengths fill_space metal_space edge} $rules {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 951 "No layer $name in the technology."
  }
  set rules_file [file join $work fill_$name.json]
  set stream [open $rules_file w]
  puts $stream [format {{"layers": {"%s": {"layer": 0, "datatype": 0, "name": "%s",
  "space_to_outline": 0, "non-opc": {"datatype": 22, "width": [%s], "height": [%s],
  "space_to_fill": %s, "space_to_non_fill": %s}}}}} \
    $name $name [join $widths ", "] [join $lengths ", "] $fill_space $metal_space]
  close $stream

  set area {}
  foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] sign {1 1 -1 -1} {
    lappend area [expr {double($value) / $dbu + $sign * $edge}]
  }
  set before [llength [$block getFills]]
  density_fill -rules $rules_file -area $area
  puts "FILL: $name [expr {[llength [$block getFills]] - $before}] shapes"
}

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# density_fill does not see a pin that no wire touches, such as the unread
# reg_wdata[30] and reg_wdata[31], and filled TopMetal1 within 0.7 um of
# them (TM1Fil.c). Fill shapes within the metal spacing of any pin are
# therefore left out. The pins are binned by 50 um squares so that each
# shape is held only to the pins near it.
set bin [expr {50 * $dbu}]
set keepouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      set index [lsearch -exact $rules $name]
      if {$index < 0} {
        continue
      }
      set space [expr {round([lindex $rules [expr {$index + 4}]] * $dbu)}]
      set keepout [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      lassign $keepout x1 y1 x2 y2
      for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
        for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
          dict lappend keepouts "$name $column $row" $keepout
        }
      }
    }
  }
}

proc near_pin {keepouts bin name x1 y1 x2 y2} {
  foreach column [lsort -unique [list [expr {$x1 / $bin}] [expr {$x2 / $bin}]]] {
    foreach row [lsort -unique [list [expr {$y1 / $bin}] [expr {$y2 / $bin}]]] {
      if {![dict exists $keepouts "$name $column $row"]} {
        continue
      }
      foreach keepout [dict get $keepouts "$name $column $row"] {
        lassign $keepout left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

set stream [open $::env(FILL_SHAPES) w]
puts $stream "# units $dbu"
set written 0
set dropped 0
foreach shape [$block getFills] {
  set box [$shape getRect]
  set name [[$shape getTechLayer] getName]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[near_pin $keepouts $bin $name {*}$corners]} {
    incr dropped
    continue
  }
  puts $stream "$name [join $corners]"
  incr written
}
close $stream
puts "FILL: $dropped shapes left out beside pins"
puts "FILL: $written shapes written to $::env(FILL_SHAPES)"
