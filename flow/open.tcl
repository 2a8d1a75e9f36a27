set_thread_count 8
source $::env(FLOW_DIR)/platform.tcl

# CORNERS
# Both corners read the same typical SRAM view, so its library name repeats.
suppress_message STA 1140
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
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
