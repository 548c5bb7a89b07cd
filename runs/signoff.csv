name,figure,value
ebc_lane,bench_block_cycles,11448
ebc_lane,bench_mcoeff_per_s,516
ebc_lane,cell_area_um2,3902.18
ebc_lane,core_area_um2,9555.44
ebc_lane,die_area_um2,9768.66
ebc_lane,excepted_endpoints,928
ebc_lane,exceptions,10
ebc_lane,hold_slack_ns,0.01031
ebc_lane,max_delays_ns,1.25
ebc_lane,period_ns,1.25
ebc_lane,power_mw,33.9923
ebc_lane,setup_slack_ns,0.091273
ebc_lane,synth_cells,24087
ebc_lane,timed_endpoints,19672
ebc_lane,wire_length_um,146679
