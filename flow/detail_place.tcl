source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC_FILE)

# The flow leaves both test inputs live, so that their nets are buffered like any other
# and the shift paths can be repaired. Sign-off holds them constant in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Buffers the scan enable, the resets and the long nets across the channel.
repair_design

# LEGALIZATION
# A tie cell beside some cells breaks npc.2, so it keeps one site clear on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Buffers that the first repair put in the gaps land in the channel, away from the
# SRAM pins behind the macros. A second repair from legal places sizes their drivers.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Timing is reported in functional mode, at the slow corner.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -max -digits 3 >> $reports/place_wns.txt
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
global_connect
write_db $::env(OUTPUT_ODB)
