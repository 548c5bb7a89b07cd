# the stock report reads the extracted wires for one corner only
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set file [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    with_output_to_variable paths {report_checks -corner $corner -path_delay $side -group_path_count 3 -digits 1}
    puts $file "$corner $side"
    puts $file $paths
  }
}
foreach corner $::env(CORNERS) {
  with_output_to_variable skew {report_clock_skew -corner $corner -digits 1}
  with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
  puts $file $skew
  puts $file $latency
}
close $file
