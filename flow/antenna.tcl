source $::env(FLOW_DIR)/open.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $::env(REPORTS_DIR)

# ANTENNAS
# Diodes go in against the routed wires, and the changed nets are routed again. Repair
# here, not after global routing, since the incremental route that follows each repair
# there stopped on the few edges that stay over capacity beside the south macros.
set_placement_padding -masters $tie_cell -left 1 -right 1
set route_args [list -output_drc $reports/antenna_drc.rpt -verbose 1]
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/route_antenna.txt
global_connect
write_db $::env(OUTPUT_ODB)
