# the spine's units in data-flow order from west to east: each group of TOP_SPINE_UNITS starts
# with the place of its centre as a share of the spine's width, then the patterns of its cells;
# its region is as wide as the group's cells need at TOP_REGION_DENSITY, so that buffers, which
# join no group, find room beside the fences
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane [[ord::get_db] findMaster ebc_lane]
set lane_height [$lane getHeight]
set halo [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set spine_y0 [expr {[$core yMin] + $lane_height + $halo}]
set spine_y1 [expr {[$core yMax] - $lane_height - $halo}]

set groups {}
set anchors {}
set current {}
foreach word [concat $::env(TOP_SPINE_UNITS) |] {
  if {$word ne "|"} {
    lappend current $word
    continue
  }
  lappend anchors [lindex $current 0]
  lappend groups [lrange $current 1 end]
  set current {}
}

# units by the names of their registers; synthesis numbers the gates, so a gate joins the unit
# that most of its neighbours belong to, a level of logic at each pass
set unit [dict create]
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set found -1
  set index 0
  foreach patterns $groups {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set found $index
        break
      }
    }
    if {$found >= 0} {
      break
    }
    incr index
  }
  if {$found >= 0} {
    dict set unit $inst $found
  } else {
    lappend free $inst
  }
}

for {set pass 0} {$pass < $::env(TOP_REGION_DEPTH)} {incr pass} {
  set joined [dict create]
  set still {}
  foreach inst $free {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit $neighbour]} {
          dict incr votes [dict get $unit $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set joined $inst $best
  }
  set unit [dict merge $unit $joined]
  set free $still
}

set cells [dict create]
set sums [dict create]
dict for {inst index} $unit {
  set master [$inst getMaster]
  dict lappend cells $index $inst
  dict set sums $index [expr {([dict exists $sums $index] ? [dict get $sums $index] : 0.0) + double([$master getWidth]) * [$master getHeight]}]
}
set members {}
set areas {}
for {set index 0} {$index < [llength $groups]} {incr index} {
  lappend members [expr {[dict exists $cells $index] ? [dict get $cells $index] : {}}]
  lappend areas [expr {[dict exists $sums $index] ? [dict get $sums $index] : 0.0}]
}
puts "regions: [llength $free] cells of no unit"

set width [expr {double([$core dx])}]
set height [expr {double($spine_y1 - $spine_y0)}]
set previous [$core xMin]
foreach patterns $groups insts $members area $areas anchor $anchors {
  if {[llength $insts] == 0} {
    continue
  }
  set span [expr {max($area / $height / $::env(TOP_REGION_DENSITY), 10.0 * $dbu)}]
  set centre [expr {[$core xMin] + $anchor * $width}]
  set x0 [expr {max($previous, min([$core xMax] - $span, $centre - $span / 2.0))}]
  set x0 [expr {int(max([$core xMin], $x0))}]
  set x1 [expr {int(min([$core xMax], $x0 + $span))}]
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
