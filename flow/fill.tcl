source $::env(FLOW_DIR)/open.tcl

# FILL
# Decap cells take every gap of three sites or more when DECAP is set, fill cells the rest.
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
if {[info exists ::env(DECAP)] && $::env(DECAP) == 1} {
  set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(OUTPUT_ODB)
