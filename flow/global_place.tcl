source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC_FILE)

# The flow leaves both test inputs live, so that their nets are buffered like any other
# and the shift paths can be repaired. Sign-off holds them constant in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]

# LAYERS
# Signals stay on met1 to met4. The grid alone uses met5.
set_routing_layers -signal met1-met4 -clock met3-met4

# GLOBAL PLACEMENT
set placement_args [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY)} {
  lappend placement_args -routability_driven
}
# Base layout 2 starts from the seeded placement of flow/unit_seeds.py. A high initial
# density penalty makes the placer spread the cells from the first iteration, so that
# each unit grows around its seed instead of being drawn into the middle first. The
# partial blockage that shapes the density is removed once the placer is done.
if {[info exists ::env(GPL_SEED_PENALTY)]} {
  lappend placement_args -skip_initial_place -init_density_penalty $::env(GPL_SEED_PENALTY)
}
global_placement {*}$placement_args
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    puts "global placement: the partial blockage of the seeded start removed"
  }
}

# The placer leaves some cells over the gaps and macros, pulled by the pins behind them.
# They move to the channel's nearer edge, and a first legalization takes them into the channel before
# the chains are stitched by location. Left in place, some would reach the repeater rows
# at the gaps' die-edge ends.
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set inside 0
  set low [$die yMin]
  set high [$die yMax]
  foreach zone $boxes {
    if {$x < [$zone xMin] || $x > [$zone xMax]} {
      continue
    }
    if {$y >= [$zone yMin] && $y <= [$zone yMax]} {
      set inside 1
    }
    if {[$zone yMin] + [$zone yMax] < [$die yMax]} {
      set low [expr {max($low, [$zone yMax])}]
    } else {
      set high [expr {min($high, [$zone yMin])}]
    }
  }
  if {!$inside} {
    continue
  }
  lassign [$inst getLocation] left bottom
  if {$y - $low < $high - $y} {
    $inst setLocation $left $low
  } else {
    $inst setLocation $left [expr {$high - $height}]
  }
  incr moved
}
puts "global placement: $moved cells moved from the gaps to the channel"
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
global_connect
write_db $::env(OUTPUT_ODB)
