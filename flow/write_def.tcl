# ============================================================================
# write_def.tcl    DEF copy of a database for pictures
# ============================================================================

read_db $::env(FLOW_DATABASE)
write_def $::env(FLOW_DEF)
