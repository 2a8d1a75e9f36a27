set_thread_count 8
source $::env(FLOW_DIR)/platform.tcl
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)

# ONE CORNER
# With a second corner loaded, the fast model takes the slow corner's clock-to-output
# times, so every corner is written in a session of its own.
define_corners $corner
read_liberty -corner $corner $corner_libs($corner)
foreach lib $sram_libs {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT_ODB)
read_spef -corner $corner $::env(INPUT_SPEF)

# CONSTRAINTS
# The model would count the driving cell of every input, the clocks included, into its
# arcs, and the integrating block adds its own driver. The finished SDC is read without them.
set stream [open $::env(INPUT_SDC)]
set constraints [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
set dropped 0
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set sdc_copy $::env(TEMP_DIR)/${top}_${corner}_views.sdc
set stream [open $sdc_copy w]
puts $stream [join $kept "\n"]
close $stream
puts "views: $dropped set_driving_cell commands left out of $sdc_copy"

sta::redirect_string_begin
read_sdc $sdc_copy
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp {\[(WARNING|ERROR) STA} $log]} {
  error "views: $sdc_copy does not read cleanly"
}

# TIMING MODEL
report_parasitic_annotation
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(OUTPUT_LIB)
