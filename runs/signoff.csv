name,figure,value
ebc_lane,bench_block_cycles,11446
ebc_lane,bench_mcoeff_per_s,516
ebc_lane,cell_area_um2,3912.76
ebc_lane,core_area_um2,9555.44
ebc_lane,die_area_um2,9768.66
ebc_lane,excepted_endpoints,928
ebc_lane,exceptions,10
ebc_lane,hold_slack_ns,0.011494
ebc_lane,max_delays_ns,1.25
ebc_lane,period_ns,1.25
ebc_lane,power_mw,33.9498
ebc_lane,setup_slack_ns,0.081469
ebc_lane,synth_cells,24176
ebc_lane,timed_endpoints,19580
ebc_lane,wire_length_um,146693
ebc_top,bench_block_cycles,11446
ebc_top,bench_mcoeff_per_s,516
ebc_top,cell_area_um2,6922.42
ebc_top,core_area_um2,23286
ebc_top,die_area_um2,111883
ebc_top,excepted_endpoints,1446
ebc_top,exceptions,24
ebc_top,hold_slack_ns,0.010168
ebc_top,max_delays_ns,1.25
ebc_top,period_ns,1.25
ebc_top,power_mw,280.223
ebc_top,setup_slack_ns,0.061746
ebc_top,synth_cells,27465
ebc_top,timed_endpoints,38806
ebc_top,wire_length_um,508584
ebc_top_narrow,bench_block_cycles,11446
ebc_top_narrow,bench_mcoeff_per_s,516
ebc_top_narrow,cell_area_um2,7132.94
ebc_top_narrow,core_area_um2,15439.6
ebc_top_narrow,die_area_um2,103965
ebc_top_narrow,excepted_endpoints,1446
ebc_top_narrow,exceptions,24
ebc_top_narrow,hold_slack_ns,0.009378
ebc_top_narrow,max_delays_ns,1.25
ebc_top_narrow,period_ns,1.25
ebc_top_narrow,power_mw,280.296
ebc_top_narrow,setup_slack_ns,0.024176
ebc_top_narrow,synth_cells,27465
ebc_top_narrow,timed_endpoints,38806
ebc_top_narrow,wire_length_um,503951
