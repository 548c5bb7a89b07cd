foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach {block netlist spef} $::env(POWER_BLOCKS) {
  read_verilog $netlist
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
foreach {block netlist spef} $::env(POWER_BLOCKS) {
  foreach copy [get_cells -hierarchical -filter "ref_name == $block"] {
    read_spef -path [get_full_name $copy] $spef
  }
}
set_propagated_clock [all_clocks]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
