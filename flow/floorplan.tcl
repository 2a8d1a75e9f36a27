source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC_FILE)

# TAPS
# Taps go in the channel rows only, every 14 um in a checkerboard, within the kit's
# 15 um rule on both wells.
tapcell -distance 14 -tapcell_master $tap_cell

# CHECKS
report_design_area
set taps [llength [get_cells -filter "ref_name == $tap_cell" *]]
puts "taps: $taps"

write_db $::env(OUTPUT_ODB)
