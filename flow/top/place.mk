export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)../common/scan_stitch.tcl
export SCAN_NO_END_PATTERN = *stage1*
