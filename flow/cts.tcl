source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own over the whole die, which clocked the
# seed map 4 ns after the flops. The SRAM clock pins leave their nets for the build, and
# each then joins the leaf net of its own clock that ends nearest to it.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk0 clk1} {
    set pin [$inst findITerm $name]
    set net [$pin getNet]
    set flops {}
    foreach load [$net getITerms] {
      if {[[$load getInst] isBlock] || [$load isOutputSignal]} {
        continue
      }
      lappend flops $load
    }
    lappend sram_pins [list $pin $flops $net]
    $pin disconnect
  }
}

# CLOCK TREE
# One tree from clk through the lane clock gates, and one from pclk. Leaf clusters of at
# most 12 sinks within 35 um keep the routed leaf nets short enough for the 150 ps clock
# slew limit at tt (run T5: 180 ps on 35 pins with the builder's default clusters).
# The tree's buffers are clkbuf_4, clkbuf_8 and clkbuf_16 unless CTS_BUFFERS names others
# (a trial setting; no release sets it).
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
if {[info exists ::env(CTS_BUFFERS)] && [string trim $::env(CTS_BUFFERS)] ne ""} {
  set tree_buffers [string trim $::env(CTS_BUFFERS)]
}
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels -obstruction_aware \
  -sink_clustering_size 12 -sink_clustering_max_diameter 35 \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list $tree_buffers

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $sram_pins {
  lassign $entry pin flops original
  lassign [pin_centre $pin] x y
  set best $original
  set best_distance inf
  foreach flop $flops {
    set leaf [$flop getNet]
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [pin_centre $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts "sram clock: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName]"
}

# A buffer of its own beside the leaf driver takes each SRAM clock wire off the leaf, so
# that the wire round the macro does not slow the edges at the leaf's flops.
set index 0
foreach entry $sram_pins {
  set pin [lindex $entry 0]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set driver {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_centre $driver] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $name] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name sram_clkbuf_$index -net_name sram_clk_$index
  incr index
}

# Clock pins on a macro's far edge get a second buffer in the rows at the end of the
# nearest gap, which drives the wire along the strip (run T6: up to 252 ps at tt on
# clk0 with one buffer in the channel).
set die [$block getDieArea]
set zones {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend zones [$blockage getBBox]
  }
}
set index 0
foreach entry $sram_pins {
  set pin [lindex $entry 0]
  lassign [pin_centre $pin] x y
  if {$y > 0.3 * [$die yMax] && $y < 0.7 * [$die yMax]} {
    continue
  }
  set best {}
  set best_distance inf
  foreach zone $zones {
    set near_x [expr {min(max($x, [$zone xMin] + 2000), [$zone xMax] - 2000)}]
    set near_y [expr {min(max($y, [$zone yMin] + 4000), [$zone yMax] - 4000)}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $near_x $near_y]
      set best_distance $distance
    }
  }
  lassign $best near_x near_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $name] \
    -location [list [expr {$near_x / $dbu}] [expr {$near_y / $dbu}]] \
    -buffer_name sram_clkrep_$index -net_name sram_clk_far_$index
  puts "sram clock: $name repeated at [expr {$near_x / $dbu}] [expr {$near_y / $dbu}], [expr {$best_distance / $dbu}] um away"
  incr index
}

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORTS
set reports $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_latency -digits 3 >> $reports/cts_skew.txt
global_connect
write_db $::env(OUTPUT_ODB)
