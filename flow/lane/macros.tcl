# tile buffers stacked on the west edge with pins facing east, ring buffers stacked on the
# east edge with pins facing west, pass-state file on the north edge west of the middle
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {cell} {
  set names {}
  foreach inst [get_cells -hierarchical -filter "ref_name == $cell"] {
    lappend names [get_full_name $inst]
  }
  return [lsort -dictionary $names]
}

# place_macro moves each macro onto the tracks of its pins, so no position is taken as exact;
# stacked macros keep a gap, because a pin next to the corner of the macro below leaves no room for its wire
set step [expr {42.0 + $::env(SRAM_STACK_GAP)}]
set y $core_y0
foreach name [macros_of fakeram_256x64] {
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY
  set y [expr {$y + $step}]
}

set ring_x [expr {$core_x1 - $::env(RING_BUFFER_WIDTH)}]
set y $core_y0
foreach name [macros_of fakeram7_256x32] {
  place_macro -macro_name $name -location [list $ring_x $y] -orientation R0
  set y [expr {$y + $step}]
}

# the gap to the tile buffers keeps the rows between them wide enough for taps
set state_x [expr {$core_x0 + $::env(TILE_BUFFER_WIDTH) + $::env(STATE_FILE_GAP)}]
# one row below the top edge, since the snap to the pins' tracks can move it up by a fraction of a row
set state_y [expr {$core_y1 - 28.0 - 0.27}]
foreach name [macros_of fakeregfile_64x64] {
  place_macro -macro_name $name -location [list $state_x $state_y] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}
