name,figure,value
dabchick_enc,bench_cycles,62169
dabchick_enc,bench_first_pass_cycles,10425
dabchick_enc,bench_load_end_ns,586348
dabchick_enc,bench_load_start_ns,921
dabchick_enc,cell_area_um2,1.28067e+06
dabchick_enc,core_area_um2,4.90767e+06
dabchick_enc,die_area_um2,4.98566e+06
dabchick_enc,excepted_endpoints,4233
dabchick_enc,exceptions,11
dabchick_enc,hold_slack_ns,0.051058
dabchick_enc,max_delays_ns,53.933
dabchick_enc,period_ns,9.433
dabchick_enc,power_mw,62.4631
dabchick_enc,setup_slack_ns,0.326232
dabchick_enc,synth_cells,44623
dabchick_enc,timed_endpoints,46461
dabchick_enc,wire_length_um,4.20624e+06
