source [file join [file dirname [info script]] handoff_load.tcl]

# workload activity, and the power of each block instance, whose own view carries none
if {$::env(HANDOFF_SAIF) ne ""} {
  read_saif -scope $::env(HANDOFF_SAIF_SCOPE) $::env(HANDOFF_SAIF)
}
foreach {master power} $::env(HANDOFF_BLOCK_POWER) {
  foreach instance [get_cells -hierarchical -filter "ref_name == $master"] {
    set_pdnsim_inst_power -inst [get_full_name $instance] -power $power
  }
}
report_activity_annotation
report_power -digits 4

# sources: the chip's bump points where given, else points 2 um apart along the block's own pin shapes, each 2 um
# across
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $::env(HANDOFF_VOLTAGE) : 0.0}]
  set points {}
  if {$::env(HANDOFF_SOURCES_$net) ne ""} {
    set file [open $::env(HANDOFF_SOURCES_$net)]
    foreach line [split [string trim [read $file]] "\n"] {
      lappend points [lrange $line 0 1]
    }
    close $file
  } else {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x0 [expr {[$box xMin] / double($dbu)}]
          set y0 [expr {[$box yMin] / double($dbu)}]
          set x1 [expr {[$box xMax] / double($dbu)}]
          set y1 [expr {[$box yMax] / double($dbu)}]
          if {$x1 - $x0 >= $y1 - $y0} {
            for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
              lappend points [list $x [expr {($y0 + $y1) / 2.0}]]
            }
          } else {
            for {set y [expr {$y0 + 1.0}]} {$y < $y1} {set y [expr {$y + 2.0}]} {
              lappend points [list [expr {($x0 + $x1) / 2.0}] $y]
            }
          }
        }
      }
    }
  }
  set vsrc $::env(HANDOFF_WORK)/sources_$net.txt
  set file [open $vsrc w]
  foreach point $points {
    puts $file [format "%.3f, %.3f, 2, %.3f" {*}$point $volts]
  }
  close $file
  puts "sources $net [llength $points] points"
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $::env(HANDOFF_WORK)/voltage_$net.csv
}
