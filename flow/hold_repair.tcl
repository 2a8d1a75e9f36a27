source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tie_padding.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $::env(REPORTS_DIR)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

proc report_state {file} {
  set stream [open $file w]
  puts $stream "corner         setup wns        tns    hold wns        tns"
  foreach corner $::corners {
    puts $stream [format "%-14s %9.3f %10.3f   %9.3f %10.3f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts $stream "slew violations        [sta::max_slew_violation_count]"
  puts $stream "capacitance violations [sta::max_capacitance_violation_count]"
  close $stream
}
report_state $reports/hold_repair_before.txt

# SNAPSHOT
# Masters, places and pin connections before repair, to find the nets to route again.
set block [ord::get_db_block]
array set was {}
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set pins_before([$net getName]) [lsort $names]
}

# REPAIR
# Once more after the antenna rounds, on the extracted wires of every corner, since the
# diodes and the nets routed again there move hold slack. The clock tree stays as it
# is. New and resized cells are legalized with every other cell locked, so that no
# routed cell moves.
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# A buffer added here has no extracted wire yet, so the resizer takes the smallest one
# for it (run T7: clkbuf_1 driving 669 um into an SRAM input at 2.7 ns). New buffers
# start at buf_4.
set small {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2}
set buf4 [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set grown 0
foreach inst [$block getInsts] {
  if {![info exists was([$inst getName])] && [[$inst getMaster] getName] in $small} {
    $inst swapMaster $buf4
    incr grown
  }
}
puts "hold repair: $grown new buffers grown to buf_4"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] && [lindex $was($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_tie_padding

# NETS TO ROUTE AGAIN
# Every net whose pins changed, or that touches a new, resized or moved cell.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set names {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend names [$inst getName]/[[$iterm getMTerm] getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![info exists was([$inst getName])] || $was([$inst getName]) ne $state} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![info exists pins_before($name)] || $pins_before($name) ne [lsort $names]} {
    lappend touched $net
  }
}
set removed 0
foreach name [array names was] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "hold repair: [llength $touched] nets to route again, $removed cells removed"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTING
set route_args [list -output_drc $reports/hold_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The nets routed again can break the antenna rule once more, so the rounds of the
# antenna stage follow.
set_placement_padding -masters $tie_cell -left 1 -right 1
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/hold_repair_antenna.txt

global_connect
write_db $::env(OUTPUT_ODB)
