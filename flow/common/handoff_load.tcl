foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# the kit has one set of extraction rules, so the wires of every corner come from the same model
if {$::env(HANDOFF_EXTRACT)} {
  define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
}
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the SRAMs have typical views only, which stand in at every corner; a lane pin counts when the lane's own arc at that
# pin reaches one of them
set typical_cells $::env(HANDOFF_TYPICAL_CELLS)
set typical_pins {}
if {$::env(HANDOFF_TYPICAL_PINS) ne ""} {
  set file [open $::env(HANDOFF_TYPICAL_PINS)]
  set typical_pins [split [string trim [read $file]] "\n"]
  close $file
}

proc typical_only {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $::typical_cells} {
    return 1
  }
  return [expr {"$cell/[get_property $pin lib_pin_name]" in $::typical_pins}]
}
