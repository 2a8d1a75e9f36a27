# Usage: openroad -exit -no_init scripts/delay_cells.tcl with INPUT_ODB, CORNER (a key of
# corner_libs in flow/platform.tcl), SPEF and REPORT in the environment.
#
# One line for each delay cell (the hold repair's dlygate, dlymetal and clkdlybuf cells):
# its delay, the worst setup and hold slack of the paths through its output, and the
# endpoint of the worst hold path through it. Run once at ss and once at ff, one corner
# a session; scripts/delay_cells.py joins the two.
set_thread_count 8
source $::env(FLOW_DIR)/platform.tcl

set corner $::env(CORNER)
if {![info exists corner_libs($corner)]} {
  error "delay_cells: unknown corner $corner"
}
suppress_message STA 1140
define_corners $corner
read_liberty $corner_libs($corner)
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {![file exists $::env(SPEF)]} {
  error "delay_cells: $::env(SPEF) does not exist"
}
read_spef $::env(SPEF)

proc output_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    return $pin
  }
  error "delay_cells: [get_full_name $cell] has no output pin"
}

proc input_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    return $pin
  }
  error "delay_cells: [get_full_name $cell] has no input pin"
}

proc worst_through {pin kind} {
  set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list "none" "none"]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set cells [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlygate* || ref_name =~ sky130_fd_sc_hd__dlymetal* || ref_name =~ sky130_fd_sc_hd__clkdlybuf*"]
set report [open $::env(REPORT) w]
puts $report "# delay cells, $corner: name master delay_ns setup_slack_ns hold_slack_ns hold_endpoint"
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq {} || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq {}} {
  error "delay_cells: no setup path"
}
puts $report "# worst setup slack [format %.3f $worst] ns"
set unused 0
foreach cell $cells {
  set in [input_pin $cell]
  set out [output_pin $cell]
  set arrival_in [get_property $in arrival_max_rise]
  set arrival_out [get_property $out arrival_max_rise]
  set timed [expr {$arrival_in ne "" && $arrival_out ne "" && ![string match *INF $arrival_in] && ![string match *INF $arrival_out]}]
  # A spare delay cell, tied and driving nothing, carries no path.
  if {!$timed && [string match *spare_* [get_full_name $cell]]} {
    incr unused
    continue
  }
  if {$arrival_in eq "" || $arrival_out eq "" || [string match *INF $arrival_in] || [string match *INF $arrival_out]} {
    error "delay_cells: no arrival at [get_full_name $cell]"
  }
  lassign [worst_through $out max] setup setup_end
  lassign [worst_through $out min] hold hold_end
  puts $report [format "%s %s %.3f %s %s %s" [get_full_name $cell] [get_property $cell ref_name] \
    [expr {$arrival_out - $arrival_in}] $setup $hold $hold_end]
}
puts $report "# unused spare delay cells left out: $unused"
close $report
puts "delay_cells: [expr {[llength $cells] - $unused}] delay cells and $unused unused spares at $corner in $::env(REPORT)"
