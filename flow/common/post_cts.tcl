# macro clock pins on the register tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_drivers [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_drivers [$net getName] [list $net $iterm]
    }
  }
}

# each pin gets a copy of the nearest leaf buffer, fed from that buffer's input, so that a macro's
# large clock pin neither slows the leaf's registers nor arrives late itself
set macro_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name item} $leaf_drivers {
    lassign $item net driver
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $net $driver]
      set best_distance $distance
    }
  }
  lassign $best leaf_net driver
  set leaf [$driver getInst]
  set master [$leaf getMaster]
  if {![string match BUF* [$master getName]]} {
    $iterm connect $leaf_net
    puts "macro clocks: $inst_name/$pin_name on [$leaf_net getName]"
    continue
  }

  set buffer_name "${inst_name}_${pin_name}_clock_buffer"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set net [odb::dbNet_create $block "${inst_name}_${pin_name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer_name
  puts [format "macro clocks: %s/%s on %s, a copy of %s %.1f um away" $inst_name $pin_name [$net getName] \
    [$leaf getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement
if {[llength $macro_buffers]} {
  set_dont_touch [get_cells $macro_buffers]
}

# scan inputs are wired to their first flop only when the chains are stitched, after the ports were buffered
foreach port [get_ports -quiet scan_in*] {
  set name [get_full_name $port]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [[$block findBTerm $name] getNet]
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set label [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${label}_port_buffer \
      -net_name ${label}_buffered]
    set_dont_touch $buffer
  }
}
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
if {[env_var_exists_and_non_empty POST_CTS_EXTRA_SDC]} {
  read_sdc $::env(POST_CTS_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_tree {title} {
  set file [open $::env(REPORTS_DIR)/4_clock_tree.rpt a]
  puts $file $title
  foreach corner $::env(CORNERS) {
    puts $file [format "mean arrival at %s: %.1f" $corner [mean_clock_arrival core_clk $corner]]
    with_output_to_variable skew {report_clock_skew -corner $corner -digits 1}
    with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
    puts $file $skew
    puts $file $latency
  }
  close $file
}

file delete $::env(REPORTS_DIR)/4_clock_tree.rpt
report_tree "tree built"
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tree "after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
