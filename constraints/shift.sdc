# ============================================================================
# shift.sdc    Scan shift mode constraints of dabchick_enc
# ============================================================================

set core_period   40.0
set config_period 40.0
set bypass_bound  $core_period
set chain_load    0.050

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift holds scan enable high, so every scan flop takes its scan input,
# the clock gates pass the clock and the SRAM enables stay low.
set_case_analysis 1 [get_ports scan_en]

# Shift holds test mode high, so the reset ports drive the reset nets
# directly through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------

# Chains 0 to 6 run on clk and chain 7 on cfg_clk.
set core_scan_in    {}
set core_scan_out   {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside   -max 10.0 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside   -min 0.0  [get_ports $core_scan_in]
set_output_delay {*}$core_outside   -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside   -min 0.0  [get_ports $core_scan_out]

set_input_delay  {*}$config_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$config_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$config_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config_outside -min 0.0  [get_ports {scan_out[7]}]

