source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]

# DETAILED ROUTING
# Signals end at met4. The router reads the guides that global routing left in the database.
set reports $::env(REPORTS_DIR)
set_routing_layers -signal met1-met4 -clock met3-met4
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1]
detailed_route {*}$route_args

# REPAIR ON ROUTED PARASITICS
# The routes detour round the macros further than global routing estimated. Slew,
# capacitance and timing are repaired on the extracted wires, and the repaired placement
# is routed again from a fresh global route.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(TEMP_DIR)/5_2_routed.spef
write_spef $spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $spef
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
foreach {layer adjustment} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set grt_args [list -congestion_iterations 100 -congestion_report_file $reports/congestion_route.rpt]
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend grt_args -allow_congestion
}
global_route {*}$grt_args
detailed_route {*}$route_args

# ANTENNAS
# Diodes go in against the routed wires, and the changed nets are routed again.
set_placement_padding -masters $tie_cell -left 1 -right 1
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/route_antenna.txt
global_connect
write_db $::env(OUTPUT_ODB)
