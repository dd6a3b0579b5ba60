# ============================================================================
# flow.sdc    Implementation constraints covering both modes
# ============================================================================

set core_period   9.433
set config_period 20.0
set chain_load    0.010

# With test_mode free the reset ports also reach the synchronous reset
# terms of the datapath through the bypass. That happens only in scan
# shift at 40 ns, so those paths are bounded to 20 ns, not a core period.
set bypass_bound  20.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]

# scan_en and test_mode get no case analysis here, so placement and repair
# see the shift paths and the reset bypass beside the functional ones and
# fix hold on both. Sign-off fixes each mode with func.sdc and shift.sdc.

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------

# Chains 0 to 6 run on clk and chain 7 on cfg_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# The shift budgets of 10 ns at 40 ns cannot be stated at the functional
# period, so the scan ports take tighter budgets that leave the chains
# less time than shift does. Every chain on clk starts on a falling-edge
# flop, so its input has 2 ns to leave room within half a period.
set_input_delay  {*}$core_outside   -max 2.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside   -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside   -max 5.1 [get_ports $core_scan_out]
set_output_delay {*}$core_outside   -min 0.0 [get_ports $core_scan_out]

set_input_delay  {*}$config_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$config_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config_outside -min 0.0 [get_ports {scan_out[7]}]
