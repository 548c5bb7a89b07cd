# usage: openroad -exit -no_init scripts/check_floorplan.tcl with CHECK_LEVEL (lane or top), CHECK_DEF and,
# for the top, LANE_LEF in the environment
set level $::env(CHECK_LEVEL)
set flow_dir [file join [file dirname [info script]] .. flow $level]

# targets
set targets(lane,utilization) 0.52
set targets(lane,utilization_tolerance) 0.015
set targets(lane,top_layer) M6
set targets(top,top_layer) M7
set targets(top,channel) 12.0

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# flow settings, from the make fragments of the level
set settings [dict create]
foreach file [glob -nocomplain [file join $flow_dir *.mk]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}
proc setting {key} {
  if {![dict exists $::settings $key]} {
    return ""
  }
  return [dict get $::settings $key]
}

# layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/$macro.lef
}
if {$level eq "top"} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization: placed cells, taps included, over the core less the macros
if {$level eq "lane"} {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  set wanted $targets(lane,utilization)
  set tolerance $targets(lane,utilization_tolerance)
  verdict utilization [expr {abs($utilization - $wanted) <= $tolerance}] \
    [format "%.3f against %.2f +- %.3f (cells %.1f um2, core %.1f um2, macros %.1f um2)" \
      $utilization $wanted $tolerance $cell_area $core_area $macro_area]
  set planned [setting LANE_UTILIZATION]
  verdict utilization_setting [expr {$planned ne "" && $planned == $wanted}] "LANE_UTILIZATION is '$planned'"
}

# keep-outs: the rows are cut back from every macro by the halo
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {[llength $macros] && $level eq "lane"} {
  verdict keepout_setting [expr {$halo_x ne "" && $halo_y ne "" && $halo_x > 0 && $halo_y > 0}] \
    "MACRO_ROWS_HALO_X '$halo_x', MACRO_ROWS_HALO_Y '$halo_y'"
  set inside {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu) + 1}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu) + 1}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu) - 1}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu) - 1}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
        lappend inside "[$row getName] at [$inst getName]"
      }
    }
  }
  verdict keepouts [expr {![llength $inside]}] \
    [expr {[llength $inside] ? "rows inside a halo: [lrange $inside 0 4]" : "no row within the halo of [llength $macros] macros"}]
}

# pins on their sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$::die xMin]}] \
    east [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] \
    north [expr {[$::die yMax] - [$box yMax]}]]
  set nearest ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set nearest $side
    }
  }
  if {$least > $::dbu} {
    return inside
  }
  return $nearest
}

if {$level eq "lane"} {
  set sides {* south}
} else {
  set sides {
    core_clk west core_rst_n west coef_* west
    link_clk east link_rst_n east budget_* east pkt_* east
    scan_* south test_mode south status_* south
  }
}
set signal_pins [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]
set misplaced {}
foreach bterm $signal_pins {
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set found [side_of $bterm]
  if {$found ne $wanted} {
    lappend misplaced "$name on $found, not [expr {$wanted eq {} ? {listed} : $wanted}]"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins: [lrange $misplaced 0 5]" : "[llength $signal_pins] pins"}]

# lane pins under their memories: tile bus west of the middle, drain bus east of it
if {$level eq "lane"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set astray {}
  foreach bterm $signal_pins {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {([string match tile_* $name] || [string match cfg_* $name]) && [$box xMax] > $middle} {
      lappend astray $name
    }
    if {[string match drain_* $name] && [$box xMin] < $middle} {
      lappend astray $name
    }
  }
  verdict pin_groups [expr {![llength $astray]}] \
    [expr {[llength $astray] ? "tile or drain pins on the wrong half: [lrange $astray 0 5]" : "tile pins west, drain pins east"}]
}

# macro orientations and edges
set wrong {}
if {$level eq "lane"} {
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    switch $master {
      fakeram_256x64 {
        set ok [expr {$orient eq "MY" && abs([$box xMin] - [$core xMin]) <= $dbu}]
        set plan "MY on the west edge"
      }
      fakeram7_256x32 {
        set ok [expr {$orient eq "R0" && abs([$box xMax] - [$core xMax]) <= $dbu}]
        set plan "R0 on the east edge"
      }
      fakeregfile_64x64 {
        set ok [expr {$orient eq "MY" && abs([$box yMax] - [$core yMax]) <= $dbu}]
        set plan "MY on the north edge"
      }
      default {
        set ok 0
        set plan "no macro of this kind"
      }
    }
    if {!$ok} {
      lappend wrong "[$inst getName] ($master) is $orient at [microns [$box xMin]] [microns [$box yMin]], planned $plan"
    }
  }
  set counts [dict create]
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  set expected {fakeram_256x64 2 fakeram7_256x32 2 fakeregfile_64x64 1}
  foreach {master count} $expected {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} {
      lappend wrong "$found of $master, planned $count"
    }
  }
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master ne "ebc_lane"} {
      lappend wrong "[$inst getName] ($master) stands at the top"
      continue
    }
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle}]
    set planned [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $planned} {
      lappend wrong "[$inst getName] is [$inst getOrient] in the [expr {$north ? "north" : "south"}] row, planned $planned"
    }
  }
}
verdict macro_orientation [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros as planned"}]

# channels between neighbouring lanes of a row
if {$level eq "top"} {
  set rows [dict create]
  foreach inst $macros {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set widest 0.0
  dict for {y spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set gap [microns [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  verdict channels [expr {$widest <= $targets(top,channel)}] [format "widest %.2f um, at most %.1f" $widest $targets(top,channel)]
}

# scan chains, traced from each scan_in through the scan inputs to a scan_out
proc next_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend links [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} [$master getName]] && $pin eq "A"} {
      lappend links [list buffer $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend links [list block $inst $index]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend links [list port [$bterm getName]]
    }
  }
  return $links
}

proc output_net {inst pins} {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set chains 0
set chained [dict create]
set broken {}
set no_end [setting SCAN_NO_END_PATTERN]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set last ""
  set ended ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set links [next_links $net]
    set scan [lsearch -all -inline -not -index 0 $links buffer]
    if {[llength $scan] > 1} {
      set ended "forks at [$net getName]"
      break
    }
    if {![llength $scan]} {
      if {[llength $links] == 1} {
        set net [output_net [lindex $links 0 1] {Y}]
        continue
      }
      set ended "stops at [$net getName]"
      break
    }
    lassign [lindex $scan 0] kind object pin_index
    if {$kind eq "port"} {
      set ended $object
      break
    } elseif {$kind eq "flop"} {
      dict incr chained [$object getName]
      set last [$object getName]
      set net [output_net $object {QN Q}]
    } else {
      set last "[$object getName]/scan_out\[$pin_index\]"
      set net [output_net $object [list "scan_out\[$pin_index\]"]]
    }
  }
  if {$ended ne "scan_out\[$index\]"} {
    lappend broken "scan_in\[$index\] [expr {$ended eq {} ? {has no path} : $ended}]"
  } elseif {$no_end ne "" && [string match $no_end $last]} {
    lappend broken "scan_in\[$index\] ends on $last"
  } else {
    incr chains
  }
}

set loose {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]] && (![dict exists $chained $name] || [dict get $chained $name] != 1)} {
    lappend loose $name
  }
}
if {$level eq "lane"} {
  set planned 2
} else {
  set planned [expr {2 * [llength $macros] + 3}]
}
set configured [llength [setting SCAN_CHAINS]]
set whole [expr {$chains == $planned && ![llength $broken] && ![llength $loose]}]
verdict scan_chains $whole \
  "$chains whole chains of $planned planned, [llength $broken] broken [lrange $broken 0 3], [llength $loose] scan flops on no chain or on several [lrange $loose 0 3]"
if {$level eq "lane"} {
  verdict scan_setting [expr {$configured == $planned}] "SCAN_CHAINS lists $configured chains"
}

# routing layers
set wanted $targets($level,top_layer)
set top_index [[$tech findLayer $wanted] getRoutingLevel]
set highest ""
foreach bterm $signal_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_index} {
        set highest "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict pin_layers [expr {$highest eq ""}] [expr {$highest eq "" ? "every pin on $wanted or below" : $highest}]
set configured [setting MAX_ROUTING_LAYER]
verdict routing_setting [expr {$configured eq $wanted}] "MAX_ROUTING_LAYER is '$configured', planned $wanted"

puts "floorplan check $level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
