# sizing: the narrowed spine holds the top's cells below the utilization limit, with room for
# port buffers and repair; channels between lanes stay within their limits
export TOP_SPINE_UTILIZATION = 0.50
export TOP_MARGIN = 2.16
export TOP_MIN_CHANNEL = 6.0
export TOP_MAX_CHANNEL = 12.0
export TOP_CUT_SHARE = 0.07
# horizontal layers with the share their power straps take, the router's reserve on every layer,
# and the share of what is left that wires along the spine may take from the local logic
export TOP_SPINE_LAYERS = M2 0.0 M4 0.0 M6 0.15
export TOP_ROUTE_RESERVE = 0.25
export TOP_ROUTE_SHARE = 0.6
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)size.tcl

# pins and scan flops
export FOOTPRINT_TCL = $(LEVEL_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)../common/scan_swap.tcl

# lanes and the spine's units, west to east
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)regions.tcl
export TOP_SPINE_UNITS = *ingress* *config* *distributor* | *rate_ctrl* *status* | *assembler* | *link_fifo* *budget_cdc* *pkt_* *budget_ready*
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# power grid
export PDN_TCL = $(LEVEL_DIR)pdn.tcl
