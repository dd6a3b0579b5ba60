# ============================================================================
# keepout.tcl    Macro halos and channel blockages
# ============================================================================

# IHP needs no taps. Rows are cut around every macro by its halo instead.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Channels between macros
# ----------------------------------------------------------------------------

# The placer fills narrow channels between side-by-side macros with logic,
# and global routing then overflows at their mouths. A soft blockage keeps
# global placement out of each channel and 20 um beyond its ends, while
# repair buffers may still land there.
set widest_channel [expr {60 * $dbu}]
set mouth          [expr {20 * $dbu}]
set core           [$block getCoreArea]

foreach left $macros {
  set a [$left getBBox]
  foreach right $macros {
    set b [$right getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set low  [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {$gap <= 0 || $gap > $widest_channel || $high <= $low} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [$a xMax] \
      [expr {max([$core yMin], $low - $mouth)}] [$b xMin] \
      [expr {min([$core yMax], $high + $mouth)}]]
    $blockage setSoft
    puts "Soft blockage between [$left getName] and [$right getName]"
  }
}
