# Base layout 2, first step: the global placer's initial (quadratic) placement alone.
# flow/unit_seeds.py then moves each unit from it to its seed.
source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
write_db $::env(OUTPUT_ODB)
