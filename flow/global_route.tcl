source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4

# CAPACITY
# Met1 loses most of its tracks to the rails and the pins, met2 to pin access. Met3 and
# met4 carry the wrapped SRAM inputs through the gaps and strips.
foreach {layer adjustment} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(REPORTS_DIR)
set route_args [list -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose]
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend route_args -allow_congestion
}
global_route {*}$route_args

# TIMING REPAIR
# Routed wires are longer than the placement's estimate. The repaired placement is
# routed again from scratch, since the incremental route stops on the edges above.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_route {*}$route_args

# ANTENNAS
# Diodes are added after detailed routing. Here, the incremental route that follows each
# repair stopped on the few edges that stay over capacity beside the south macros.
check_antennas -report_file $reports/grt_antenna.txt

# REPORTS
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_wns.txt
report_tns -max -digits 3 >> $reports/grt_wns.txt
report_worst_slack -min -digits 3 >> $reports/grt_wns.txt
report_tns -min -digits 3 >> $reports/grt_wns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/grt_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $reports/grt_paths.txt
report_design_area
global_connect
write_db $::env(OUTPUT_ODB)
