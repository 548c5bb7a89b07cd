# sizing: the spine height is the top's, set by the wires along it (about 650 nets for eight lanes)
export LANE_UTILIZATION = 0.52
export LANE_MARGIN = 0.54
export LANE_MIN_CORE_HEIGHT = 84.78
export TOP_SPINE_HEIGHT = 43.74
export TOP_CHANNEL = 6.0
export TOP_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)size.tcl

# pins and scan flops
export FOOTPRINT_TCL = $(LEVEL_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)../common/scan_swap.tcl

# macros
export TILE_BUFFER_WIDTH = 16.72
export RING_BUFFER_WIDTH = 8.36
export SRAM_CHANNEL = 5.0
export STATE_FILE_GAP = 18.0
export SRAM_STACK_GAP = 0.54
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# power grid
export PDN_TCL = $(LEVEL_DIR)pdn.tcl
