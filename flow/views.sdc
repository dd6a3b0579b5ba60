# ============================================================================
# views.sdc    Clocks for the macro's timing models
# ============================================================================

# The models carry the macro's own delays only. Port budgets, drivers,
# loads, uncertainty and derates belong to the chip that instantiates it,
# and a driving cell here would be counted into every arc.

create_clock -name clk     -period 9.433 [get_ports clk]
create_clock -name cfg_clk -period 20.0  [get_ports cfg_clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks cfg_clk]
