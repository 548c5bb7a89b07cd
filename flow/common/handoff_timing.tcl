source [file join [file dirname [info script]] handoff_load.tcl]

set report [open $::env(HANDOFF_REPORT) w]
set summary [open $::env(HANDOFF_SUMMARY) w]
foreach {side delay} {setup max hold min} {
  with_output_to_variable paths {
    report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  puts $report "$side paths, worst three of each group\n$paths"

  # worst path of each group, and whether its timing rests on a typical-only view
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set typical 0
    foreach point [get_property $end points] {
      if {[typical_only [get_property $point pin]]} {
        set typical 1
        break
      }
    }
    set clock [get_property $end endpoint_clock]
    if {$clock eq ""} {
      set clock -
    } else {
      set clock [get_name $clock]
    }
    puts $summary [format "worst %s %.1f %d %s %s %s" $side [get_property $end slack] $typical $clock \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }

  set total 0.0
  set typical 0
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $failing {
    set total [expr {$total + [get_property $end slack]}]
    foreach point [get_property $end points] {
      if {[typical_only [get_property $point pin]]} {
        incr typical
        break
      }
    }
  }
  puts $summary [format "failing %s %d %.1f %d" $side [llength $failing] $total $typical]
}
close $report
close $summary

if {$::env(HANDOFF_SDC_OUT) ne ""} {
  write_sdc $::env(HANDOFF_SDC_OUT)
}
