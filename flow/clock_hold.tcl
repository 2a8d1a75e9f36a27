# CLOCK WIRES HELD IN THE ECO
# The ECO gives the base's clock nets FIXED wires, which the detailed router routes around
# and never rips up (flow/eco.py, flow/wire_type.py). Two things would still change them:
#
# * A new cell with a pin under a fixed met1 clock wire cannot be reached. The ECO keeps
#   the boxes over those wires as soft placement blockages with the property
#   clock_keepout. While cells are legalized or diodes placed, each gets a hard copy with
#   the property clock_keepout_hard, removed again afterwards, since check_placement
#   counts a cell under a hard blockage as outside the rows and a blockage cannot be
#   made hard again once soft.
# * The global router's incremental mode removes the wires of every net whose instances
#   changed, a clock net too when a register is resized and given back its master. Such a
#   net gets its FIXED wire back from the stage's input database.
#
# The base has no keepouts and no FIXED wires, and there both procedures change nothing.

proc clock_keepouts {state} {
  set block [ord::get_db_block]
  set kept {}
  set copies {}
  foreach blockage [$block getBlockages] {
    if {[odb::dbBoolProperty_find $blockage clock_keepout] ne "NULL"} {
      lappend kept $blockage
    } elseif {[odb::dbBoolProperty_find $blockage clock_keepout_hard] ne "NULL"} {
      lappend copies $blockage
    }
  }
  switch $state {
    hard {
      if {[llength $copies] > 0} {
        error "clock_keepouts: hard copies exist already"
      }
      foreach blockage $kept {
        set box [$blockage getBBox]
        set copy [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBoolProperty_create $copy clock_keepout_hard 1
      }
      set count [llength $kept]
    }
    soft {
      foreach blockage $copies {
        odb::dbBlockage_destroy $blockage
      }
      set count [llength $copies]
    }
    remove {
      foreach blockage [concat $kept $copies] {
        odb::dbBlockage_destroy $blockage
      }
      set count [llength [concat $kept $copies]]
    }
    default {
      error "clock_keepouts: unknown state $state"
    }
  }
  if {$count > 0} {
    puts "clock keepouts: $state, $count blockages"
  }
  return $count
}

proc wire_is_fixed {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  $decoder next
  return [expr {[$decoder getWireType] eq "FIXED"}]
}

# Gives each clock net that lost its wire the FIXED wire it has in the input database, and
# stops if a clock net's FIXED wire became another.
proc clock_wires_restore {input_odb} {
  set block [ord::get_db_block]
  set input [odb::dbDatabase_create]
  odb::read_db $input $input_odb
  set before [[$input getChip] getBlock]
  set restored 0
  set held 0
  foreach old [$before getNets] {
    if {[$old getSigType] ne "CLOCK" || [$old getWire] eq "NULL" || ![wire_is_fixed [$old getWire]]} {
      continue
    }
    set net [$block findNet [$old getName]]
    if {$net eq "NULL"} {
      error "clock_wires_restore: clock net [$old getName] is gone"
    }
    if {[$net getWire] eq "NULL"} {
      [odb::dbWire_create $net] append [$old getWire]
      incr restored
    } elseif {![wire_is_fixed [$net getWire]]} {
      error "clock_wires_restore: the FIXED wire of [$net getName] was replaced"
    }
    incr held
  }
  odb::dbDatabase_destroy $input
  puts "clock wires: $held FIXED clock wires held, $restored of them given back after global routing"
  return $restored
}
