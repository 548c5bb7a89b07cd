source [file join [file dirname [info script]] handoff_load.tcl]

set design [[ord::get_db_block] getName]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $design $::env(HANDOFF_LIB)
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef $::env(HANDOFF_LEF)
}

# latency from each clock port to the sinks, the lanes' own trees included
with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 1}
set file [open $::env(HANDOFF_LATENCY) w]
puts $file $latency
close $file

# ports whose arcs in this view pass a pin with typical timing only
if {$::env(HANDOFF_TYPICAL_PORTS) ne ""} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $::env(HANDOFF_TYPICAL_PORTS) w]
  foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        continue
      }
      if {$direction eq "in"} {
        set cone [get_fanout -from $port -flat]
      } else {
        set cone [get_fanin -to $port -flat]
      }
      foreach pin $cone {
        if {[typical_only $pin]} {
          puts $file "$design/$name"
          break
        }
      }
    }
  }
  close $file
}
