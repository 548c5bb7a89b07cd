# lanes 0 .. LANES/2-1 form the north row in R0, the rest the south row mirrored about the x axis,
# each row in lane order from west to east, so that every pin edge faces the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set names {}
foreach inst [get_cells -hierarchical -filter "ref_name == ebc_lane"] {
  lappend names [get_full_name $inst]
}
set names [lsort -dictionary $names]
set per_row [expr {([llength $names] + 1) / 2}]

set lane [[ord::get_db] findMaster ebc_lane]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set pitch [expr {($core_x1 - $core_x0 - $lane_width) / ($per_row - 1)}]

# positions on the site grid and on the M5 tracks (0.048 um), where the lanes' pins lie: off these tracks the router
# found no access to them (DRT-0073)
set grid 0.432
set north_y [expr {$core_y1 - $lane_height}]
set south_y $core_y0
foreach name $names {
  set index [lsearch -exact $names $name]
  set column [expr {$index % $per_row}]
  set x [expr {$core_x0 + round($column * $pitch / $grid) * $grid}]
  if {$index < $per_row} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# the lane rows and the plain channels between lanes take no cells: the spine holds them all,
# so rows there go and blockages keep the placer off them
set halo [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set lane_dbu [$lane getHeight]
set south_top [expr {[$core yMin] + $lane_dbu + $halo}]
set north_bottom [expr {[$core yMax] - $lane_dbu - $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} {
    odb::dbRow_destroy $row
  }
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $lane_dbu + $halo}]
odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $lane_dbu - $halo}] [$core xMax] [$core yMax]
