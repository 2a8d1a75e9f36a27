# Usage: openroad -exit -no_init scripts/group_slack.tcl with INPUT_ODB, CORNER (a key of
# corner_libs in flow/platform.tcl), SPEF, NETS (written by scripts/unit_wires.py --nets)
# and REPORT in the environment.
#
# The worst setup path through each net group of scripts/unit_wires.py (hit broadcast,
# seed load, peak gather by lane, pair registers, gather to the comparison, each macro's
# SRAM nets), in one corner, on the extracted wires: its slack, start and end. A group
# whose nets are not all found, or that no constrained path crosses, stops the script.
set_thread_count 8
source $::env(FLOW_DIR)/platform.tcl

set corner $::env(CORNER)
if {![info exists corner_libs($corner)]} {
  error "group_slack: unknown corner $corner"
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
foreach file [list $::env(SPEF) $::env(NETS)] {
  if {![file exists $file]} {
    error "group_slack: $file does not exist"
  }
}
read_spef $::env(SPEF)

set order {}
set stream [open $::env(NETS)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 2} {
    error "group_slack: cannot read the line '$line' of $::env(NETS)"
  }
  lassign $fields group name
  if {![info exists names($group)]} {
    lappend order $group
    set names($group) {}
  }
  lappend names($group) $name
}
close $stream
if {[llength $order] == 0} {
  error "group_slack: $::env(NETS) lists no group"
}

set report [open $::env(REPORT) w]
puts $report "Worst setup path through each net group at $corner, on $::env(INPUT_ODB) with $::env(SPEF)"
puts $report [format "%-26s %5s %9s  %s" group nets "slack ns" "start -> end"]
foreach group $order {
  set nets {}
  foreach name $names($group) {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "group_slack: net $name of group $group is not found"
    }
    lappend nets $net
  }
  set worst {}
  foreach path [find_timing_paths -through $nets -path_delay max -group_path_count 1 -sort_by_slack] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    error "group_slack: no constrained path crosses group $group"
  }
  puts $report [format "%-26s %5d %9.3f  %s -> %s" $group [llength $nets] [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $report
puts "group_slack: [llength $order] groups written to $::env(REPORT)"
