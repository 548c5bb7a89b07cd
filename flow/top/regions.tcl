# the spine's units in data-flow order from west to east; each group of TOP_SPINE_UNITS gets a
# region across the spine at its share of all the top's cell area, a tenth wider (10 um at least,
# as taps cut the rows), at the place that share takes in the order; the placer fences regions, so cells of no group need the gaps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane [[ord::get_db] findMaster ebc_lane]
set lane_height [$lane getHeight]
set halo [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set spine_y0 [expr {[$core yMin] + $lane_height + $halo}]
set spine_y1 [expr {[$core yMax] - $lane_height - $halo}]

set groups {}
set current {}
foreach word $::env(TOP_SPINE_UNITS) {
  if {$word eq "|"} {
    lappend groups $current
    set current {}
  } else {
    lappend current $word
  }
}
lappend groups $current

# members and cell area of each group, by instance name
set members {}
set areas {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach patterns $groups {
  set insts {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  lappend members $insts
  lappend areas $area
}

set width [expr {double([$core dx])}]
set start [$core xMin]
set previous [$core xMin]
foreach patterns $groups insts $members area $areas {
  set share [expr {$total > 0 ? $area / $total : 0.0}]
  set span [expr {max(1.1 * $share * $width, 1.5 * $area / ($spine_y1 - $spine_y0), 10.0 * $dbu)}]
  set x0 [expr {int(max($previous, $start + ($share * $width - $span) / 2.0))}]
  set x1 [expr {int(min([$core xMax], $x0 + $span))}]
  set start [expr {$start + $share * $width}]
  if {[llength $insts] == 0} {
    continue
  }
  set previous $x1
  set name "spine_[string map {* {}} [lindex $patterns 0]]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $spine_y0 $x1 $spine_y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, x %.1f to %.1f um" $name [llength $insts] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
