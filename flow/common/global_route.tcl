read_db $::env(GRT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(GRT_REPORT).rpt -verbose
