source $::env(FLOW_DIR)/open.tcl

# ROUTING PASS
# Decap cells carry li1 and met1 of their own, unlike fill, so the router runs once more on
# the filled database to clear any spacing they break, and the stage stops on a marker left.
set reports $::env(REPORTS_DIR)
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $reports/fill_route_drc.rpt -verbose 1

set markers 0
if {[file exists $reports/fill_route_drc.rpt]} {
  set stream [open $reports/fill_route_drc.rpt]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
} else {
  error "fill route: no marker report"
}
set decaps 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match *decap* [$master getName]]} {
    incr decaps
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set stream [open $reports/fill_decap.txt w]
puts $stream [format "decap cells %d, %.1f um2; markers after the routing pass %d" $decaps $area $markers]
close $stream
puts [format "fill route: decap cells %d, %.1f um2; markers %d" $decaps $area $markers]
if {$markers > 0} {
  error "fill route: $markers markers left after the routing pass"
}

# The pass may move wires, so the antenna rule is checked again.
if {[check_antennas -report_file $reports/fill_route_antenna.txt]} {
  error "fill route: nets over the antenna ratio after the routing pass"
}

global_connect
write_db $::env(OUTPUT_ODB)
