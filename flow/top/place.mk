export PLACE_DENSITY = 0.65
# timing-driven placement packs the rate controller and left the narrowed outline's global route 15,865 tracks
# over capacity, against 2,085 without it: setup is repaired after detailed placement instead
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)global_place.tcl
export SCAN_NO_END_PATTERN = *stage1*
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)place_repair.tcl
