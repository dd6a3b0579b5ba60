# ============================================================================
# antenna_def.tcl    Routed DEF of the final database for the antenna check
# ============================================================================

read_db $::env(ANTENNA_DATABASE)
write_def $::env(ANTENNA_DEF)
