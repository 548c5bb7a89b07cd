# pdngen leaves several partial M6 to M7 via arrays where a strap ends over a lane's pin, and their cuts collide;
# the largest array of each cluster stays
set block [ord::get_db_block]
set removed 0
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via6_7_* [[$box getBlockVia] getName]]} {
        continue
      }
      lappend vias [list [expr {[$box getDX] * [$box getDY]}] $box]
    }
  }
  set kept {}
  foreach entry [lsort -integer -decreasing -index 0 $vias] {
    set box [lindex $entry 1]
    set clash 0
    foreach other $kept {
      if {[$box xMin] < [$other xMax] + 100 && [$other xMin] < [$box xMax] + 100 &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      odb::dbSBox_destroy $box
      incr removed
    } else {
      lappend kept $box
    }
  }
}
puts "grid: $removed overlapping M6 to M7 vias removed"

# the lanes' LEF gives their real wires, so the router may reach in; it is kept out of them except on M5 within a
# strip along the pin edge, where it met the lanes' own M4 wires beside the pins (42 shorts and spacing markers)
set strip [expr {int($::env(TOP_PIN_STRIP) * [$block getDbUnitsPerMicron])}]
set tech [ord::get_db_tech]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set inner [list [$box xMin] [expr {[$box yMin] + $strip}] [$box xMax] [$box yMax]]
    set edge [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip}]]
  } else {
    set inner [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $strip}]]
    set edge [list [$box xMin] [expr {[$box yMax] - $strip}] [$box xMax] [$box yMax]]
  }
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$inner
    if {$name ne "M5"} {
      odb::dbObstruction_create $block [$tech findLayer $name] {*}$edge
    }
    incr blocked
  }
}
puts "grid: routing kept out of [expr {$blocked / 6}] lanes"
