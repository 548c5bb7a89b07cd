# setup and hold on the global routes, by timing repair alone
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
