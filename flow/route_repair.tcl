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
report_state $reports/route_repair_before.txt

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
# On the extracted wires of every corner. New and resized cells are legalized with every
# other cell locked, so that no routed cell moves.
global_route -start_incremental

# CLOCK LEAVES
# The clock-pin slew limit of 150 ps holds at tt for register and macro clock pins. Slews
# are about 1.5 times longer at ss, the worst corner loaded, so a leaf driver whose sinks
# see over 185 ps grows a size.
set bigger {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set grown 0
set short 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] && ![string match sram_clk_* [$net getName]]} {
    continue
  }
  set driver {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$driver eq {} || $worst <= 0.185} {
    continue
  }
  set index [lsearch $bigger [[$driver getMaster] getName]]
  if {$index < 0 || $index == [llength $bigger] - 1} {
    puts "clock leaf [$net getName]: [format %.3f $worst] ns at its sinks, driver [[$driver getMaster] getName] cannot grow"
    incr short
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $bigger [expr {$index + 1}]]]
  incr grown
}
puts "clock leaves: $grown drivers grown, $short left over 185 ps at ss"

# Sinks that still see more than 185 ps (flip-flops left unclustered on the trunk, the
# lane clock gates on the long net that feeds them) get a clkbuf_4 of their own beside
# them. The timing repair below then sees the moved arrivals.
set clock_nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] || [string match sram_clk* [$net getName]]} {
    lappend clock_nets $net
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || (![$master isSequential] && ![$master isBlock])} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[get_property [get_pins $name] slew_max] <= 0.185} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name clock_sink_buf_$index -net_name clock_sink_$index
    puts "clock sink: $name gets clock_sink_buf_$index"
    incr index
  }
}
puts "clock sinks: $index given a buffer of their own"

# The setup margin is ROUTE_SETUP_MARGIN: 0.05 ns in base layout 1, 1.1 ns in layout 2.
# On run T20's routed database (trial T21r) the larger margin took setup at ss from
# +0.721 to +1.050 ns on the extracted wires after this stage, with 13 cells resized and
# one buffer added, and hold at ff from -0.015 to +0.010 ns before the hold repair.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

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
puts "route repair: [llength $touched] nets to route again, $removed cells removed"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTING
set route_args [list -output_drc $reports/route_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args

global_connect
write_db $::env(OUTPUT_ODB)
