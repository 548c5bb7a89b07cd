# the spine's units in data-flow order from west to east. Each group of TOP_SPINE_UNITS starts with
# the place of its centre as a share of the spine's width, or with "lanes": then the group gives one
# region to each column of lanes, centred on the lanes' record pins, and @ in its patterns stands for
# a lane's index in that column. Regions are as wide as their cells need at TOP_REGION_DENSITY, so
# that buffers, which join no group, find room beside the fences.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane [[ord::get_db] findMaster ebc_lane]
set lane_height [$lane getHeight]
set halo [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set spine_y0 [expr {[$core yMin] + $lane_height + $halo}]
set spine_y1 [expr {[$core yMax] - $lane_height - $halo}]

# names as written in the netlist, without the escapes of the database
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# lane columns: the lanes that share an x, by the centre of their record pins
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ebc_lane"} {
    continue
  }
  if {![regexp {\[(\d+)\]} [plain_name $inst] -> index]} {
    puts "ERROR lane instance [$inst getName] has no index"
    exit 1
  }
  set pin [[$inst findITerm rec_valid] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  dict lappend columns $x $index
}

# groups: a name, the centre in dbu, and the patterns of its register names
proc escape_pattern {text} {
  return [string map {[ \\[ ] \\]} $text]
}

set groups {}
set current {}
foreach word [concat $::env(TOP_SPINE_UNITS) |] {
  if {$word ne "|"} {
    lappend current $word
    continue
  }
  set anchor [lindex $current 0]
  set patterns [lrange $current 1 end]
  set current {}
  if {$anchor eq "lanes"} {
    foreach x [lsort -integer [dict keys $columns]] {
      set expanded {}
      foreach index [dict get $columns $x] {
        foreach pattern $patterns {
          lappend expanded [string map [list @ [escape_pattern "\[$index\]"]] $pattern]
        }
      }
      lappend groups [list "records_[lindex [lsort -integer [dict get $columns $x]] 0]" $x $expanded]
    }
  } else {
    set name [string map {* {}} [lindex $patterns 0]]
    lappend groups [list $name [expr {int([$core xMin] + $anchor * [$core dx])}] $patterns]
  }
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
  foreach group $groups {
    foreach pattern [lindex $group 2] {
      if {[string match $pattern [plain_name $inst]]} {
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
puts "regions: [llength $free] cells of no unit"

set cells [dict create]
set sums [dict create]
dict for {inst index} $unit {
  set master [$inst getMaster]
  dict lappend cells $index $inst
  dict set sums $index [expr {([dict exists $sums $index] ? [dict get $sums $index] : 0.0) + double([$master getWidth]) * [$master getHeight]}]
}

# spans around the centres, then west to east without overlap
set height [expr {double($spine_y1 - $spine_y0)}]
set spans {}
for {set index 0} {$index < [llength $groups]} {incr index} {
  if {![dict exists $cells $index]} {
    continue
  }
  lassign [lindex $groups $index] name centre
  set width [expr {int(max([dict get $sums $index] / $height / $::env(TOP_REGION_DENSITY), 10.0 * $dbu))}]
  lappend spans [list $index [expr {$centre - $width / 2}] $width]
}
set spans [lsort -integer -index 1 $spans]

set previous [$core xMin]
set placed {}
foreach span $spans {
  lassign $span index x0 width
  set x0 [expr {max($previous, min([$core xMax] - $width, $x0))}]
  lappend placed [list $index $x0 [expr {$x0 + $width}]]
  set previous [expr {$x0 + $width}]
}

# a region pushed past the east edge moves its western neighbours back
set next [$core xMax]
set fitted {}
foreach span [lreverse $placed] {
  lassign $span index x0 x1
  set shift [expr {max(0, $x1 - $next)}]
  lappend fitted [list $index [expr {$x0 - $shift}] [expr {$x1 - $shift}]]
  set next [expr {$x0 - $shift}]
}

foreach span [lreverse $fitted] {
  lassign $span index x0 x1
  set name "spine_[lindex [lindex $groups $index] 0]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $spine_y0 $x1 $spine_y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $cells $index] {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, x %.1f to %.1f um" $name [llength [dict get $cells $index]] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
