foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics of the top, then of every copy of each block
read_spef $::env(FLAT_TOP_SPEF)
foreach {block spef} $::env(FLAT_BLOCKS) {
  set copies [get_cells -hierarchical -filter "ref_name == $block"]
  if {[llength $copies] == 0} {
    puts "ERROR no instance of $block"
    exit 1
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $spef
  }
  puts "FIGURE copies_$block [llength $copies]"
}

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1, which leaves every register behind
# the gate untimed, so a held scan enable goes to the scan flops' own enable pins and the gates stay free
set scan_enables {}
foreach pin [get_pins -hierarchical */SE] {
  if {[string match SDF* [get_property [$pin instance] ref_name]]} {
    lappend scan_enables $pin
  }
}
rename set_case_analysis set_case_analysis_as_read
proc set_case_analysis {value objects} {
  set held {}
  set rest {}
  foreach object $objects {
    if {$value == 1 && [get_name $object] eq "scan_en"} {
      lappend held $object
    } else {
      lappend rest $object
    }
  }
  if {[llength $held]} {
    set_case_analysis_as_read 1 $::scan_enables
    puts "scan_en held at 1 on [llength $::scan_enables] scan flops"
  }
  if {[llength $rest]} {
    set_case_analysis_as_read $value $rest
  }
}

set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the SRAM views are typical only, so they keep twice the derate wherever the top's constraints are read alone
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "FIGURE setup_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "FIGURE hold_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# clock sinks: register and macro clock pins, clock gates left out since they sit inside the tree
set clock_name $::env(FLAT_CLOCK)
set sinks 0
set earliest ""
set latest ""
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[lsearch -exact $names $clock_name] < 0} {
    continue
  }
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    puts "ERROR no arrival at [get_full_name $pin]"
    exit 1
  }
  incr sinks
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
if {$sinks == 0} {
  puts "ERROR no sink of $clock_name"
  exit 1
}
puts "FIGURE sinks $sinks"
puts [format "FIGURE earliest_ps %.1f %s" {*}$earliest]
puts [format "FIGURE latest_ps %.1f %s" {*}$latest]
puts [format "FIGURE skew_ps %.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
