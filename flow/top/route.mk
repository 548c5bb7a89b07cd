# the flow's design repair on global routes buffered 11,736 nets into and over the lanes and took setup from
# -74 to -789 ps, so timing repair runs alone in the hook
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)grt_repair.tcl

# fillers only, as in the lane
override FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export FILL_CELLS

# M8 and M9 carry power only and have no resistance in the platform, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)upper_layers.tcl
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)../common/final_corners.tcl
