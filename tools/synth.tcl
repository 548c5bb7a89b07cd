set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and stay even where constant or equal,
# so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# instantiated clock gates stay, also where the enable is tied on
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
# and so do the reset bypasses, which must keep their two-level form
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R || ref_name =~ INVx1_ASAP7_75t_R"]

# inner stages guide the equivalence check and leave the netlist as it is
set stage_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  file delete -force $::env(SYNTH_STAGES)
  set stage_options [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort medium {*}$stage_options
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.rpt
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 10 > $::env(SYNTH_REPORTS)/checks.rpt
write_netlist $netlist
