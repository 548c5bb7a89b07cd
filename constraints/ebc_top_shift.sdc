create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every scan register takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed so that the resets are controlled from the pins
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
# the timing views are written with TIMING_VIEWS=1, because a driving cell would count into every arc of the view
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]

# scan chains, south edge
set last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# the last chain is the link_clk chain
set_input_delay {*}$link -max 5000 [get_ports "scan_in\[$last\]"]
set_input_delay {*}$link -min 0 [get_ports "scan_in\[$last\]"]
set_output_delay {*}$link -max 5000 [get_ports "scan_out\[$last\]"]
set_output_delay {*}$link -min 0 [get_ports "scan_out\[$last\]"]

# functional ports
set functional_inputs [get_ports {coef_tdata* coef_tvalid coef_tlast coef_tuser budget_bytes* budget_valid pkt_tready}]
set functional_outputs [get_ports {coef_tready budget_ready pkt_tdata* pkt_tkeep* pkt_tlast pkt_tuser pkt_tvalid status_*}]
# the tester holds the functional inputs and ignores the functional outputs while the chains shift, so these ports
# get a bound instead of a budget
set_max_delay 1250 -ignore_clock_latency -from $functional_inputs
set_max_delay 1250 -ignore_clock_latency -to $functional_outputs
# the bound above stands for the hold check of a static pin
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# resets
# both raw resets are asynchronous to every clock, so they get a bound instead of a clock relation and no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# core_clk and link_clk crossings
# the shift clocks come from the tester with no stated phase, and no chain mixes the two clocks, so the functional
# crossings keep the bound that they have in function
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# a synchronizer takes any arrival time, so the crossings have no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
