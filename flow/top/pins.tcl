# west and east pins in the part of the spine band that the narrowed outline keeps,
# scan and status pins at the feet of the south row's channels, none on the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set lane [[ord::get_db] findMaster ebc_lane]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_Y)

# the narrowed spine: above the south row in the narrowed outline, below the north row
set band_y0 [expr {$::env(TOP_CUT) + $::env(TOP_MARGIN) + $lane_height + $halo}]
set band_y1 [expr {$core_y1 - $lane_height - $halo}]

# tracks start at the die's corner, which the narrowed outline moves up by the cut: M4's tracks are laid again from
# the base's origin, so that the west and east pins stand at the same places in both outlines
set m4 [[ord::get_db_tech] findLayer M4]
set tracks [$block findTrackGrid $m4]
lassign [$tracks getGridPatternX 0] x_origin x_count x_step
lassign [$tracks getGridPatternY 0] y_origin y_count y_step
set y_offset [expr {$y_origin - [$die yMin]}]
set y_first [expr {$y_offset + $y_step * int(ceil(double([$die yMin] - $y_offset) / $y_step))}]
odb::dbTrackGrid_destroy $tracks
set tracks [odb::dbTrackGrid_create $block $m4]
$tracks addGridPatternX $x_origin $x_count $x_step
$tracks addGridPatternY $y_first [expr {([$die yMax] - $y_first) / $y_step + 1}] $y_step

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# pins spread evenly over a span, on tracks of the layer (offset 0.012, pitch 0.048 on M4 and M5)
proc place_pin_span {ports layer edge from to} {
  set pitch 0.048
  set offset 0.012
  set count [llength $ports]
  set tracks [expr {int(floor(($to - $from) / $pitch))}]
  set step [expr {min(8, $tracks / max(1, $count))}]
  if {$step < 2} {
    utl::error FLW 31 "$count pins do not fit between $from and $to um"
  }
  set span [expr {($count - 1) * $step * $pitch}]
  set start [expr {$offset + round((($from + $to - $span) / 2.0 - $offset) / $pitch) * $pitch}]
  set position $start
  foreach port $ports {
    if {$edge eq "west" || $edge eq "east"} {
      set x [expr {$edge eq "west" ? 0.0 : $::die_x1}]
      place_pin -pin_name $port -layer $layer -location [list $x $position] -pin_size {0.4 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $position $::die_y0] -pin_size {0.024 0.4} -force_to_die_boundary
    }
    set position [expr {$position + $step * $pitch}]
  }
}
set ::die_x1 $die_x1
set ::die_y0 $die_y0

# west: clock and reset in the middle of the band, coefficients around them
set west [port_names {coef_tdata* coef_tvalid coef_tlast coef_tuser}]
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle core_clk core_rst_n coef_tready]
place_pin_span $west M4 west $band_y0 $band_y1

# east: link clock and reset in the middle, budgets below and packets around them
set east [concat [port_names {budget_bytes* budget_valid budget_ready}] \
  [port_names {link_clk link_rst_n}] [port_names {pkt_*}]]
place_pin_span $east M4 east $band_y0 $band_y1

# south: scan and status pins shared out over the channels of the south row, in order
set lanes_per_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ebc_lane"} {
    incr lanes_per_row
  }
}
set lanes_per_row [expr {($lanes_per_row + 1) / 2}]
set channel [expr {($die_x1 - 2.0 * $core_x0 - $lanes_per_row * $lane_width) / ($lanes_per_row - 1)}]
set south [port_names {scan_en test_mode scan_in* scan_out* status_*}]
set channels [expr {$lanes_per_row - 1}]
set share [expr {int(ceil([llength $south] / double($channels)))}]
for {set index 0} {$index < $channels} {incr index} {
  set from [expr {$core_x0 + ($index + 1) * $lane_width + $index * $channel}]
  set ports [lrange $south [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
  place_pin_span $ports M5 south [expr {$from + 0.5}] [expr {$from + $channel - 0.5}]
}
