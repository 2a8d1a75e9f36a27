source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tie_padding.tcl
source $::env(FLOW_DIR)/clock_hold.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $::env(REPORTS_DIR)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

proc write_state {file} {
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
write_state $reports/eco_repair_before.txt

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
# Slew, capacitance, setup and hold on the extracted wires of every corner. Clock-tree
# cells keep their sizes, since the tree is frozen for the ECO.
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}
set clocked {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clocked $inst [$inst getMaster]
      break
    }
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Registers and macros keep their masters, so that no clock pin moves and the clock
# wires stay. As dont_touch cells they would stop buffering in front of their inputs.
set restored 0
foreach {inst master} $clocked {
  if {[[$inst getMaster] getName] ne [$master getName]} {
    $inst swapMaster $master
    incr restored
  }
}
puts "eco repair: $restored clocked cells given back their masters"

# Only new and resized cells move.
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
clock_keepouts hard
detailed_placement
clock_keepouts soft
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
set added 0
foreach inst [$block getInsts] {
  if {![info exists was([$inst getName])]} {
    incr added
  }
}
set removed 0
foreach name [array names was] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco repair: $added cells added, $removed removed, [llength $touched] nets to route again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
clock_wires_restore $::env(INPUT_ODB)

# DETAILED ROUTING
set route_args [list -output_drc $reports/eco_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args

global_connect
write_db $::env(OUTPUT_ODB)
