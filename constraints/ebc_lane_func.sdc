create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM and register file views are typical only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan shift is off in function
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# the timing views are written with TIMING_VIEWS=1, because a driving cell would count into every arc of the view
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every input is launched by a top register and every output is captured by one, so a boundary path has 1212 ps
# (the period less the setup uncertainty) for both levels: the top takes 600 ps of an input path and 650 ps of an
# output path, which also covers the drain bus between neighbouring lanes (600 + 650 >= 1212)

# tile bus from the distributor
set tile_inputs [get_ports {tile_valid tile_data* tile_last cfg_plane_limit*}]
set_input_delay {*}$core -max 600 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 650 [get_ports tile_free]
set_output_delay {*}$core -min 0 [get_ports tile_free]

# records to the rate controller
set_output_delay {*}$core -max 650 [get_ports rec_*]
set_output_delay {*}$core -min 0 [get_ports rec_*]

# cuts and drain requests from the assembler
set cut_inputs [get_ports {cut_valid cut_bytes* drain_req}]
set_input_delay {*}$core -max 600 $cut_inputs
set_input_delay {*}$core -min 0 $cut_inputs

# drain bus along the row
set_input_delay {*}$core -max 600 [get_ports {drain_data_in* drain_valid_in}]
set_input_delay {*}$core -min 0 [get_ports {drain_data_in* drain_valid_in}]
set_output_delay {*}$core -max 650 [get_ports {drain_data_out* drain_valid_out}]
set_output_delay {*}$core -min 0 [get_ports {drain_data_out* drain_valid_out}]

# reset, clock enable and status
# clk_en is checked at the root clock gate, ahead of the lane's tree, so it has the insertion delay less than the
# other inputs
set control_inputs [get_ports {core_rst_n clk_en}]
set_input_delay {*}$core -max 600 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 650 [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]

# scan chains
# the first flop of each chain still has a setup check on its scan input with scan_en low, and a port without an input
# delay launches nothing, so scan_in takes the budget of the other inputs to leave no endpoint unconstrained
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
# scan pins are static in function, so the bound below takes the place of the clock relation
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
# the bound above stands for the hold check of a static pin
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
