source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tie_padding.tcl
source $::env(FLOW_DIR)/clock_hold.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $::env(REPORTS_DIR)
set round $::env(ROUND)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# ELECTRICAL REPAIR
# The last repair before fill, on the extracted wires of every corner, in two rounds
# (ROUND 1 and 2), each on the wires extracted after the round before. The resizer
# judges a new or split net by its own Steiner estimate, which misses detours and the
# diodes that the antenna rounds add afterwards; run T7 ended with 111 pins over the
# 0.75 ns slew limit at ss, on ten nets: a buf_12 driving 2.56 mm of detoured met1 and
# met2 to loads 0.95 mm away (1.44 ns), a hold delay cell driving 365 um, the clock
# port's 562 um to the two roots of the tree, and one SRAM read pin over its load limit.
# Each net that still breaks a limit with 10% margin gets buffers along its length, and
# its new nets are routed from scratch. A new route can detour again, hence the second
# round.
set margin 0.9
set slew_limit [expr {$margin * 0.75}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
report_state $reports/electrical_${round}_before.txt

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_slew {iterm} {
  return [get_property [get_pins [pin_name $iterm]] slew_max]
}
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc is_diode {inst} {
  return [string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]
}

# SNAPSHOT
# Masters, places and pin connections before repair, to find the nets to route again.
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
    lappend names [pin_name $iterm]
  }
  set pins_before([$net getName]) [lsort $names]
}

# The incremental route starts from the detailed wires and counts each as a used track.
# The layer reserve that the first global route kept for the detailed router's pin
# access and detours (GRT_ADJUST, stored in the database) is spent in those wires
# already; kept here as well, it counted the tracks of a dense flop bank twice and left
# two routing cells there with no track for the new nets (run T34's first round stopped
# on GRT-0232). This route alone runs without it; the database keeps the stored reserve.
set tech [ord::get_db_tech]
set stored_adjustments {}
foreach layer {met1 met2 met3 met4} {
  lappend stored_adjustments $layer [[$tech findLayer $layer] getLayerAdjustment]
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental

# CAPACITANCE
# Driver pins over their limit, from the checker's own list. Its names are unescaped.
set cap_drivers {}
report_check_types -max_capacitance -violators > $reports/electrical_${round}_cap.txt
set stream [open $reports/electrical_${round}_cap.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL"} {
      lappend cap_drivers [$inst findITerm $pin]
    }
  }
}
close $stream

# In base layout 2 each SRAM output whose load from the net report is over 90% of its
# limit joins the list as well.
if {[info exists ::env(SRAM_LOADS)] && $::env(SRAM_LOADS)} {
  source $::env(FLOW_DIR)/sram_loads.tcl
  foreach iterm [sram_outputs] {
    set limit $sram_output_limit([[[$iterm getInst] getMaster] getName])
    set load [net_load $iterm $reports/electrical_${round}_net.txt]
    if {$load > $margin * $limit && [lsearch -exact $cap_drivers $iterm] < 0} {
      puts [format "electrical: %s/%s %.2f fF of %.2f fF" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {$load * 1000}] [expr {$limit * 1000}]]
      lappend cap_drivers $iterm
    }
  }
}

# SLEW
# Signal nets with a load pin over the limit. A net whose gate already sees too slow an
# input is left to the net before it.
set candidates {}
set upstream 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {[string match clknet_* $name] || [string match sram_clk* $name] || [string match clock_sink_* $name]} {
    continue
  }
  set driver {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
  }
  set cap [expr {$driver ne {} && [lsearch -exact $cap_drivers $driver] >= 0}]
  if {$worst <= $slew_limit && !$cap} {
    continue
  }
  if {$driver eq {}} {
    puts "electrical: [$net getName] has no driving cell ([format %.3f $worst] ns)"
    continue
  }
  set late_input 0
  if {[[[$driver getInst] getMaster] isSequential]} {
    # A flip-flop's output edge follows its clock alone.
    set late_input_pins {}
  } else {
    set late_input_pins [[$driver getInst] getITerms]
  }
  foreach iterm $late_input_pins {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [pin_slew $iterm] > $slew_limit} {
      set late_input 1
    }
  }
  if {$late_input && !$cap} {
    incr upstream
    continue
  }
  lappend candidates [list $net $driver $worst $cap]
}

# BUFFERS
# Buffers go along the line from the driver to the loads' centre, one for each 450 um
# of it. A driver of size 6 and up starts the line itself; a weak driver (size 4 and
# below, a delay cell, a macro pin) gets the first buffer beside it. The last buffer
# drives every load, the diodes that lie beside the far gates included, and the antenna
# rounds below add what the new routes need. (Diodes destroyed here crashed the antenna
# repair that follows.) Run T8's first trial placed one buffer by the driver's own slew:
# 65 pins stayed over at ss, behind routes of 1.6 and 2.5 mm for 0.5 and 1.0 mm apart.
set step 450.0
set index 0
set stream [open $reports/electrical_${round}_nets.txt w]

# FAR EDGES
# With FAR_EDGE=1 (base layout 2), a net driven from the channel whose gates lie in the
# far half of a macro, at the pins on its die-edge side, is buffered along its real way:
# through the channel to the top of the gap nearest the gates, then down the gap to the
# repeater rows at the gap's die-edge end (flow/floorplan.py), where the last buffer
# drives the gates. On the straight line from driver to gates, the buffers fell on the
# macro and were legalized to the channel's edge; in run T20 lane 1's din0[15] was left
# with 1,006 um of wire from such a buffer, around the macro's corner to its south edge,
# and 47 antenna diodes on it (0.869 ns at ss against 0.75).
set far_edge [expr {[info exists ::env(FAR_EDGE)] && $::env(FAR_EDGE)}]
set macro_boxes {}
set zone_boxes {}
if {$far_edge} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [odb::dbBoolProperty_find $blockage clock_keepout] eq "NULL"
        && [odb::dbBoolProperty_find $blockage clock_keepout_hard] eq "NULL"} {
      lappend zone_boxes [$blockage getBBox]
    }
  }
  puts "electrical: far-edge buffering over [llength $macro_boxes] macros and [llength $zone_boxes] repeater zones"
}
set die_mid [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]

# The way to a far edge for gates centred at (lx, ly) from a driver at (dx, dy), all in
# database units: {gap_x channel_y zone_y}, or {} for a net that does not take one.
proc far_edge_way {dx dy lx ly} {
  foreach box $::macro_boxes {
    if {$lx < [$box xMin] || $lx > [$box xMax] || $ly < [$box yMin] || $ly > [$box yMax]} {
      continue
    }
    set mid [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set south [expr {$mid < $::die_mid}]
    if {$south ? ($ly >= $mid || $dy < [$box yMax]) : ($ly <= $mid || $dy > [$box yMin])} {
      return {}
    }
    set best {}
    foreach zone $::zone_boxes {
      set zone_y [expr {([$zone yMin] + [$zone yMax]) / 2.0}]
      if {($zone_y < $::die_mid) != $south} {
        continue
      }
      set gap_x [expr {([$zone xMin] + [$zone xMax]) / 2.0}]
      if {$best eq {} || abs($gap_x - $lx) < abs([lindex $best 0] - $lx)} {
        set channel_y [expr {$south ? [$box yMax] + 2.0 * $::dbu : [$box yMin] - 2.0 * $::dbu}]
        set best [list $gap_x $channel_y $zone_y]
      }
    }
    return $best
  }
  return {}
}
foreach candidate $candidates {
  lassign $candidate net driver worst cap
  set master [[$driver getInst] getMaster]
  set strong [expr {!$cap && ![$master isBlock] && [regexp {_(6|8|12|16)$} [$master getName]]
    && ![regexp {dly} [$master getName]]}]
  set loads {}
  set gates 0
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads [get_pins [pin_name $iterm]]
    if {[is_diode [$iterm getInst]]} {
      continue
    }
    set gate $iterm
    lassign [center $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr gates
  }
  if {$gates == 0} {
    continue
  }
  lassign [center $driver] dx dy
  set lx [expr {$sx / $gates}]
  set ly [expr {$sy / $gates}]
  set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
  set places {}
  if {$strong} {
    set start 0.0
  } else {
    set start [expr {min(10.0, $length)}]
    lappend places $start
  }
  set rest [expr {$length - $start}]
  set more [expr {max(0, int(ceil($rest / $step)) - 1)}]
  if {$strong && $more == 0} {
    set more 1
  }
  for {set i 1} {$i <= $more} {incr i} {
    lappend places [expr {$start + $i * $rest / ($more + 1)}]
  }
  set points {}
  foreach place $places {
    set fraction [expr {$length > 0 ? $place / $length : 0.0}]
    set x [expr {($dx + $fraction * ($lx - $dx)) / $dbu}]
    set y [expr {($dy + $fraction * ($ly - $dy)) / $dbu}]
    lappend points [list $x $y]
  }
  set way [expr {$far_edge ? [far_edge_way $dx $dy $lx $ly] : {}}]
  if {$way ne {}} {
    # Buffers at most one step apart on the line to the gap's top, the last one there
    # (one beside a weak driver first), then one in the gap's repeater rows.
    lassign $way gap_x channel_y zone_y
    # Diodes on the channel's side of the macro stay on the driver's net. The antenna
    # rounds before this stage put them at the legal sites nearest the pin, in the
    # channel above the macro; left with the buffer in the gap's rows, they made its net
    # wrap round the macro again (run T22: lane 1's din0[22] with 1,037 um of wire and 53
    # diodes, 0.840 ns at ss).
    set edge_y [expr {$channel_y > $zone_y ? $channel_y - 2.0 * $dbu : $channel_y + 2.0 * $dbu}]
    set far_loads {}
    set upstream_diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_diode [$iterm getInst]]} {
        set diode_y [lindex [center $iterm] 1]
        if {($diode_y - $edge_y) * ($zone_y - $edge_y) < 0} {
          incr upstream_diodes
          continue
        }
      }
      lappend far_loads [get_pins [pin_name $iterm]]
    }
    set loads $far_loads
    set line [expr {(abs($gap_x - $dx) + abs($channel_y - $dy)) / $dbu}]
    set points {}
    if {$line < 20.0} {
      if {!$strong} {
        lappend points [list [expr {$gap_x / $dbu}] [expr {$channel_y / $dbu}]]
      }
    } else {
      set count [expr {int(ceil($line / $step))}]
      if {!$strong && $line / $count > 10.0} {
        set fraction [expr {10.0 / $line}]
        lappend points [list [expr {($dx + $fraction * ($gap_x - $dx)) / $dbu}] \
          [expr {($dy + $fraction * ($channel_y - $dy)) / $dbu}]]
      }
      for {set i 1} {$i <= $count} {incr i} {
        set fraction [expr {double($i) / $count}]
        lappend points [list [expr {($dx + $fraction * ($gap_x - $dx)) / $dbu}] \
          [expr {($dy + $fraction * ($channel_y - $dy)) / $dbu}]]
      }
    }
    lappend points [list [expr {$gap_x / $dbu}] [expr {$zone_y / $dbu}]]
    set length [expr {$line + (abs($zone_y - $channel_y) + abs($lx - $gap_x) + abs($ly - $zone_y)) / $dbu}]
  }
  set names {}
  foreach point $points {
    lassign $point x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location [list $x $y] \
      -buffer_name electrical${round}_buf_$index -net_name electrical${round}_$index
    # The resizer appends a number to the names; the report gives the names it made.
    set name {}
    foreach iterm [[$gate getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
      }
    }
    lappend names [format "%s (%.1f, %.1f)" $name $x $y]
    incr index
  }
  puts $stream [format "%-40s %-32s %6.3f ns cap %d %7.1f um %s%s: %s" [$net getName] [$master getName] $worst $cap \
    $length [expr {$strong ? "strong" : "weak"}] \
    [expr {$way ne {} ? " far edge, $upstream_diodes diodes kept upstream" : ""}] [join $names ", "]]
}

# CLOCK PORTS
# A clock port that drives its tree's roots over a long wire gets a clkbuf_16 beside it.
foreach port [get_ports {clk pclk}] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  if {$worst <= $slew_limit} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_pins [pin_name $iterm]]
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set die [$block getDieArea]
  set x [expr {min(max($x, [$die xMin] / $dbu + 10.0), [$die xMax] / $dbu - 10.0)}]
  set y [expr {min(max($y, [$die yMin] / $dbu + 10.0), [$die yMax] / $dbu - 10.0)}]
  set name [get_name $port]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads -location [list $x $y] \
    -buffer_name ${name}_port_buf -net_name ${name}_port
  puts $stream [format "%-40s %-32s %6.3f ns clock port, ${name}_port_buf at (%.1f, %.1f)" $name port $worst $x $y]
}
close $stream
puts "electrical: [llength $candidates] nets given $index buffers, $upstream left to the net before them"

# LEGALIZATION
# New cells only: every cell that keeps its master is locked.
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
check_tie_padding 1

# NETS TO ROUTE AGAIN
# Every net whose pins changed, or that touches a new or moved cell.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set names {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend names [pin_name $iterm]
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
puts "electrical: [llength $touched] nets to route again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
foreach {layer adjustment} $stored_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
clock_wires_restore $::env(INPUT_ODB)

# DETAILED ROUTING AND ANTENNAS
set route_args [list -output_drc $reports/electrical_${round}_drc.rpt -verbose 1]
detailed_route {*}$route_args
set_placement_padding -masters $tie_cell -left 1 -right 1
set antenna_rounds 0
clock_keepouts hard
# The antenna repair's own incremental route can drop a FIXED clock wire in the ECO
# (run T22's second ECO round: lane 1's leaf clknet_leaf_35 left without a wire after 19
# diodes went in beside it, then routed afresh by the third round). Each lost wire is
# given back before the router runs, and a wire still lost after the rounds stops the
# stage. In the base there are no FIXED wires, and both calls change nothing.
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas -ratio_margin 10
  clock_wires_restore $::env(INPUT_ODB)
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {[clock_wires_restore $::env(INPUT_ODB)] > 0} {
  error "electrical: FIXED clock wires lost in the antenna rounds"
}
clock_keepouts soft
check_antennas -report_file $reports/electrical_${round}_antenna.txt

global_connect
write_db $::env(OUTPUT_ODB)
