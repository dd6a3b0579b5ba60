# ============================================================================
# pair.sdc    Two abutted instances on one clock
# ============================================================================

# Each instance's clk pin has a port of its own, both sources of clk. With
# no latency set the two pins see the same edge. The clocks are
# propagated, so each instance's own tree counts: the flat pair times it
# through the netlist and the timing models through their clock tree arcs.
create_clock -name clk     -period 9.433 [get_ports {u_west_clk u_east_clk}]
create_clock -name cfg_clk -period 20.0  [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks cfg_clk]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Clock margins
set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drivers and loads
# The chip drives every input of the pair with sg13g2_buf_4, the clock
# pins included. Between the instances, u_west's own east outputs drive.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports east_*]

# Chain ends of the pair
set_input_delay  -clock clk -max 4.2 [get_ports west_*]
set_input_delay  -clock clk -min 0.0 [get_ports west_*]
set_output_delay -clock clk -max 5.1 [get_ports east_*]
set_output_delay -clock clk -min 0.0 [get_ports east_*]
