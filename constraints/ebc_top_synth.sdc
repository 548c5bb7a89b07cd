# synthesis of the top only, read after ebc_top_func.sdc
# the routed top lands up to 50 ps short of the synthesis estimate on the rate controller's decision paths (clock tree
# derates and skew, and wires), so synthesis aims 80 ps inside the function mode's setup uncertainty of 38 ps
set_clock_uncertainty -setup 118 [get_clocks core_clk]
