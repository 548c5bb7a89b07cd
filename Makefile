ROOT := $(CURDIR)
BUILD := $(ROOT)/build
include $(ROOT)/tools/tools.mk

LANES ?= 8
SDC_HELPERS := /opt/signoff

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT
# one library a group and corner: the kit's later SIMPLE RVT FF (250407) is left out, since the flow times with 211120
LIB_LEFT_OUT := %_nldm_250407.lib.gz
corner_libs = $(filter-out $(LIB_LEFT_OUT),$(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_64x64.lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# private constraints stand in until the committed ones exist
sdc_for = $(firstword $(wildcard $(ROOT)/constraints/$(1)_func.sdc) $(BUILD)/$(1)/private.sdc)

# stages of the layout, each "name|targets|inputs"; a stage reruns when its inputs change
define place_stages
"synth|do-1_synth|$(1) $(2) $(ROOT)/flow/$(3)/config.mk" \
"floorplan|do-2_1_floorplan|$(ROOT)/flow/$(3)/floorplan.mk $(ROOT)/flow/$(3)/size.tcl $(ROOT)/flow/$(3)/pins.tcl $(ROOT)/flow/common/scan_swap.tcl" \
"macros|do-2_2_floorplan_macro|$(ROOT)/flow/$(3)/macros.tcl $(wildcard $(ROOT)/flow/$(3)/regions.tcl)" \
"taps|do-2_3_floorplan_tapcell|" \
"grid|do-2_4_floorplan_pdn,do-2_floorplan,do-2_floorplan.sdc|$(ROOT)/flow/$(3)/pdn.tcl $(wildcard $(ROOT)/flow/$(3)/grid_vias.tcl)" \
"global|do-3_1_place_gp_skip_io,do-3_2_place_iop,do-3_3_place_gp|$(ROOT)/flow/$(3)/place.mk $(ROOT)/flow/common/scan_stitch.tcl $(wildcard $(ROOT)/flow/$(3)/global_place.tcl $(ROOT)/flow/$(3)/place_repair.tcl)"
endef
DETAIL_STAGES := "resize|do-3_4_place_resized|" "detail|do-3_5_place_dp,do-3_place,do-3_place.sdc|"

# tree and repair at both corners, routing, fill and the final report; global routing stops on overflow
cts_stage = "cts|do-4_1_cts,do-4_cts|$(ROOT)/flow/$(1)/cts.mk $(wildcard $(ROOT)/flow/$(1)/scan_hold.sdc $(ROOT)/flow/$(1)/clock_tree.tcl) $(ROOT)/flow/common/detach_macro_clocks.tcl $(ROOT)/flow/common/post_cts.tcl"
grt_stage = "grt|do-5_1_grt|$(ROOT)/flow/$(1)/route.mk $(wildcard $(ROOT)/flow/$(1)/grt_repair.tcl)"
define route_stages
$(call cts_stage,$(1)) \
$(call grt_stage,$(1)) \
"drt|do-5_2_route|" \
"fill|do-5_3_fillcell,do-5_route,do-5_route.sdc|" \
"final|do-6_1_fill,do-6_1_fill.sdc,do-6_final.sdc,do-6_report|$(ROOT)/flow/common/final_corners.tcl $(wildcard $(ROOT)/flow/$(1)/upper_layers.tcl)"
endef

# ECO on the final database of variant $(2) in results folder $(1): the misses left are repaired, rerouted and
# extracted in a variant of its own ($(2)_eco), which gets its own GDS; hold endpoints that the repair leaves get a
# buffer each
ECO_HOLD_CELL := BUFx2_ASAP7_75t_R

# the GDS merge repeats the shapes of every cell that several of its input files hold; the final GDS is written
# again without them, and a file without repeats is left as it is
GDS_CLEAN = python3 $(ROOT)/scripts/gds_clean.py
define eco_stages
"eco|run,FLOW_VARIANT=$(2)_eco,ECO_FROM=$(1),ECO_HOLD_CELL=$(ECO_HOLD_CELL),RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl,RUN_LOG_NAME_STEM=7_eco|$(ROOT)/flow/common/eco.tcl" \
"eco-gds|do-gds,FLOW_VARIANT=$(2)_eco|"
endef

# lane
LANE_DIR := $(BUILD)/ebc_lane
LANE_SDC := $(call sdc_for,ebc_lane)
LANE_RTL := $(wildcard $(ROOT)/rtl/common/*.v) $(wildcard $(ROOT)/rtl/lane/*.v)
LANE_RESULTS := $(LANE_DIR)/results/asap7/ebc_lane/base
LANE_FINAL := $(LANE_DIR)/results/asap7/ebc_lane/base_eco
LANE_FLOW = STAGE_MAKE="$(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/lane/config.mk WORK_HOME=$(LANE_DIR) \
  LEVEL_NETLIST=$(LANE_DIR)/synth/ebc_lane.v LEVEL_SDC=$(LANE_SDC)"

LANE_CHECK = CHECK_LIBS="$(call corner_libs,SS) $(SRAM_LIBS)" CHECK_SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: synth-lane lane-inputs place-lane ci-flow abstract-lane route-lane gds-lane views-lane
synth-lane:
	mkdir -p $(LANE_DIR)/synth/reports
	SYNTH_TOP=ebc_lane SYNTH_OUT=$(LANE_DIR)/synth/next.v SYNTH_REPORTS=$(LANE_DIR)/synth/reports \
	SYNTH_LIBS="$(call corner_libs,SS) $(SRAM_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	$(SYNTH) 2>&1 | tee $(LANE_DIR)/synth/synth.log
	cmp -s $(LANE_DIR)/synth/next.v $(LANE_DIR)/synth/ebc_lane.v || mv $(LANE_DIR)/synth/next.v $(LANE_DIR)/synth/ebc_lane.v
	rm -f $(LANE_DIR)/synth/next.v

lane-inputs:
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_DIR)/synth/ebc_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc

place-lane: synth-lane lane-inputs
	$(LANE_FLOW) $(ROOT)/flow/common/run_stages.sh $(LANE_DIR)/stamps "lane" \
	  $(call place_stages,$(LANE_DIR)/synth/ebc_lane.v,$(LANE_SDC),lane) $(DETAIL_STAGES)
	mkdir -p $(LANE_DIR)/reports
	CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_STRICT=0 CHECK_LEGAL=1 $(LANE_CHECK) $(ROUTER) -log $(LANE_DIR)/reports/placed.log \
	  $(ROOT)/flow/common/check_placed.tcl
	DEF_DB=$(LANE_RESULTS)/3_place.odb DEF_OUT=$(LANE_DIR)/placed.def $(ROUTER) $(ROOT)/flow/common/write_def.tcl

# the lane through global placement, held to its constraints, macros and supplies
ci-flow: synth-lane lane-inputs
	$(LANE_FLOW) $(ROOT)/flow/common/run_stages.sh $(LANE_DIR)/stamps "lane" \
	  $(call place_stages,$(LANE_DIR)/synth/ebc_lane.v,$(LANE_SDC),lane)
	mkdir -p $(LANE_DIR)/reports
	CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_STRICT=1 CHECK_LEGAL=0 $(LANE_CHECK) $(ROUTER) -log $(LANE_DIR)/reports/global.log \
	  $(ROOT)/flow/common/check_placed.tcl
	DEF_DB=$(LANE_RESULTS)/3_3_place_gp.odb DEF_OUT=$(LANE_DIR)/global.def $(ROUTER) $(ROOT)/flow/common/write_def.tcl

# early views of the placed lane for the top: one LEF, and Liberty for each corner in its own session
LANE_ABSTRACT := $(LANE_DIR)/abstract
abstract-lane: place-lane
	mkdir -p $(LANE_ABSTRACT)
		ABSTRACT_DB=$(LANE_RESULTS)/3_place.odb TIMING_VIEWS=1 ABSTRACT_SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	ABSTRACT_LIBS="$(call corner_libs,SS) $(SRAM_LIBS)" ABSTRACT_CORNER=slow ABSTRACT_OUT=$(LANE_ABSTRACT)/ebc_lane_slow \
	ABSTRACT_LEF=$(LANE_ABSTRACT)/ebc_lane.lef $(ROUTER) -log $(LANE_ABSTRACT)/slow.log $(ROOT)/flow/common/abstract.tcl
	ABSTRACT_DB=$(LANE_RESULTS)/3_place.odb TIMING_VIEWS=1 ABSTRACT_SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	ABSTRACT_LIBS="$(call corner_libs,FF) $(SRAM_LIBS)" ABSTRACT_CORNER=fast ABSTRACT_OUT=$(LANE_ABSTRACT)/ebc_lane_fast \
	ABSTRACT_LEF= $(ROUTER) -log $(LANE_ABSTRACT)/fast.log $(ROOT)/flow/common/abstract.tcl
	ABSTRACT_DB=$(LANE_RESULTS)/3_place.odb TIMING_VIEWS=1 ABSTRACT_SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	ABSTRACT_LIBS="$(call corner_libs,TT) $(SRAM_LIBS)" ABSTRACT_CORNER=typical ABSTRACT_OUT=$(LANE_ABSTRACT)/ebc_lane_typical \
	ABSTRACT_LEF= $(ROUTER) -log $(LANE_ABSTRACT)/typical.log $(ROOT)/flow/common/abstract.tcl

LANE_STAGES = $(call place_stages,$(LANE_DIR)/synth/ebc_lane.v,$(LANE_SDC),lane) $(DETAIL_STAGES) $(call route_stages,lane)
route-lane: place-lane
	$(LANE_FLOW) $(ROOT)/flow/common/run_stages.sh $(LANE_DIR)/stamps "lane" $(LANE_STAGES)

gds-lane: route-lane
	$(LANE_FLOW) $(ROOT)/flow/common/run_stages.sh $(LANE_DIR)/stamps "lane" $(LANE_STAGES) "gds|do-gds|" \
	  $(call eco_stages,$(LANE_RESULTS),base)
	$(GDS_CLEAN) $(LANE_FINAL)/6_final.gds

# final views for the top from the ECO's database: each Liberty corner in its own session, timed on the extracted wires
LANE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
define lane_view
	ABSTRACT_DB=$(LANE_FINAL)/6_final.odb ABSTRACT_SPEF=$(LANE_FINAL)/6_final.spef TIMING_VIEWS=1 \
	ABSTRACT_SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LIBS="$(call corner_libs,$(2)) $(SRAM_LIBS)" \
	ABSTRACT_CORNER=$(1) ABSTRACT_OUT=$(LANE_ABSTRACT)/ebc_lane_$(1) ABSTRACT_LEF=$(3) \
	$(ROUTER) -log $(LANE_ABSTRACT)/$(1).log $(ROOT)/flow/common/abstract.tcl
endef

# the views are written again only when the routed lane or their constraints changed in content
LANE_VIEW_INPUTS = $(LANE_FINAL)/6_final.odb $(LANE_FINAL)/6_final.spef $(LANE_FINAL)/6_final.v $(LANE_SDC) \
  $(ROOT)/flow/common/abstract.tcl
views-lane: gds-lane
	mkdir -p $(LANE_ABSTRACT)
	digest=$$( (cat $(LANE_VIEW_INPUTS); echo $(notdir $(foreach corner,SS TT FF,$(call corner_libs,$(corner))) $(SRAM_LIBS))) | \
	  sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(LANE_ABSTRACT)/views.sha256 2>/dev/null)" = "$$digest" ]; then echo "lane views: unchanged"; exit 0; fi; \
	rm -f $(LANE_ABSTRACT)/views.sha256; \
	$(call lane_view,slow,SS,$(LANE_ABSTRACT)/ebc_lane.lef) && \
	$(call lane_view,typical,TT,) && \
	$(call lane_view,fast,FF,) && \
	cp $(LANE_FINAL)/6_final.v $(LANE_ABSTRACT)/ebc_lane.v && \
	cp $(LANE_FINAL)/6_final.spef $(LANE_ABSTRACT)/ebc_lane.spef && \
	echo "$$digest" > $(LANE_ABSTRACT)/views.sha256
	PICTURE_LEFS="$(LANE_LEFS)" PICTURE_DEF=$(LANE_FINAL)/6_final.def PICTURE_OUT=$(LANE_DIR)/reports/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(ROOT)/flow/common/picture.tcl > $(LANE_DIR)/reports/picture.log 2>&1

# top: LANES copies of the lane's early abstract around the spine
TOP_DIR := $(BUILD)/ebc_top
TOP_SDC := $(call sdc_for,ebc_top)
TOP_SYNTH_SDC := $(ROOT)/constraints/ebc_top_synth.sdc
TOP_RTL := $(wildcard $(ROOT)/rtl/common/*.v) $(wildcard $(ROOT)/rtl/top/*.v)
TOP_CHAINS := core_clk:$(shell echo $$((2 * $(LANES)))) core_clk:$(shell echo $$((2 * $(LANES) + 1))) \
  link_clk:$(shell echo $$((2 * $(LANES) + 2)))
LANE_LEF := $(TOP_DIR)/lane/ebc_lane.lef
LANE_LIB := $(LANE_ABSTRACT)/ebc_lane_slow.lib
LANE_LIB_FAST := $(LANE_ABSTRACT)/ebc_lane_fast.lib
LANE_GDS := $(LANE_FINAL)/6_final.gds
# the base starts from synthesis; the narrowed outline from the base's final netlist, with its buffers taken out at the
# floorplan, its scan chains as stitched and its logic kept, so that only sizes and buffers differ between the two
top_netlist = $(if $(filter narrow,$(1)),$(TOP_DIR)/results/asap7/ebc_top/base_eco/6_final.v,$(TOP_DIR)/synth/ebc_top.v)
top_flow = STAGE_MAKE="$(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(TOP_DIR) FLOW_VARIANT=$(1) \
  TOP_OUTLINE=$(1) LEVEL_NETLIST=$(call top_netlist,$(1)) LEVEL_SDC=$(TOP_SDC) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) \
  LANE_LIB_FAST=$(LANE_LIB_FAST) LANE_GDS=$(LANE_GDS) SCAN_CHAINS='$(TOP_CHAINS)' \
  $(if $(filter narrow,$(1)),REMOVE_ABC_BUFFERS=1 TOP_FROM_BASE=1 TOP_BASE_DEF=$(TOP_DIR)/results/asap7/ebc_top/base_eco/6_final.def)"
TOP_CHECK = CHECK_LIBS="$(call corner_libs,SS) $(LANE_LIB)" CHECK_SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: synth-top place-top place-top-narrow grt-top-narrow
# a top always follows its lane: the routed lane's views are made or checked first, or in CI the placed lane's
# early views (TOP_LANE_VIEWS=early)
TOP_LANE_VIEWS ?= final
synth-top: $(if $(filter early,$(TOP_LANE_VIEWS)),abstract-lane,views-lane)
	mkdir -p $(TOP_DIR)/synth/reports
	SYNTH_TOP=ebc_top SYNTH_OUT=$(TOP_DIR)/synth/next.v SYNTH_REPORTS=$(TOP_DIR)/synth/reports \
	SYNTH_LIBS="$(call corner_libs,SS) $(LANE_LIB)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC="$(TOP_SDC) $(TOP_SYNTH_SDC)" SYNTH_SDC_DIR=$(SDC_HELPERS) \
	$(SYNTH) 2>&1 | tee $(TOP_DIR)/synth/synth.log
	cmp -s $(TOP_DIR)/synth/next.v $(TOP_DIR)/synth/ebc_top.v || mv $(TOP_DIR)/synth/next.v $(TOP_DIR)/synth/ebc_top.v
	rm -f $(TOP_DIR)/synth/next.v

# the lane's views and GDS are inputs of the synth stage, so a lane that changed in content redoes the top; so are the
# router's hooks that the top's layout scripts source
LANE_VIEWS := $(LANE_LEF) $(LANE_LIB) $(LANE_ABSTRACT)/ebc_lane_typical.lib $(LANE_LIB_FAST) $(LANE_GDS)
top_place_stages = $(call place_stages,$(call top_netlist,$(1)),$(TOP_SDC) $(LANE_VIEWS) $(ROUTER_HOOKS),top) $(DETAIL_STAGES)
define place_top
	mkdir -p $(TOP_DIR)/results/asap7/ebc_top/$(1) $(TOP_DIR)/reports
	cp $(call top_netlist,$(1)) $(TOP_DIR)/results/asap7/ebc_top/$(1)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_DIR)/results/asap7/ebc_top/$(1)/1_2_yosys.sdc
	$(call top_flow,$(1)) $(ROOT)/flow/common/run_stages.sh $(TOP_DIR)/stamps-$(1) "top $(1) $(LANES)" \
	  $(call top_place_stages,$(1))
	CHECK_DB=$(TOP_DIR)/results/asap7/ebc_top/$(1)/3_place.odb CHECK_STRICT=0 CHECK_LEGAL=1 $(TOP_CHECK) \
	  $(ROUTER) -log $(TOP_DIR)/reports/placed_$(1).log $(ROOT)/flow/common/check_placed.tcl
endef

# the lane's LEF as the top's router reads it
$(LANE_LEF): $(LANE_ABSTRACT)/ebc_lane.lef $(ROOT)/flow/top/lane_lef.py
	mkdir -p $(dir $@)
	python3 $(ROOT)/flow/top/lane_lef.py $< $@ 0.5

place-top: synth-top $(LANE_LEF)
	$(call place_top,base)

place-top-narrow: gds-top
	$(call place_top,narrow)

# tree, routing, fill, GDS and ECO of one outline, from the stage that changed
top_routed = $(TOP_DIR)/results/asap7/ebc_top/$(1)
define top_stages
	$(call top_flow,$(1)) $(ROOT)/flow/common/run_stages.sh $(TOP_DIR)/stamps-$(1) "top $(1) $(LANES)" $(call top_place_stages,$(1)) $(2)
endef

.PHONY: cts-top grt-top route-top gds-top cts-top-narrow grt-top-narrow-stage route-top-narrow gds-top-narrow
cts-top: place-top
	$(call top_stages,base,$(call cts_stage,top))

grt-top: cts-top
	$(call top_stages,base,$(call cts_stage,top) $(call grt_stage,top))

route-top: grt-top
	$(call top_stages,base,$(call route_stages,top))

gds-top: route-top
	$(call top_stages,base,$(call route_stages,top) "gds|do-gds|" $(call eco_stages,$(call top_routed,base),base))
	$(GDS_CLEAN) $(call top_final,base)/6_final.gds

cts-top-narrow: place-top-narrow
	$(call top_stages,narrow,$(call cts_stage,top))

grt-top-narrow-stage: cts-top-narrow
	$(call top_stages,narrow,$(call cts_stage,top) $(call grt_stage,top))

route-top-narrow: grt-top-narrow-stage
	$(call top_stages,narrow,$(call route_stages,top))

gds-top-narrow: route-top-narrow
	$(call top_stages,narrow,$(call route_stages,top) "gds|do-gds|" $(call eco_stages,$(call top_routed,narrow),narrow))
	$(GDS_CLEAN) $(call top_final,narrow)/6_final.gds

# pictures of the routed outlines and the supply sources for sign-off: bumps on a 40 um grid with 16 um pads, copied
# into the files that the top's sign-off configurations include
TOP_LEFS := $(filter-out $(wildcard $(PLATFORM_DIR)/lef/fake*),$(LANE_LEFS)) $(LANE_LEF)
.PHONY: views-top
views-top:
	for outline in $(OUTLINES); do \
	  PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(call top_final,$${outline})/6_final.def \
	    PICTURE_OUT=$(TOP_DIR)/reports/routed_$$outline.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(ROOT)/flow/common/picture.tcl > $(TOP_DIR)/reports/picture_$$outline.log 2>&1 || exit 1; \
	  BUMPS_DB=$(call top_final,$${outline})/6_final.odb BUMP_PITCH=40 BUMP_PAD=16 BUMP_STEP=2 BUMPS_OUT=$(TOP_DIR)/bumps_$$outline.toml \
	    $(ROUTER) $(ROOT)/flow/top/bumps.tcl || exit 1; \
	  cp $(TOP_DIR)/bumps_$$outline.toml $(ROOT)/signoff/supply/ebc_top_$$outline.toml || exit 1; \
	done

grt-top-narrow: place-top-narrow
	GRT_DB=$(TOP_DIR)/results/asap7/ebc_top/narrow/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) GRT_REPORT=$(TOP_DIR)/reports/grt_narrow \
	  $(ROUTER) -log $(TOP_DIR)/reports/grt_narrow.log $(ROOT)/flow/common/global_route.tcl

# simulation and equivalence
include $(ROOT)/tools/sim.mk
include $(ROOT)/tools/equiv.mk

.PHONY: model-test formal ci
model-test:
	cd $(ROOT) && python3 tests/test_model.py

formal:
	$(ROOT)/tests/formal/run.sh

ci:
	bash $(ROOT)/scripts/ci.sh

# project checks beside the sign-off command; each prints one PASS or FAIL line and fails on a miss
OWN := $(BUILD)/own
SIM_MACROS := $(ROOT)/sim/macros/fakeram_256x64.v $(ROOT)/sim/macros/fakeram7_256x32.v $(ROOT)/sim/macros/fakeregfile_64x64.v
LANE_FINAL_NETLIST := $(LANE_ABSTRACT)/ebc_lane.v
LANE_FINAL_SPEF := $(LANE_ABSTRACT)/ebc_lane.spef
LANE_FINAL_DIR := $(LANE_FINAL)
OUTLINES := base narrow
top_final = $(TOP_DIR)/results/asap7/ebc_top/$(1)_eco
corner_lib_list = $(filter-out $(LIB_LEFT_OUT),$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) $(SRAM_LIBS)

.PHONY: own-checks own-scan own-scan-lane own-flat-timing own-flat-timing-lane own-vt-share own-utilization \
  own-channels own-pins own-idle-power own-latency signoff

own-scan-lane:
	python3 $(ROOT)/scripts/scan_shift.py --netlist $(LANE_FINAL_NETLIST) --top ebc_lane --clock core_clk \
	  --macros $(SIM_MACROS) --out $(OWN)/scan/ebc_lane

own-scan: own-scan-lane
	status=0; for outline in $(OUTLINES); do \
	  python3 $(ROOT)/scripts/scan_shift.py --netlist $(call top_final,$${outline})/6_final.v --top ebc_top \
	    --block $(LANE_FINAL_NETLIST) --clock core_clk --clock link_clk --macros $(SIM_MACROS) \
	    --out $(OWN)/scan/ebc_top_$$outline || status=1; \
	done; exit $$status

# each mode and corner in a process of its own, one at a time on the router's threads
FLAT_CORNERS = --slow-libs "$(call corner_lib_list,SS)" --fast-libs "$(call corner_lib_list,FF)" \
  --tool "$(ROUTER)" --jobs 1

own-flat-timing-lane:
	cd $(ROOT) && python3 scripts/flat_timing.py --top ebc_lane --netlist $(LANE_FINAL_NETLIST) --spef $(LANE_FINAL_SPEF) \
	  --mode func constraints/ebc_lane_func.sdc --mode shift constraints/ebc_lane_shift.sdc $(FLAT_CORNERS) \
	  --out $(OWN)/flat/ebc_lane

own-flat-timing: own-flat-timing-lane
	cd $(ROOT) && status=0; for outline in $(OUTLINES); do \
	  python3 scripts/flat_timing.py --top ebc_top --netlist $(call top_final,$${outline})/6_final.v \
	    --spef $(call top_final,$${outline})/6_final.spef \
	    --block ebc_lane $(LANE_FINAL_NETLIST) $(LANE_FINAL_SPEF) \
	    --mode func constraints/ebc_top_func.sdc --mode shift constraints/ebc_top_shift.sdc $(FLAT_CORNERS) \
	    --out $(OWN)/flat/ebc_top_$$outline || status=1; \
	done; exit $$status

own-vt-share:
	status=0; for outline in $(OUTLINES); do \
	  python3 $(ROOT)/scripts/vt_share.py --netlist $(call top_final,$${outline})/6_final.v --top ebc_top \
	    --block $(LANE_FINAL_NETLIST) || status=1; \
	done; exit $$status

own-utilization:
	python3 $(ROOT)/scripts/utilization.py --start $(LANE_RESULTS)/2_floorplan.odb --final $(LANE_FINAL)/6_final.odb \
	  --router "$(ROUTER)" --out $(OWN)/utilization

own-channels:
	python3 $(ROOT)/scripts/channels.py --lef $(LANE_LEF) \
	  $(foreach outline,$(OUTLINES),--def $(call top_final,$(outline))/6_final.def)

own-pins:
	python3 $(ROOT)/scripts/pins.py --base $(call top_final,base)/6_final.def \
	  --narrow $(call top_final,narrow)/6_final.def

# idle and outage power of the standard cells against the workload; the top and lane 0 are measured apart in one bench
# run each, with the other lanes as RTL, and the chip is the top and eight lanes; without extracted wires the top's are
# estimated from its DEF
POWER_LIBS = $(call corner_lib_list,TT)
POWER_LEFS := $(LANE_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(LANE_ABSTRACT)/ebc_lane.lef
LANE_TYPICAL_LIB := $(LANE_ABSTRACT)/ebc_lane_typical.lib

own-idle-power:
	cd $(ROOT) && status=0; for outline in $(OUTLINES); do \
	  final=$(call top_final,$${outline}); \
	  wires="--top-spef $$final/6_final.spef"; \
	  [ -f $$final/6_final.spef ] || wires="--top-def $$final/6_final.def"; \
	  python3 scripts/idle_power.py --level ebc_top_$$outline --out $(OWN)/power/$$outline \
	    --top-netlist $$final/6_final.v --top-sdc $(TOP_SDC) $$wires --lane-netlist $(LANE_FINAL_NETLIST) \
	    --lane-sdc $(LANE_SDC) --lane-spef $(LANE_FINAL_SPEF) --lane-lib $(LANE_TYPICAL_LIB) --lanes $(LANES) \
	    --macros $(ROOT)/sim/macros/*.v --libs "$(POWER_LIBS)" --lefs "$(POWER_LEFS)" --router "$(ROUTER)" || status=1; \
	done; exit $$status

own-latency:
	cd $(ROOT) && python3 scripts/latency.py --out $(OWN)/latency

# every check runs, so that one miss does not hide the others
OWN_CHECKS := own-scan own-flat-timing own-vt-share own-utilization own-channels own-pins own-idle-power own-latency
own-checks:
	@mkdir -p $(OWN)
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(OWN)/$$check.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(OWN)/$$check.log || { echo "FAIL $$check: no verdict, see $(OWN)/$$check.log"; status=1; }; \
	done; exit $$status

# sign-off from the sources: every level to GDS, the command on each, then the checks above
# TOP_GDS_TARGETS names the targets that route the top in both outlines and write their final views (6_final.*)
TOP_GDS_TARGETS ?= gds-top gds-top-narrow
SIGNOFF_CONFIGS := $(filter-out %.limits.toml,$(wildcard $(ROOT)/signoff/*.toml))
# the lane is judged first, since each top's levels check reads the lane's run; the two outlines then run side by
# side, most of each in its DRC
SIGNOFF_JOBS ?= 6
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	@mkdir -p $(OWN)
	@status=0; \
	$(MAKE) --no-print-directory views-lane || status=1; \
	if [ -n "$(TOP_GDS_TARGETS)" ]; then $(MAKE) --no-print-directory $(TOP_GDS_TARGETS) || status=1; \
	else echo "FAIL top layout: no target routes the top yet (set TOP_GDS_TARGETS)"; status=1; fi; \
	signoff run $(ROOT)/signoff/ebc_lane.toml --out $(BUILD)/signoff/ebc_lane -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(OWN)/signoff-ebc_lane.log 2>&1; \
	for config in $(filter-out %/ebc_lane.toml,$(SIGNOFF_CONFIGS)); do \
	  level=$$(basename $$config .toml); \
	  signoff run $$config --out $(BUILD)/signoff/$$level -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(OWN)/signoff-$$level.log 2>&1 & \
	done; \
	wait; \
	for config in $(SIGNOFF_CONFIGS); do \
	  level=$$(basename $$config .toml); \
	  tail -n 1 $(OWN)/signoff-$$level.log; \
	  grep -q '^SIGNOFF PASS' $(OWN)/signoff-$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# hand-off views and reports in build/handoff: each level's source is its routed database without the suffix, with
# the DEF, netlist and GDS of the same stage beside it, so a later stage is handed off by pointing the variable there
HANDOFF := $(BUILD)/handoff
HANDOFF_LANE ?= $(LANE_FINAL)/6_final
HANDOFF_TOP ?= $(call top_final,base)/6_final
HANDOFF_TOP_NARROW ?= $(call top_final,narrow)/6_final
HANDOFF_SIGNOFF_LANE ?= $(BUILD)/signoff/ebc_lane
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/ebc_top
HANDOFF_SIGNOFF_TOP_NARROW ?= $(BUILD)/signoff/ebc_top_narrow

# the platform holds two SIMPLE RVT FF libraries, and the flow times with the older one, which sorts first
handoff_libs = $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
HANDOFF_RUN = python3 $(ROOT)/scripts/handoff.py --root $(ROOT) --router "$(ROUTER)" \
  --rcx $(PLATFORM_DIR)/rcx_patterns.rules --lanes $(LANES)

# level, source, sign-off folder, outline of the idle power run
define handoff_top
	$(HANDOFF_RUN) --level $(1) --source $(2) --out $(HANDOFF)/$(1) --block ebc_lane=$(HANDOFF)/ebc_lane \
	  --slow-libs "$(call handoff_libs,SS) $(HANDOFF)/ebc_lane/ebc_lane_slow.lib" \
	  --typical-libs "$(call handoff_libs,TT) $(HANDOFF)/ebc_lane/ebc_lane_typical.lib" \
	  --fast-libs "$(call handoff_libs,FF) $(HANDOFF)/ebc_lane/ebc_lane_fast.lib" \
	  --mode func=$(ROOT)/constraints/ebc_top_func.sdc --mode shift=$(ROOT)/constraints/ebc_top_shift.sdc \
	  --signoff $(3) --signoff-config signoff/$(1).toml --saif $(OWN)/power/$(4)/workload_top.saif --saif-scope ebc_top \
	  --power $(OWN)/power/$(4) --cell $(1)
endef

.PHONY: handoff handoff-lane
handoff-lane:
	@$(HANDOFF_RUN) --level ebc_lane --source $(HANDOFF_LANE) --out $(HANDOFF)/ebc_lane \
	  --slow-libs "$(call handoff_libs,SS) $(SRAM_LIBS)" --typical-libs "$(call handoff_libs,TT) $(SRAM_LIBS)" \
	  --fast-libs "$(call handoff_libs,FF) $(SRAM_LIBS)" --typical-cells "$(notdir $(basename $(SRAM_LIBS)))" \
	  --mode func=$(ROOT)/constraints/ebc_lane_func.sdc --mode shift=$(ROOT)/constraints/ebc_lane_shift.sdc \
	  --signoff $(HANDOFF_SIGNOFF_LANE) --signoff-config signoff/ebc_lane.toml \
	  --saif $(OWN)/power/base/workload_lane.saif --saif-scope ebc_lane --power $(OWN)/power/base

# both outlines run, so that a miss in one does not hide the other, and then one chip library must hold them
handoff: handoff-lane
	@status=0; \
	$(call handoff_top,ebc_top,$(HANDOFF_TOP),$(HANDOFF_SIGNOFF_TOP),base) || status=1; \
	$(call handoff_top,ebc_top_narrow,$(HANDOFF_TOP_NARROW),$(HANDOFF_SIGNOFF_TOP_NARROW),narrow) || status=1; \
	python3 $(ROOT)/scripts/library_check.py $(HANDOFF)/ebc_top/ebc_top.gds $(HANDOFF)/ebc_top_narrow/ebc_top_narrow.gds \
	  $(HANDOFF)/ebc_lane/ebc_lane.gds || status=1; \
	exit $$status
