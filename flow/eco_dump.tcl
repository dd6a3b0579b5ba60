# ============================================================================
# eco_dump.tcl    Instances, pins and nets of a database as text
# ============================================================================

read_db $::env(ECO_DUMP_DATABASE)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP_FILE) w]

foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out [join [list I [$inst getName] [[$inst getMaster] getName] $x $y \
                     [$inst getOrient] [$inst getPlacementStatus]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName]] "\t"]
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list B [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] \
                     [$bterm getIoType]] "\t"]
}

foreach net [$block getNets] {
  puts $out [join [list N [$net getName] [$net getSigType] \
                     [expr {[$net getWire] eq "NULL" ? 0 : 1}]] "\t"]
}

close $out
