# equivalence of the lane after global placement and scan stitching with its RTL
EQUIV_EXE := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 1200
EQUIV_DIR = $(LANE_DIR)/equiv
EQUIV_LIBS = $(call corner_libs,SS) $(SRAM_LIBS)
LANE_SYNTH_STAGES = $(LANE_DIR)/synth/stages

# the netlist under proof; by default the one written from the placed database
EQUIV_NETLIST ?= $(EQUIV_DIR)/placed.v

# the inner stages of the lane's synthesis guide the proof
synth-lane: export SYNTH_STAGES = $(LANE_SYNTH_STAGES)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# golden_x is dont_care because the reference reads past the end of some tables as x (SV-276), which the netlist
# may fill with any value
define equiv_job
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'ebc_lane'
verilog_design2_top: 'ebc_lane'
liberty_files: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk']
reset: {core_rst_n: 0}
reset_cycles: 2
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

.PHONY: ci-equiv
ci-equiv: export EQUIV_JOB = $(equiv_job)
ci-equiv:
	test -f $(LANE_RESULTS)/3_3_place_gp.odb || { echo "run make ci-flow first"; exit 1; }
	test -f $(LANE_SYNTH_STAGES)/hints.lec || { echo "no synthesis stages: run make synth-lane"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs

	printf 'read_db %s\nwrite_verilog %s\n' $(LANE_RESULTS)/3_3_place_gp.odb $(EQUIV_DIR)/placed.v > $(EQUIV_DIR)/netlist.tcl
	$(ROUTER) -log $(EQUIV_DIR)/netlist.log $(EQUIV_DIR)/netlist.tcl > /dev/null

	# scan outputs leave the netlist's port list and stay as wires
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[1:0\] scan_out;$$/ wire [1:0] scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	! grep -q -e '^ output .*scan_out;' -e '^    scan_out[,)]' $(EQUIV_DIR)/inputs/netlist.v

	$(SYNTH_EXE) ref --top ebc_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/inputs/ref.v $(LANE_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(LANE_SYNTH_STAGES) $(EQUIV_DIR)/inputs/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml

	# the checker refuses a path through a link and inputs in its own folder
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 5 run.log; exit $$status
