source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/tie_padding.tcl
source $::env(FLOW_DIR)/clock_hold.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $::env(REPORTS_DIR)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# THIRD ELECTRICAL ROUND
# The last round of base layout 2 and of the ECO revision, on the wires extracted after
# the two rounds of flow/electrical.tcl. Those rounds place their buffers on the line
# from the driver to the centre of the loads, which does nothing for a net whose loads
# lie far apart on both sides of its driver. The first ECO sign-off failed on two such
# cases: the scan_mode net (1,253 um of wire to six scan output gates and the reset
# bypass across 900 um, 0.7645 ns at ss against 0.75) and an SRAM read pin loaded to
# 27.78 fF against 27.56 (a copied flop 77 um away). Here a net over 95% of the slew limit is split by location, one
# buffer for each 400 um of the loads' spread, and an SRAM output over 95% of its load
# limit gets a buffer beside the pin. With DRY_RUN=1 the script lists what it would do
# and writes nothing else.
set slew_limit [expr {0.95 * 0.75}]
set load_share 0.95
set spread 400.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN)}]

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
if {!$dry_run} {
  report_state $reports/electrical_3_before.txt
}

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

# Total capacitance on a net at the slow corner, in pF, from the timer's own report.
proc net_load {iterm} {
  set file $::reports/electrical_3_net.txt
  report_net -corner $::slow_corner -digits 5 [get_full_name [get_nets -of_objects [get_pins [pin_name $iterm]]]] > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?\n} $text -> low range high]} {
    error "electrical: no total capacitance in the report of [pin_name $iterm]"
  }
  return [expr {$range eq {} ? $low : $high}]
}

# SNAPSHOT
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

# Its incremental route runs without the stored layer reserve, as in flow/electrical.tcl.
set tech [ord::get_db_tech]
set stored_adjustments {}
foreach layer {met1 met2 met3 met4} {
  lappend stored_adjustments $layer [[$tech findLayer $layer] getLayerAdjustment]
}
if {!$dry_run} {
  foreach {layer adjustment} $stored_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -start_incremental
}
set stream [open $reports/electrical_3_nets.txt w]
set index 0

# SRAM OUTPUTS
# The limit is the smallest max_capacitance in the view, which only its outputs carry. A
# buf_4 beside the pin takes every load, diodes included.
foreach master $sram_masters lib $sram_libs {
  set view [open $lib]
  set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} [read $view]]
  close $view
  set output_limit($master) [tcl::mathfunc::min {*}[lmap {match value} $limits {set value}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
      continue
    }
    set limit $output_limit([[$inst getMaster] getName])
    set load [net_load $iterm]
    if {$load <= $load_share * $limit} {
      continue
    }
    set loads {}
    set sx 0.0
    set sy 0.0
    foreach other [[$iterm getNet] getITerms] {
      if {$other eq $iterm} {
        continue
      }
      lappend loads [get_pins [pin_name $other]]
      lassign [center $other] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lassign [center $iterm] px py
    set lx [expr {$sx / [llength $loads]}]
    set ly [expr {$sy / [llength $loads]}]
    set length [expr {hypot($lx - $px, $ly - $py)}]
    set step [expr {$length > 0 ? min(1.0, 8.0 * $dbu / $length) : 0.0}]
    set x [expr {($px + $step * ($lx - $px)) / $dbu}]
    set y [expr {($py + $step * ($ly - $py)) / $dbu}]
    puts $stream [format "%-60s %-36s %.2f fF of %.2f fF, buffer at (%.1f, %.1f)" [pin_name $iterm] \
      [[$inst getMaster] getName] [expr {$load * 1000}] [expr {$limit * 1000}] $x $y]
    if {!$dry_run} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
        -buffer_name electrical3_buf_$index -net_name electrical3_$index
    }
    incr index
  }
}

# SPREAD LOADS
# The loads' box is cut across its longer side into slices of at most 400 um. Each slice
# with a gate gets a buf_8 at the centre of its gates, and every diode goes with its
# nearest gate. On each side of the driver the buffers form a chain outwards, each also
# driving the next one out, so that no wire runs the whole span. A net whose loads fit
# in one slice is listed and left alone.
set candidates {}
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
  if {$driver ne {} && $worst > $slew_limit} {
    lappend candidates [list $net $driver $worst]
  }
}
foreach candidate $candidates {
  lassign $candidate net driver worst
  set gates {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[is_diode [$iterm getInst]]} {
      lappend diodes $iterm
    } else {
      lappend gates [list $iterm {*}[center $iterm]]
    }
  }
  set master [[$driver getInst] getMaster]
  if {[llength $gates] == 0 || [llength [$net getBTerms]] > 0} {
    puts $stream [format "%-60s %-36s %.3f ns, a port or diodes alone, left alone" [$net getName] [$master getName] $worst]
    continue
  }
  set xs [lmap gate $gates {lindex $gate 1}]
  set ys [lmap gate $gates {lindex $gate 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set low [tcl::mathfunc::min {*}[expr {$axis == 1 ? $xs : $ys}]]
  set span [expr {max($width, $height)}]
  set slices [expr {max(1, int(ceil($span / $spread)))}]
  if {$slices == 1} {
    puts $stream [format "%-60s %-36s %.3f ns, loads within %.0f um, left alone" [$net getName] [$master getName] \
      $worst $span]
    continue
  }
  array unset members
  array unset diodes_of
  foreach gate $gates {
    set slice [expr {min($slices - 1, int(([lindex $gate $axis] - $low) / $dbu / ($span / $slices)))}]
    lappend members($slice) $gate
  }
  foreach diode $diodes {
    lassign [center $diode] dx dy
    set best {}
    set nearest {}
    foreach slice [array names members] {
      foreach gate $members($slice) {
        set distance [expr {abs([lindex $gate 1] - $dx) + abs([lindex $gate 2] - $dy)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set nearest $slice
        }
      }
    }
    lappend diodes_of($nearest) $diode
  }
  lassign [center $driver] dx dy
  set origin [expr {$axis == 1 ? $dx : $dy}]
  set lower {}
  set upper {}
  foreach slice [lsort -integer [array names members]] {
    set sx 0.0
    set sy 0.0
    foreach gate $members($slice) {
      set sx [expr {$sx + [lindex $gate 1]}]
      set sy [expr {$sy + [lindex $gate 2]}]
    }
    set count [llength $members($slice)]
    set place($slice) [list [expr {$sx / $count}] [expr {$sy / $count}]]
    if {[lindex $place($slice) [expr {$axis - 1}]] < $origin} {
      lappend lower $slice
    } else {
      set upper [linsert $upper 0 $slice]
    }
  }
  set names {}
  foreach side [list $lower $upper] {
    set previous {}
    foreach slice $side {
      set loads {}
      foreach gate $members($slice) {
        lappend loads [get_pins [pin_name [lindex $gate 0]]]
      }
      if {[info exists diodes_of($slice)]} {
        foreach diode $diodes_of($slice) {
          lappend loads [get_pins [pin_name $diode]]
        }
      }
      if {$previous ne {}} {
        lappend loads $previous
      }
      lassign $place($slice) x y
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      if {!$dry_run} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location [list $x $y] \
          -buffer_name electrical3_buf_$index -net_name electrical3_$index
        set buffer [[[lindex [lindex $members($slice) 0] 0] getNet] getITerms]
        foreach iterm $buffer {
          if {[$iterm isOutputSignal]} {
            set previous [get_pins "[[$iterm getInst] getName]/A"]
          }
        }
      } else {
        set previous "electrical3_buf_$index/A"
      }
      lappend names [format "%d loads at (%.1f, %.1f)" [llength $loads] $x $y]
      incr index
    }
  }
  puts $stream [format "%-60s %-36s %.3f ns, loads across %.0f um: %s" [$net getName] [$master getName] $worst \
    $span [join $names ", "]]
}
close $stream
puts "electrical: $index buffers"
if {$dry_run} {
  exit
}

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
set route_args [list -output_drc $reports/electrical_3_drc.rpt -verbose 1]
detailed_route {*}$route_args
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
  error "eco_electrical: FIXED clock wires lost in the antenna rounds"
}
clock_keepouts remove
check_antennas -report_file $reports/electrical_3_antenna.txt

global_connect
write_db $::env(OUTPUT_ODB)
