foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# estimated wires come from the layout's DEF, extracted ones from its SPEF
if {$::env(POWER_PARASITICS) == "estimate"} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_SPEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

read_sdc $::env(POWER_SDC)
if {$::env(POWER_PARASITICS) == "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(POWER_SPEF)
}
set_propagated_clock [all_clocks]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
