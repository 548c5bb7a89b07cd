# one corner a session, so that each view keeps its own clock-to-output times
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# a routed block is timed on its extracted wires and its built tree, a placed one on estimates
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) -cell_name $design $::env(ABSTRACT_OUT).lib
# a routed block gives its real wires as obstructions: a bloated layer covers the pins too, and the top's router
# then finds no access to them (DRT-0073)
if {$::env(ABSTRACT_LEF) ne "" && [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  write_abstract_lef $::env(ABSTRACT_LEF)
} elseif {$::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
