# clock tree from the root gate, in BUFx12 cells, skew within the specification's 25 ps for the lane
export CTS_MAX_SKEW = 25
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
  $(if $(CTS_SKEW_FLAG),$(CTS_SKEW_FLAG) $(CTS_MAX_SKEW))
export PRE_CTS_TCL = $(LEVEL_DIR)../common/detach_macro_clocks.tcl

# repair after the tree, once the port budgets count from the tree's mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)../common/post_cts.tcl
export POST_CTS_SDC = $(LEVEL_SDC)
export POST_CTS_EXTRA_SDC = $(LEVEL_DIR)scan_hold.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
