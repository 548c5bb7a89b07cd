export DESIGN_NAME = ebc_lane
export DESIGN_NICKNAME = ebc_lane
export PLATFORM = asap7

# netlist and constraints come from the root Makefile
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
export SDC_FILE = $(LEVEL_SDC)

# slow corner, LVT first (flops, taps, clock buffers) and RVT beside it
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# repair at both corners, the macros' typical views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(LEVEL_DIR)floorplan.mk
include $(LEVEL_DIR)place.mk
include $(LEVEL_DIR)cts.mk
include $(LEVEL_DIR)route.mk
