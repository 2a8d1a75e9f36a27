source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC_FILE)

# The flow leaves both test inputs live, so that their nets are buffered like any other
# and the shift paths can be repaired. Sign-off holds them constant in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]

# LAYERS
# Signals stay on met1 to met4. The grid alone uses met5.
set_routing_layers -signal met1-met4 -clock met3-met4

# GLOBAL PLACEMENT
set placement_args [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY)} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# The placer leaves some cells over the gaps, pulled by the pins behind them. A first
# legalization takes them into the channel before the chains are stitched by location.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
global_connect
write_db $::env(OUTPUT_ODB)
