# ============================================================================
# func.sdc    Functional mode constraints of dabchick_enc
# ============================================================================

set core_period   9.433
set config_period 20.0

# East outputs drive the abutted neighbour's west inputs directly.
set chain_load    0.010

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Normal operation holds scan enable low, so only the functional data input
# of every scan flop is timed and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Normal operation holds test mode low, so the reset synchronizers drive
# the reset nets and the port bypass is not timed.
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# scan_out carries chain data only while scan_en is high. Its shift budget
# is timed in the shift mode, and its value is not used here.
set_false_path -to [get_ports scan_out*]
