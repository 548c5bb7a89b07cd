# supply sources for the drop analysis: bumps on a square grid with the rails alternating, each feeding the M9
# straps of its rail along the whole of its pad, given as points BUMP_STEP apart on those straps
read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
set x1 [expr {[$die xMax] / double($dbu)}]
set y1 [expr {[$die yMax] / double($dbu)}]
set half [expr {$pad / 2.0}]
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$pitch / 2.0 + $column * $pitch < $x1} {incr column} {
  set x [expr {$pitch / 2.0 + $column * $pitch}]
  for {set row 0} {$pitch / 2.0 + $row * $pitch < $y1} {incr row} {
    set y [expr {$pitch / 2.0 + $row * $pitch}]
    if {$x - $half < $x0 || $x + $half > $x1 || $y - $half < $y0 || $y + $half > $y1} {
      continue
    }
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict incr bumps $rail
    foreach strap [dict get $straps $rail] {
      lassign $strap strap_x strap_y0 strap_y1
      if {abs($strap_x - $x) > $half} {
        continue
      }
      for {set step [expr {-$half}]} {$step <= $half + 1e-6} {set step [expr {$step + $::env(BUMP_STEP)}]} {
        set point_y [expr {$y + $step}]
        if {$point_y >= $strap_y0 && $point_y <= $strap_y1} {
          dict lappend points $rail [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
}

set file [open $::env(BUMPS_OUT) w]
puts $file "\[power\]"
foreach rail {VDD VSS} {
  puts $file "sources.$rail = \[[join [dict get $points $rail] {, }]\]"
  puts "bumps: $rail [dict get $bumps $rail] bumps, [llength [dict get $points $rail]] points"
}
close $file
