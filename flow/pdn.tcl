source $::env(FLOW_DIR)/open.tcl

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CHANNEL AND DIE GRID
# The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
# The met5 straps cross the met4 ring of every SRAM and drop onto it with via4.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Met4 straps stay in the channel. Temporary met4 obstructions over the routing-only
# regions keep the grid out of the gaps and strips, and go again once it is built. The
# edge gaps are left open: their straps are the only metal that ties the met5 straps
# over the macro rows to the channel grid. The repeater rows at the gaps' die-edge ends
# (the soft blockages) take straps too.
set block [ord::get_db_block]
set die [$block getDieArea]
set met4 [[ord::get_db_tech] findLayer met4]
set fences {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
    continue
  }
  # The first channel row's rail lies just past a south gap's end, so the straps reach
  # 1 um into each gap from the channel.
  set reach 1000
  if {[$box yMin] + [$box yMax] < [$die yMax]} {
    set fence [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $reach}]]
  } else {
    set fence [list [$box xMin] [expr {[$box yMin] + $reach}] [$box xMax] [$box yMax]]
  }
  lappend fences [odb::dbObstruction_create $block $met4 {*}$fence]
}
pdngen
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# CHECKS
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND
write_db $::env(OUTPUT_ODB)
