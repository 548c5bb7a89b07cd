# sizing: the narrowed spine holds the top's cells below the utilization limit, with room for
# port buffers and repair; channels between lanes stay within their limits
export TOP_SPINE_UTILIZATION = 0.50
export TOP_MARGIN = 2.16
export TOP_MIN_CHANNEL = 6.0
export TOP_MAX_CHANNEL = 12.0
export TOP_CUT_SHARE = 0.07

# east-west layers: the share of tracks that rails and straps leave (M2 has 6 free tracks in a
# 0.27 um row, M6 loses 14% under its straps) and the share of those for through wires, the
# router's reserve included; the spine's own long wires add a tenth to those at the lanes' pins
export TOP_SPINE_LAYERS = M2 0.80 0.20 M4 1.0 0.60 M6 0.86 0.60
export TOP_OWN_WIRES = 0.10
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)size.tcl

# pins and scan flops
export FOOTPRINT_TCL = $(LEVEL_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)../common/scan_swap.tcl

# lanes and the spine's units, west to east
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)regions.tcl
# records enter the spine at their lanes' columns, so each lane's slots sit under its column, and
# the shared row stage, the sums and the assembler lie between the last two columns, on the way east
export TOP_SPINE_UNITS = 0.0 *ingress* *config* *distributor* | lanes u_rate_ctrl.gen_lane@.* | \
  0.68 *rate_ctrl* *status* | 0.80 *assembler* | 1.0 *link_fifo* *budget_cdc* *pkt_* *budget_ready*
export TOP_REGION_DENSITY = 0.6
export TOP_REGION_DEPTH = 12
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# power grid
export PDN_TCL = $(LEVEL_DIR)pdn.tcl
export TOP_PIN_STRIP = 1.0
export POST_PDN_TCL = $(LEVEL_DIR)grid_vias.tcl
