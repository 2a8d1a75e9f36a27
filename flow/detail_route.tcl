source $::env(FLOW_DIR)/open.tcl

# DETAILED ROUTING
# Signals end at met4. The router reads the guides that global routing left in the database.
set reports $::env(REPORTS_DIR)
set_routing_layers -signal met1-met4 -clock met3-met4
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1]
detailed_route {*}$route_args

global_connect
write_db $::env(OUTPUT_ODB)
