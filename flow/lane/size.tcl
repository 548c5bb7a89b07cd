# core = sram area + standard cells (scan flops and taps included) at the target utilization
set block [ord::get_db_block]
set db [ord::get_db]
set row_height 0.27
set site_width 0.054

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # count each flop as the scan flop that replaces it after the floorplan
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} $name -> edge drive suffix]} {
    set scan [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan ne "NULL"} {
      set area [expr {[$scan getWidth] * [$scan getHeight] / 1e6}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]

# lane width follows from the 2:1 top outline: four lanes and three channels
# across, two lanes and the spine down
set spine $::env(TOP_SPINE_HEIGHT)
set channel $::env(TOP_CHANNEL)
set top_margin $::env(TOP_MARGIN)
set lane_margin $::env(LANE_MARGIN)
set width_over_height [expr {(2.0 * $spine + 2.0 * $top_margin - 3.0 * $channel) / 4.0}]

set utilization $::env(LANE_UTILIZATION)
set min_height $::env(LANE_MIN_CORE_HEIGHT)
set taps 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {$macro_area + ($cell_area + $taps) / $utilization}]
  set height [expr {(-$width_over_height + sqrt($width_over_height ** 2 + 4.0 * $core_area)) / 2.0}]
  set height [expr {max($height, $min_height)}]
  set rows [expr {int(ceil($height / $row_height))}]
  if {$rows % 2} {
    incr rows
  }
  set height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $height / $site_width))}]
  set width [expr {$sites * $site_width}]

  # endcaps at both ends and at each macro, a tap every 25 um
  set taps [expr {$rows * (4 + ceil($width / 25.0)) * $tap_area}]
}

set core_x0 $lane_margin
set core_y0 $lane_margin
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set die_x1 [expr {$core_x1 + $lane_margin}]
set die_y1 [expr {$core_y1 + $lane_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "lane sizing: cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $taps $macro_area]
puts [format "lane sizing: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" $width $height $rows $die_x1 $die_y1]
