# Usage: openroad -exit -no_init scripts/clock_latency.tcl with INPUT_ODB, CORNER (a key of
# corner_libs in flow/platform.tcl), REPORT and optionally SPEF in the environment.
set_thread_count 8
source $::env(FLOW_DIR)/platform.tcl

# ONE CORNER
# With both corners loaded, a clock's latency mixes them, so each run loads one.
set corner $::env(CORNER)
if {![info exists corner_libs($corner)]} {
  error "clock_latency: unknown corner $corner"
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
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# A database without a built tree would give ideal arrivals.
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  error "clock_latency: $::env(INPUT_ODB) has no clock tree buffers"
}

# CLOCK PINS
# Every register and macro clock pin, grouped by clock, by lane clock gate and by macro.
proc group_of {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock_latency: $name has [llength $clocks] clocks"
  }
  set clock [get_full_name [lindex $clocks 0]]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]
      || [string match "*u_macro" $name]} {
    return "$clock sram"
  }
  if {[regexp {u_engine\.g_lane\[(\d+)\]} $name -> lane]} {
    return "$clock lane $lane"
  }
  return "$clock ungated"
}

set arrivals [dict create]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock_latency: no arrival at [get_full_name $pin]"
  }
  dict set arrivals [get_full_name $pin] [list [group_of $pin] $arrival]
}
if {[dict size $arrivals] == 0} {
  error "clock_latency: no register clock pins"
}

# PORT REGISTERS
# Registers that take a data input or drive a data output, with their clock pins.
set data_inputs [get_ports {hit_valid hit_data* res_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set data_outputs [get_ports {hit_ready res_valid res_data* apb_prdata* apb_pready apb_pslverr}]
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if {[dict exists $clock_pins $cell]} {
    lappend port_pins {*}[dict get $clock_pins $cell]
  }
}
foreach path [find_timing_paths -to $data_outputs -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_full_name [get_property $path startpoint]]
  if {[dict exists $arrivals $pin]} {
    lappend port_pins $pin
  }
}
if {[llength $port_pins] == 0} {
  error "clock_latency: no port registers found"
}
set port_pins [lsort -unique $port_pins]

# REPORT
proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

set groups [dict create]
set domains [dict create]
dict for {pin entry} $arrivals {
  lassign $entry group arrival
  dict lappend groups $group $arrival
  dict lappend domains [lindex $group 0] $arrival
}
set report [open $::env(REPORT) w]
puts $report "Clock arrival at register and macro clock pins, $corner, rising edge (ns)"
puts $report ""
puts $report [format "%-22s %6s %8s %8s %8s %8s" group pins min mean max spread]
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [stats [dict get $groups $group]] count low mean high
  puts $report [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" $group $count $low $mean $high [expr {$high - $low}]]
}
foreach domain [lsort [dict keys $domains]] {
  lassign [stats [dict get $domains $domain]] count low mean high
  puts $report [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" "$domain all" $count $low $mean $high [expr {$high - $low}]]
}
puts $report ""
puts $report "Port registers against the mean arrival of their clock"
puts $report [format "%-22s %6s %8s %8s" clock pins "worst early" "worst late"]
set port_offsets [dict create]
foreach pin $port_pins {
  if {![dict exists $arrivals $pin]} {
    error "clock_latency: port register $pin has no arrival"
  }
  lassign [dict get $arrivals $pin] group arrival
  set domain [lindex $group 0]
  lassign [stats [dict get $domains $domain]] count low mean high
  dict lappend port_offsets $domain [expr {$arrival - $mean}]
}
foreach domain [lsort [dict keys $port_offsets]] {
  lassign [stats [dict get $port_offsets $domain]] count low mean high
  puts $report [format "%-22s %6d %8.3f %8.3f" $domain $count $low $high]
}
close $report
puts [exec cat $::env(REPORT)]
