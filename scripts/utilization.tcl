# standard cells and taps over the core less its macros, as the lane's floorplan is sized
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) / $unit * [$core dy] / $unit}]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) / $unit * [$master getHeight] / $unit}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {$core_area - $macro_area}]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * $cell_area / $free}]]
puts [format "FIGURE cells_um2 %.1f" $cell_area]
puts [format "FIGURE free_um2 %.1f" $free]
