export PLACE_DENSITY = 0.65
# timing-driven placement strung some 54,000 buffers along the spine: the repair after placement
# buffers long wires instead
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)../common/scan_stitch.tcl
export SCAN_NO_END_PATTERN = *stage1*
