# ============================================================================
# scan_netlist.tcl    Stitched database and netlist from a placement
# ============================================================================

foreach lib $::env(SCAN_LIBERTY) {
  read_liberty $lib
}
read_db $::env(SCAN_DATABASE)

set output $::env(SCAN_OUTPUT)
file mkdir $output
set ::env(SCAN_CHAIN_FILE) [file join $output scan_chains.txt]
source [file join [file dirname [info script]] .. flow scan_stitch.tcl]

write_db      [file join $output stitched.odb]
write_verilog [file join $output stitched.v]
