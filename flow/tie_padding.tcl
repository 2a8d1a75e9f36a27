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
