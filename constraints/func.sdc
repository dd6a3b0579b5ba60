# ============================================================================
# func.sdc    Functional mode constraints of dabchick_enc
# ============================================================================

set core_period   9.433
set config_period 20.0
set bypass_bound  $core_period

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
# Scan data
# ----------------------------------------------------------------------------

# Chains 0 to 6 run on clk and chain 7 on cfg_clk.
set core_scan_in {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
}

# scan_in reaches only scan inputs, which ignore it while scan_en is 0,
# but the flops' setup checks on them stay timed. Every chain on clk starts
# on a falling-edge flop, so the input takes 2 ns, as in the flow, to fit
# half a period.
set_input_delay  {*}$core_outside   -max 2.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside   -min 0.0 [get_ports $core_scan_in]
set_input_delay  {*}$config_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$config_outside -min 0.0 [get_ports {scan_in[7]}]

# scan_out follows the last flop of its chain in normal operation too, so
# it takes the budget of the north outputs on its chain's clock.
set core_scan_out {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core_outside   -max 5.1 [get_ports $core_scan_out]
set_output_delay {*}$core_outside   -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$config_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config_outside -min 0.0 [get_ports {scan_out[7]}]
