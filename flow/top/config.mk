export DESIGN_NAME = ebc_top
export DESIGN_NICKNAME = ebc_top
export PLATFORM = asap7

# netlist, constraints and the lane's views come from the root Makefile
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
export SDC_FILE = $(LEVEL_SDC)

export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# repair at both corners with the lane's view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)

export LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(LEVEL_DIR)floorplan.mk
include $(LEVEL_DIR)place.mk
include $(LEVEL_DIR)cts.mk
include $(LEVEL_DIR)route.mk
