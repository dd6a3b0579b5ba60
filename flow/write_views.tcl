# ============================================================================
# write_views.tcl    Base timing model of one corner, LEF and netlist
# ============================================================================

# One corner a session: with several corners loaded, every model gets the
# slow clock-to-output delays. The model written here has single setup and
# hold values at zero input transition, and scripts/model_tables.py turns
# it into the hand-off model.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

if {[info exists ::env(VIEW_BASE_LIB)]} {
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  write_timing_model -library_name dabchick_enc_$corner -cell_name dabchick_enc $::env(VIEW_BASE_LIB)
}

# The netlist leaves out the fill cells and keeps the antenna diodes,
# whose pins the SPEF loads.
if {[info exists ::env(VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT_LEF)
  set fill {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell getType] eq "CORE_SPACER"} {
        lappend fill [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $fill $::env(VIEW_DIR)/dabchick_enc.v
}
