# ============================================================================
# write_mode_sdc.tcl    One mode's constraints with the budgets resolved
# ============================================================================

# The mode files place the port budgets at the routed tree's mean clock
# arrival. Written out after the routed design is loaded, they carry plain
# numbers and need no helper script.
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
source constraints/$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $::env(VIEW_DIR)/dabchick_enc_$::env(VIEW_MODE).sdc
