source $::env(FLOW_DIR)/open.tcl
set top $::env(DESIGN_TOP)
set views $::env(VIEWS_DIR)
file mkdir $views

# SPARE OUTPUTS
# The met1 obstructions that kept the spares' outputs free for the ECO's router go, so
# that neither revision's database or DEF holds them.
set block [ord::get_db_block]
set spare_boxes {}
foreach inst [$block getInsts] {
  if {[string match *spare_* [$inst getName]]} {
    lappend spare_boxes [$inst getBBox]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met1"} {
    continue
  }
  foreach spare $spare_boxes {
    if {[$box xMin] >= [$spare xMin] && [$box xMax] <= [$spare xMax] &&
        [$box yMin] >= [$spare yMin] && [$box yMax] <= [$spare yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
puts "final: $removed met1 obstructions over spare outputs removed"
if {[llength [$block getObstructions]] > 0} {
  error "final: [llength [$block getObstructions]] obstructions left in the block"
}

# DATABASE AND DEF
# Extraction drops the router's patches from the block, so both are written first.
global_connect
write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)

# NETLIST
# Cells without signal pins (taps, fill and decap) are left out, and so are the supply pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(OUTPUT_VERILOG)

set stream [open $::env(OUTPUT_VERILOG)]
set netlist [read $stream]
close $stream
foreach word [concat {VPWR VGND VPB VNB vccd1 vssd1} $physical_only] {
  if {[regexp "\\m$word\\M" $netlist]} {
    error "final: $word appears in $::env(OUTPUT_VERILOG)"
  }
}

# PARASITICS
# Each corner with its own rule deck and sign-off's cut resistances.
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach corner $corners {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $views/${top}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $views/${top}_$corner.spef
}

# CONSTRAINTS
# Port budgets refer to the registers nearest the tree's mean arrival, so the functional
# constraints are read with the tree built and the extracted parasitics in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 4 $::env(OUTPUT_SDC)

# REPORTS
set reports $::env(REPORTS_DIR)
set summary [open $reports/final_wns.txt w]
puts $summary "corner         setup wns        tns    hold wns        tns"
foreach corner $corners {
  puts $summary [format "%-14s %9.3f %10.3f   %9.3f %10.3f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $summary
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_parasitic_annotation > $reports/final_parasitics.txt
report_design_area

# ABSTRACT
# The met1 rails end in pin stubs at the die edge. The abstract keeps only the met5
# straps as supply pins, so the stubs are removed in this session alone.
set block [ord::get_db_block]
foreach net {VPWR VGND} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set straps [odb::dbBPin_create $bterm]
    $straps setPlacementStatus [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "met5"} {
        odb::dbBox_create $straps $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    odb::dbBPin_destroy $bpin
  }
}
write_abstract_lef -bloat_occupied_layers $views/$top.lef

set stream [open $views/$top.lef]
set lef [read $stream]
close $stream
foreach net {VPWR VGND} {
  set start [string first "PIN $net\n" $lef]
  set end [string first "END $net\n" $lef $start]
  if {$start < 0 || $end < 0} {
    error "final: $views/$top.lef has no pin $net"
  }
  set layers {}
  foreach {line layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} [string range $lef $start $end]] {
    lappend layers $layer
  }
  if {[lsort -unique $layers] ne "met5"} {
    error "final: pin $net of $views/$top.lef lies on [lsort -unique $layers], not on met5 alone"
  }
}
