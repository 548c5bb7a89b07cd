export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)../common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:0 core_clk:1
export SCAN_NO_END_PATTERN = *stage1*
