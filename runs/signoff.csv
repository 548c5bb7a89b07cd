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
