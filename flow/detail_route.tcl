source $::env(FLOW_DIR)/open.tcl

# DETAILED ROUTING
# Signals end at met4. The router reads the guides that global routing left in the database.
set reports $::env(REPORTS_DIR)
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1

check_antennas -report_file $reports/route_antenna.txt
global_connect
write_db $::env(OUTPUT_ODB)
