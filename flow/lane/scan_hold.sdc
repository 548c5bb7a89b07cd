# the scan inputs' hold check, which function leaves out and shift keeps, is timed in the flow as well, so that
# repair pads the path into the first flop of each chain
unset_path_exceptions -hold -from [get_ports scan_in*]
