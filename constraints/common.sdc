# ============================================================================
# common.sdc    Clock, interface and crossing constraints of both modes
# ============================================================================

# The caller creates clk and cfg_clk, sets core_period, chain_load,
# bypass_bound and the case analysis first, because the port budgets need
# all of them in place.

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.50 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks cfg_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.050 [all_outputs]
set_load $chain_load [get_ports east_*]

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal edge before.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Shift mode keeps the functional budgets, so that every port stays timed
# while the chains shift.
# Pixel and code chains
set_input_delay  {*}$core_outside -max 4.2 [get_ports west_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports west_*]
set_output_delay {*}$core_outside -max 5.1 [get_ports east_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports east_*]

# Register port
set_input_delay  {*}$config_outside -max 8.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$config_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$config_outside -max 8.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Flags
set_output_delay {*}$core_outside -max 4.7 [get_ports flag_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports flag_*]

# SRAM test port
set_input_delay  {*}$core_outside -max 4.2 [get_ports {mbist_en mbist_sel* mbist_addr* mbist_wen mbist_ren mbist_bm* mbist_wdata*}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {mbist_en mbist_sel* mbist_addr* mbist_wen mbist_ren mbist_bm* mbist_wdata*}]
set_output_delay {*}$core_outside -max 5.1 [get_ports {mbist_rdata* mbist_rvalid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_rdata* mbist_rvalid}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is taken as launched at its own clock's edge, so the bound
# below has an arrival to count from.
set_input_delay {*}$core_outside   0.0 [get_ports rst_n]
set_input_delay {*}$config_outside 0.0 [get_ports cfg_rst_n]

# rst_n and cfg_rst_n are asynchronous and synchronized inside. The bound
# keeps each reset wire to its synchronizer's first stage within 4.5 ns.
set reset_ends [concat [get_pins {u_*rst_sync.stage1*/D}] [all_registers -async_pins]]
set_max_delay -ignore_clock_latency 4.5 -from [get_ports {rst_n cfg_rst_n}] -to $reset_ends

# In scan shift the bypass takes the reset ports around the synchronizers
# to every register's reset pins and synchronous reset terms. The caller
# sets the bound of those paths in bypass_bound. Note that the data pins
# that all_registers returns include the asynchronous reset pins, so this
# bound, not 4.5 ns, applies to the bypass into them.
set bypass_ends {}
foreach pin [all_registers -data_pins] {
  if {![string match u_*rst_sync.stage1* [get_full_name $pin]]} {
    lappend bypass_ends $pin
  }
}
set_max_delay -ignore_clock_latency $bypass_bound -from [get_ports {rst_n cfg_rst_n}] -to $bypass_ends
# An asynchronous reset input has no edge to hold against.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and cfg_clk are asynchronous, and every crossing ends in a
# synchronizer or a held handshake register. Each crossing is bounded to
# one core cycle, so the settings copy and the synchronizers see fresh data.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# Same bound from the configuration side into the core.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Crossings between asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Likewise from the configuration side into the core.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
