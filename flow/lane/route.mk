# fillers only, because decaps put in after routing can break spacing to the wires;
# override keeps the platform from adding its decaps to the list
override FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export FILL_CELLS

# slack at both corners from the extracted wires
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)../common/final_corners.tcl
