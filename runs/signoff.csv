name,figure,value
dabchick_enc,bench_cycles,70488
dabchick_enc,bench_first_pass_cycles,12505
dabchick_enc,bench_load_end_ns,664829
dabchick_enc,bench_load_start_ns,921
dabchick_enc,cell_area_um2,1.17554e+06
dabchick_enc,core_area_um2,4.71919e+06
dabchick_enc,die_area_um2,4.79567e+06
dabchick_enc,excepted_endpoints,4161
dabchick_enc,exceptions,11
dabchick_enc,hold_slack_ns,0.070172
dabchick_enc,max_delays_ns,53.933
dabchick_enc,period_ns,9.433
dabchick_enc,power_mw,67.0159
dabchick_enc,setup_slack_ns,0.173807
dabchick_enc,synth_cells,39531
dabchick_enc,timed_endpoints,43089
dabchick_enc,wire_length_um,4.11158e+06
dabchick_enc-1_1,bench_cycles,70488
dabchick_enc-1_1,bench_first_pass_cycles,12505
dabchick_enc-1_1,bench_load_end_ns,664829
dabchick_enc-1_1,bench_load_start_ns,921
dabchick_enc-1_1,cell_area_um2,1.17906e+06
dabchick_enc-1_1,core_area_um2,4.71919e+06
dabchick_enc-1_1,die_area_um2,4.79567e+06
dabchick_enc-1_1,excepted_endpoints,4372
dabchick_enc-1_1,exceptions,11
dabchick_enc-1_1,hold_slack_ns,0.064358
dabchick_enc-1_1,max_delays_ns,53.933
dabchick_enc-1_1,period_ns,9.433
dabchick_enc-1_1,power_mw,67.2164
dabchick_enc-1_1,setup_slack_ns,0.173787
dabchick_enc-1_1,synth_cells,39966
dabchick_enc-1_1,timed_endpoints,43323
dabchick_enc-1_1,wire_length_um,4.13693e+06
