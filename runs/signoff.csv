name,figure,value
ebc_lane,bench_block_cycles,11448
ebc_lane,bench_mcoeff_per_s,516
ebc_lane,cell_area_um2,3898.41
ebc_lane,core_area_um2,9555.44
ebc_lane,die_area_um2,9768.66
ebc_lane,excepted_endpoints,928
ebc_lane,exceptions,10
ebc_lane,hold_slack_ns,0.008057
ebc_lane,max_delays_ns,1.25
ebc_lane,period_ns,1.25
ebc_lane,power_mw,33.9243
ebc_lane,setup_slack_ns,0.060827
ebc_lane,synth_cells,24087
ebc_lane,timed_endpoints,19672
ebc_lane,wire_length_um,144374
