# holds a placed database to its constraints, macros and supplies, and reports timing at the slow corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints: every name must match
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint constrained, every register clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp -nocase {unconstrained endpoint|no clock|multiple clock|combinational loop|generated clock} $line]} {
    lappend failures "check_setup: $line"
  }
}

# macros: placed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and each net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
# before legalization cells sit off the rails, so only the grid and the fixed cells are judged
set grid_options {}
if {$::env(CHECK_LEGAL) == 0} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "grid $net: $message"
  }
}

# utilization as the floorplan counts it: standard cells and taps over the core less the macros
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "placed cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
puts [format "utilization %.1f %% of the core less the macros, %.1f %% of the rows" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {100.0 * $cell_area / $row_area}]]

# timing at the slow corner, with the estimate of placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

foreach failure $failures {
  puts "CHECK FAILED $failure"
}
if {[llength $failures] == 0} {
  puts "placement checks passed"
} elseif {$::env(CHECK_STRICT)} {
  utl::error FLW 20 "[llength $failures] placement checks failed"
} else {
  utl::warn FLW 21 "[llength $failures] placement checks failed"
}
