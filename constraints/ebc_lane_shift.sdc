create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# every scan register takes its scan input, and the root clock gate is open
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
# the timing views are written with TIMING_VIEWS=1, because a driving cell would count into every arc of the view
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# scan chains
# the top gives its scan pins 5000 ps, and the wire between the south edge and a lane takes at most 500 ps more
set_input_delay {*}$core -max 5500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 5500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports
set functional_inputs [get_ports {core_rst_n clk_en tile_valid tile_data* tile_last cfg_plane_limit* cut_valid cut_bytes* drain_req drain_data_in* drain_valid_in}]
set functional_outputs [get_ports {tile_free rec_* drain_data_out* drain_valid_out status_*}]
# the functional ports are held while the chains shift, so they get a bound instead of a budget
set_max_delay 1250 -ignore_clock_latency -from $functional_inputs
set_max_delay 1250 -ignore_clock_latency -to $functional_outputs
# the bound above stands for the hold check of a static pin
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
