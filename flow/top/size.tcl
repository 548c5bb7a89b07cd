# die height = two lane rows + spine; die width = twice the height
# the spine is sized in the narrowed outline, which loses TOP_CUT_SHARE of the height at the south edge
set block [ord::get_db_block]
set db [ord::get_db]
set row_pair 0.54
set site_width 0.054

set lane [$db findMaster ebc_lane]
set lane_width [expr {[$lane getWidth] / 1000.0}]
set lane_height [expr {[$lane getHeight] / 1000.0}]
set lanes 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr lanes
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive suffix]} {
    set scan [$db findMaster SDF${edge}x${drive}_$suffix]
    set area [expr {[$scan getWidth] * [$scan getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set per_row [expr {($lanes + 1) / 2}]

# wires along the spine: every net at the lanes' pins crosses the middle of the spine once,
# but a drain link between neighbours in a row only within its own stretch
set crossing 0
set links 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set lane_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend lane_pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $lane_pins] == 0} {
    continue
  }
  if {[llength [lsearch -all -inline -not -glob $lane_pins drain_*]] == 0 && [llength $lane_pins] > 1} {
    incr links
  } else {
    incr crossing
  }
}
set crossing [expr {$crossing + $links / max(1, $per_row - 1)}]

# horizontal tracks a micron on each signal layer: the share of its tracks that rails and straps
# leave free, and the share of those that through wires may take beside the router's reserve
set wires_per_um 0.0
foreach {layer free share} $::env(TOP_SPINE_LAYERS) {
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / 1000.0}]
  set wires_per_um [expr {$wires_per_um + $free * $share / $pitch}]
}
set crossing [expr {int(ceil($crossing * (1.0 + $::env(TOP_OWN_WIRES))))}]
set wiring_spine [expr {$crossing / $wires_per_um}]

set margin $::env(TOP_MARGIN)
set halo $::env(MACRO_ROWS_HALO_Y)
set utilization $::env(TOP_SPINE_UTILIZATION)
set min_channel $::env(TOP_MIN_CHANNEL)

proc up_to_pair {value} {
  return [expr {ceil($value / 0.54 - 1e-9) * 0.54}]
}

set spine [up_to_pair 10.0]
for {set pass 0} {$pass < 20} {incr pass} {
  set die_height [expr {2.0 * $lane_height + $spine + 2.0 * $margin}]
  set core_width [expr {2.0 * $die_height - 2.0 * $margin}]
  set cut [up_to_pair [expr {$::env(TOP_CUT_SHARE) * $die_height}]]

  # taps: a tap every 25 um and two endcaps in each spine row
  set narrow_rows [expr {($spine - $cut - 2.0 * $halo) / 0.27}]
  set tap_area [expr {max(0.0, $narrow_rows) * (2 + $core_width / 25.0) * 0.0729}]
  set logic_spine [expr {($cell_area + $tap_area) / $utilization / $core_width}]
  set narrow_spine [expr {max($logic_spine, $wiring_spine) + 2.0 * $halo}]
  set channel_height [expr {(($per_row * $lane_width + ($per_row - 1) * $min_channel + 2.0 * $margin) / 2.0) - 2.0 * $lane_height - 2.0 * $margin}]
  set next [up_to_pair [expr {max($narrow_spine + $cut, $channel_height)}]]
  if {abs($next - $spine) < 1e-6} {
    break
  }
  set spine $next
}

set die_width [expr {2.0 * $die_height}]
set die_width [expr {round($die_width / $site_width) * $site_width}]

# an outline built from the base's final netlist takes the base's die, since that netlist's buffers
# would count as wires across the spine
if {[info exists ::env(TOP_FROM_BASE)] && $::env(TOP_FROM_BASE) == 1} {
  set def [open $::env(TOP_BASE_DEF)]
  set units 0
  set found 0
  while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set found 1
      break
    }
  }
  close $def
  if {!$found || $units == 0} {
    utl::error FLW 31 "no die area in $::env(TOP_BASE_DEF)"
  }
  set die_width [expr {($x1 - $x0) / double($units)}]
  set die_height [expr {($y1 - $y0) / double($units)}]
  set spine [expr {$die_height - 2.0 * $lane_height - 2.0 * $margin}]
  set cut [up_to_pair [expr {$::env(TOP_CUT_SHARE) * $die_height}]]
}
set channel [expr {($die_width - 2.0 * $margin - $per_row * $lane_width) / ($per_row - 1)}]

set bottom 0.0
if {$::env(TOP_OUTLINE) eq "narrow"} {
  set bottom $cut
}
set ::env(TOP_CUT) $cut
set ::env(TOP_SPINE) $spine
set ::env(DIE_AREA) [format "0 %.3f %.3f %.3f" $bottom $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin [expr {$bottom + $margin}] [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "top sizing: %d lanes of %.3f x %.3f um, cells %.1f um2, taps %.1f um2" $lanes $lane_width $lane_height $cell_area $tap_area]
puts [format "top sizing: narrowed spine %.2f um for the cells, %.2f um for %d wires across its middle (%.1f wires/um)" \
  $logic_spine $wiring_spine $crossing $wires_per_um]
puts [format "top sizing: die %.3f x %.3f um, spine %.2f um (%.2f narrowed), cut %.2f um, channels %.2f um" \
  $die_width $die_height $spine [expr {$spine - $cut}] $cut $channel]
puts "top sizing: outline $::env(TOP_OUTLINE), die $::env(DIE_AREA)"

if {$channel > $::env(TOP_MAX_CHANNEL)} {
  utl::error FLW 30 [format "channels of %.2f um exceed %.1f um: lanes must be wider for a spine of %.2f um" $channel $::env(TOP_MAX_CHANNEL) $spine]
}
