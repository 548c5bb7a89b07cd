create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name link_clk -period 2000 [get_ports link_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift is off in function
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are not bypassed in function
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
# the timing views are written with TIMING_VIEWS=1, because a driving cell would count into every arc of the view
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]

# coefficients, west edge
set coef_inputs [get_ports {coef_tdata* coef_tvalid coef_tlast coef_tuser}]
set_input_delay {*}$core -max 500 $coef_inputs
set_input_delay {*}$core -min 0 $coef_inputs
set_output_delay {*}$core -max 500 [get_ports coef_tready]
set_output_delay {*}$core -min 0 [get_ports coef_tready]

# status, south edge
set status_outputs [get_ports {status_error* status_busy* status_idle}]
set_output_delay {*}$core -max 625 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# budgets, east edge
set budget_inputs [get_ports {budget_bytes* budget_valid}]
set_input_delay {*}$link -max 900 $budget_inputs
set_input_delay {*}$link -min 0 $budget_inputs
set_output_delay {*}$link -max 1000 [get_ports budget_ready]
set_output_delay {*}$link -min 0 [get_ports budget_ready]

# packets, east edge
set_input_delay {*}$link -max 900 [get_ports pkt_tready]
set_input_delay {*}$link -min 0 [get_ports pkt_tready]
set packet_outputs [get_ports {pkt_tdata* pkt_tkeep* pkt_tlast pkt_tuser pkt_tvalid}]
set_output_delay {*}$link -max 1000 $packet_outputs
set_output_delay {*}$link -min 0 $packet_outputs

# scan chains
# scan pins are static in function and have no budget in this mode, so they get a bound instead of a clock relation
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
# the bound above stands for the hold check of a static pin
set_false_path -hold -from [get_ports scan_in*]

set stitched_scan_outputs {}
foreach port [get_ports scan_out*] {
  set starts [get_fanin -to $port -startpoints_only -flat]
  if {[llength $starts] != 1 || [get_full_name $starts] ne [get_full_name $port]} {
    lappend stitched_scan_outputs $port
  }
}
if {[llength $stitched_scan_outputs]} {
  # scan outputs are tied low until the chains are stitched in the layout, and a stitched one is static in function,
  # so it gets a bound instead of a budget and no hold check
  set_max_delay 1250 -ignore_clock_latency -to $stitched_scan_outputs
  set_false_path -hold -to $stitched_scan_outputs
}

# resets
# both raw resets are asynchronous to every clock and reach only the reset synchronizers, so they get a bound instead
# of a clock relation and no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# core_clk and link_clk crossings
# the clocks are asynchronous, and every path between them ends in a two-flop synchronizer or in a FIFO word that a
# synchronized Gray pointer qualifies, so one core_clk period bounds the pointer skew instead of a clock relation
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# a synchronizer takes any arrival time, so the crossings have no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
