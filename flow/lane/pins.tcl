# every pin on the spine edge (south in the lane's own frame), on M5 tracks
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set ::track_offset 0.012
set ::track_pitch 0.048

proc place_pin_row {ports x_from x_to} {
  set track_offset $::track_offset
  set track_pitch $::track_pitch
  set count [llength $ports]
  set tracks [expr {int(floor(($x_to - $x_from) / $track_pitch))}]
  set step [expr {max(2, min(8, $tracks / max(1, $count)))}]
  set span [expr {($count - 1) * $step * $track_pitch}]
  set start [expr {($x_from + $x_to - $span) / 2.0}]
  set start [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  set x $start
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x 0.0] -pin_size {0.024 0.4} -force_to_die_boundary
    set x [expr {$x + $step * $track_pitch}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# tile bus under the tile buffers and their pin channel
set tile_ports [concat [port_names tile_*] [port_names cfg_*]]
set tile_width [expr {$::env(TILE_BUFFER_WIDTH) + $::env(SRAM_CHANNEL)}]
place_pin_row $tile_ports $core_x0 [expr {$core_x0 + $tile_width}]

# drain bus under the ring buffers: upstream inputs, then the stage outputs
set drain_ports [concat [port_names drain_req] [port_names drain_*_in] [port_names drain_*_out]]
set ring_width [expr {$::env(RING_BUFFER_WIDTH) + $::env(SRAM_CHANNEL) + 4.0}]
place_pin_row $drain_ports [expr {$core_x1 - $ring_width}] $core_x1

# clock, records, cuts, gate enable, scan and status around the middle
set middle_ports [concat [port_names rec_*] [port_names core_rst_n] [port_names clk_en] [port_names core_clk] \
  [port_names cut_*] [port_names scan_*] [port_names status_*]]
set middle [expr {$die_x1 / 2.0}]
set middle_width [expr {[llength $middle_ports] * 4 * $::track_pitch}]
place_pin_row $middle_ports [expr {$middle - $middle_width / 2.0}] [expr {$middle + $middle_width / 2.0}]
