set_thread_count 8
source $::env(FLOW_DIR)/platform.tcl

# CORNERS
# Every corner reads the same typical SRAM view, so its library name repeats.
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $corner_libs($corner)
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[info exists ::env(INPUT_ODB)]} {
  read_db $::env(INPUT_ODB)
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
