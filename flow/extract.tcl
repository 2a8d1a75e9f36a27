source $::env(FLOW_DIR)/open.tcl

# PARASITICS
# One corner a session, with the corner's rule deck and sign-off's cut resistances. The
# extraction changes the block, so its database is never written.
set corner $::env(CORNER)
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules($corner)
write_spef $::env(OUTPUT_SPEF)
