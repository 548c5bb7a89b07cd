add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine: rails on M1 and M2, M5 and M6 straps as in the lanes; over the whole die M7 straps,
# and M8 and M9 for power only
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# the lanes draw 34 mW each: at 10.8 um on M7 and 20 um on M8 and M9 the drop reached 4.4%
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
# straps over 1 um wide need 1 um to their neighbours
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# default via arrays between the upper straps break the kit's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 straps join the M7 straps that cross them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ebc_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
