foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics of the top, then of every copy of each block
read_spef $::env(FLAT_TOP_SPEF)
set copies {}
foreach {block spef} $::env(FLAT_BLOCKS) {
  set instances [get_cells -hierarchical -filter "ref_name == $block"]
  if {[llength $instances] == 0} {
    puts "ERROR no instance of $block"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    lappend copies [get_full_name $instance]
  }
  puts "FIGURE copies_$block [llength $instances]"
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

proc copy_of {name} {
  foreach copy $::copies {
    if {[string equal -length [string length $copy/] $copy/ $name]} {
      return $copy
    }
  }
  return ""
}

# slack inside the block copies
if {[llength $copies]} {
  set block_slack {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[copy_of $name] eq ""} {
      continue
    }
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e9
          && (![dict exists $block_slack $side] || $slack < [lindex [dict get $block_slack $side] 0])} {
        dict set block_slack $side [list $slack $name]
      }
    }
  }
  puts [format "FIGURE block_setup_ps %.1f %s" {*}[dict get $block_slack max]]
  puts [format "FIGURE block_hold_ps %.1f %s" {*}[dict get $block_slack min]]
}

# clock sinks, with the SRAMs' clock pins
# the queries keep off hierarchical pins, since sta 3.1 crashes on the is_clock property of one
set clock_name $::env(FLAT_CLOCK)
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach lib_cell $sram_cells {
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "ERROR no sink of $clock_name"
  exit 1
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    puts "ERROR no $side arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

proc extremes {times names} {
  set earliest ""
  set latest ""
  foreach name $names {
    set time [dict get $times $name]
    if {$earliest eq "" || $time < [lindex $earliest 0]
        || ($time == [lindex $earliest 0] && [string compare $name [lindex $earliest 1]] < 0)} {
      set earliest [list $time $name]
    }
    if {$latest eq "" || $time > [lindex $latest 0]
        || ($time == [lindex $latest 0] && [string compare $name [lindex $latest 1]] < 0)} {
      set latest [list $time $name]
    }
  }
  return [list $earliest $latest]
}

# derated arrivals
set late {}
set early {}
dict for {name pin} $sinks {
  dict set late $name [arrival $pin max]
  dict set early $name [arrival $pin min]
}

# skew with derates
# each pair of sinks is freed of the derate on the clock path that it shares, as the setup and hold checks do, so the
# tree is walked from the clock's source
proc loads {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      lappend found {*}[loads [get_nets [get_full_name $pin]]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

# ties go to the first name, so that a rerun names the same sinks
proc pick {best value name child sign} {
  if {![llength $best] || $sign * $value > $sign * [lindex $best 0]
      || ($value == [lindex $best 0] && [string compare $name [lindex $best 1]] < 0)} {
    return [list $value $name $child]
  }
  return $best
}

# latest and earliest sink below a driver, and the worst pair that parts there or further down
proc below {driver net} {
  global late early sinks reached
  set latest {}
  set second_latest {}
  set earliest {}
  set second_earliest {}
  set worst {}
  set child 0
  foreach pin [loads $net] {
    incr child
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      incr reached
      set part [list [list [dict get $late $name] $name] [list [dict get $early $name] $name] {}]
    } else {
      set cell [$pin instance]
      if {[get_property $cell is_inverter]} {
        puts "ERROR inverter [get_full_name $cell] in the tree, where the sinks' rising arrivals are taken"
        exit 1
      }
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] != 1} {
        continue
      }
      set output [lindex $outputs 0]
      set part [below $output [get_nets -of_objects $output]]
      if {![llength [lindex $part 0]]} {
        continue
      }
    }
    lassign $part part_latest part_earliest part_worst
    if {[llength $part_worst] && (![llength $worst] || [lindex $part_worst 0] > [lindex $worst 0])} {
      set worst $part_worst
    }
    set previous $latest
    set latest [pick $latest {*}$part_latest $child 1]
    if {$latest ne $previous} {
      set second_latest $previous
    } else {
      set second_latest [pick $second_latest {*}$part_latest $child 1]
    }
    set previous $earliest
    set earliest [pick $earliest {*}$part_earliest $child -1]
    if {$earliest ne $previous} {
      set second_earliest $previous
    } else {
      set second_earliest [pick $second_earliest {*}$part_earliest $child -1]
    }
  }
  if {![llength $latest]} {
    return {{} {} {}}
  }

  # pairs that part at this driver
  set common [expr {[arrival $driver max] - [arrival $driver min]}]
  set pairs {}
  if {[lindex $latest 2] != [lindex $earliest 2]} {
    lappend pairs [list $latest $earliest]
  } else {
    if {[llength $second_earliest]} {
      lappend pairs [list $latest $second_earliest]
    }
    if {[llength $second_latest]} {
      lappend pairs [list $second_latest $earliest]
    }
  }
  foreach pair $pairs {
    lassign $pair from to
    set skew [expr {[lindex $from 0] - [lindex $to 0] - $common}]
    if {![llength $worst] || $skew > [lindex $worst 0]} {
      set worst [list $skew [lindex $from 1] [lindex $to 1] [get_full_name $driver] $common]
    }
  }
  return [list [lrange $latest 0 1] [lrange $earliest 0 1] $worst]
}

# sta gives a top-level port no net of its own, so the source's net is found by name
set reached 0
set source [lindex [get_property [get_clocks $clock_name] sources] 0]
set worst [lindex [below $source [get_nets [get_full_name $source]]] 2]
if {$reached != [dict size $sinks]} {
  puts "ERROR the walk from [get_full_name $source] reached $reached of [dict size $sinks] sinks"
  exit 1
}
lassign $worst skew late_name early_name parting common
puts "FIGURE sinks [dict size $sinks]"
puts [format "FIGURE skew_ps %.1f" $skew]
puts [format "FIGURE latest_ps %.1f %s" [dict get $late $late_name] $late_name]
puts [format "FIGURE earliest_ps %.1f %s" [dict get $early $early_name] $early_name]
puts [format "FIGURE common_ps %.1f %s" $common $parting]

# arrivals without derates
unset_timing_derate
set nominal {}
dict for {name pin} $sinks {
  dict set nominal $name [arrival $pin max]
}
lassign [extremes $nominal [dict keys $sinks]] earliest latest
puts [format "FIGURE spread_ps %.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
puts [format "FIGURE spread_earliest_ps %.1f %s" {*}$earliest]
puts [format "FIGURE spread_latest_ps %.1f %s" {*}$latest]
set pair [expr {[dict get $nominal $late_name] - [dict get $nominal $early_name]}]
puts [format "FIGURE ocv_ps %.1f" [expr {$skew - $pair}]]

# spread in each block copy, between their roots and at the level's own registers
set own {}
set inside {}
dict for {name pin} $sinks {
  set copy [copy_of $name]
  if {$copy eq ""} {
    lappend own $name
  } else {
    dict lappend inside $copy $name
  }
}
set block_sinks {}
set worst_copy ""
set roots {}
foreach copy $copies {
  if {![dict exists $inside $copy]} {
    puts "ERROR no sink of $clock_name inside $copy"
    exit 1
  }
  set names [dict get $inside $copy]
  lappend block_sinks {*}$names
  lassign [extremes $nominal $names] earliest latest
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  if {$worst_copy eq "" || $spread > [lindex $worst_copy 0]} {
    set worst_copy [list $spread $copy]
  }

  # the block's clock port carries the clock's name, and its loads inside the block are the copy's root
  set root ""
  set port_net [get_nets -quiet $copy/$clock_name]
  if {[llength $port_net]} {
    foreach pin [loads $port_net] {
      set time [arrival $pin max]
      if {$root eq "" || $time > $root} {
        set root $time
      }
    }
  }
  if {$root eq ""} {
    puts "ERROR no clock root inside $copy"
    exit 1
  }
  dict set roots $copy $root
}
if {[llength $copies]} {
  puts [format "FIGURE block_spread_ps %.1f %s" {*}$worst_copy]
  lassign [extremes $roots [dict keys $roots]] earliest latest
  puts [format "FIGURE root_spread_ps %.1f %s %s" [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
    [lindex $earliest 1] [lindex $latest 1]]
}
if {[llength $own]} {
  lassign [extremes $nominal $own] earliest latest
  puts [format "FIGURE own_spread_ps %.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  puts "FIGURE own_sinks [llength $own]"
}
if {[llength $copies] && [llength $own]} {
  set block_mean [expr {[tcl::mathop::+ {*}[lmap name $block_sinks {dict get $nominal $name}]] / [llength $block_sinks]}]
  set own_mean [expr {[tcl::mathop::+ {*}[lmap name $own {dict get $nominal $name}]] / [llength $own]}]
  puts [format "FIGURE block_offset_ps %.1f" [expr {$block_mean - $own_mean}]]
}
