source $::env(FLOW_DIR)/open.tcl

# Port budgets follow the tree, so the constraints are read once it is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# TIMING REPAIR
# Scan enable stays free, so that the shift paths get hold repair at the fast corner.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/cts_wns.txt
report_tns -max -digits 3 >> $reports/cts_wns.txt
report_worst_slack -min -digits 3 >> $reports/cts_wns.txt
report_tns -min -digits 3 >> $reports/cts_wns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $reports/cts_paths.txt
report_design_area
global_connect
write_db $::env(OUTPUT_ODB)
