# own trunk and H-tree for core_clk, and the tree builder below its leaves
export TOP_TREE_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TREE_STEP = 60.0
export CTS_MAX_SKEW = 20
# no wider spacing on clock nets: beside the lanes' clock pins it left the router 13 spacing markers on M4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -apply_ndr none \
  $(if $(CTS_SKEW_FLAG),$(CTS_SKEW_FLAG) $(CTS_MAX_SKEW))
export PRE_CTS_TCL = $(LEVEL_DIR)clock_tree.tcl

# repair after the tree, once the port budgets count from the tree's mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)../common/post_cts.tcl
export POST_CTS_SDC = $(LEVEL_SDC)
# the narrowed outline's repairs keep 30 ps in hand: with 10 its routed ECO ended at +12.9 ps in the router's timing,
# which sign-off read as -5.3 ps on the same path from the rate controller's slot select
export SETUP_SLACK_MARGIN = $(if $(filter narrow,$(TOP_OUTLINE)),30,10)
export HOLD_SLACK_MARGIN = 10
# the routed ECO repairs setup wherever an endpoint keeps less than this (or the margin above) in hand in the router's
# own timing, which has read the narrowed outline's worst path both 13 ps worse and 18 ps better than sign-off
export ECO_SETUP_MARGIN = 25
