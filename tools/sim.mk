# four-state reset check of the top on the simulator
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build

SIM_EXE := poppy
SIM_THREADS := 4
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_RTL ?= $(wildcard $(ROOT)/rtl/common/*.v) $(wildcard $(ROOT)/rtl/lane/*.v) \
  $(wildcard $(ROOT)/rtl/top/*.v) $(wildcard $(ROOT)/sim/macros/*.v)
XCHECK_BENCH := $(ROOT)/tests/xcheck/ebc_xcheck_tb.sv

# exit status is the simulator's: 1 on $error or $fatal
.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)/cache
	cd $(ROOT) && $(SIM_EXE) sim $(XCHECK_BENCH) $(XCHECK_RTL) --top ebc_xcheck_tb --seed 1 \
	  --threads $(SIM_THREADS) --cache $(XCHECK_DIR)/cache > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -n 20 $(XCHECK_DIR)/xcheck.log; exit $$status
