# Reroutes COUNT signal nets on the flops of two clock leaves of a routed database and
# writes the result, so that scripts/clock_wires.py can tell which clock nets the
# detailed router changed. With CLEAR_RULES=1 the clock nets lose their non-default
# rules first, as in flow/eco.py.
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK RULES
set cleared 0
if {$::env(CLEAR_RULES)} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
}
puts "reroute_trial: non-default rules taken off $cleared clock nets"

# NETS
set picked {}
foreach leaf {clknet_leaf_195_clk_regs clknet_leaf_35_clk_regs} {
  set net [$block findNet $leaf]
  if {$net eq "NULL"} {
    error "reroute_trial: no net $leaf"
  }
  foreach iterm [$net getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      set other [$pin getNet]
      if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && [$other getWire] ne "NULL"
          && [lsearch $picked $other] < 0} {
        lappend picked $other
      }
    }
  }
}
set picked [lrange $picked 0 [expr {$::env(COUNT) - 1}]]
puts "reroute_trial: [llength $picked] nets routed again: [join [lmap net $picked {$net getName}] {, }]"

# ROUTING
global_route -start_incremental
foreach net $picked {
  set first [lindex [$net getITerms] 0]
  $first disconnect
  $first connect $net
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(OUTPUT_DRC) -verbose 1
write_db $::env(OUTPUT_ODB)
