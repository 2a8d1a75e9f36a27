set_thread_count 8
source $::env(FLOW_DIR)/platform.tcl

# CORNERS
# Every corner reads the same typical SRAM view, so its library name repeats.
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $corner_libs($corner)
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[info exists ::env(INPUT_ODB)]} {
  read_db $::env(INPUT_ODB)
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# TIE PADDING
# A cell legalized beside a locked tie cell can take the tie cell's padding, which
# check_placement then rejects (run T33, hold repair). The tie cells alone are then
# legalized again, with every other cell locked and under the stage's keepouts, and
# their nets are routed again like those of any moved cell.
proc check_tie_padding {{keepouts 0}} {
  global tie_cell
  if {![catch {check_placement -verbose}]} {
    return
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $tie_cell} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "tie padding: tie cells legalized again"
  if {$keepouts} {
    clock_keepouts hard
  }
  detailed_placement
  if {$keepouts} {
    clock_keepouts soft
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
