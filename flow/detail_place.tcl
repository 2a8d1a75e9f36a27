source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC_FILE)

# The flow leaves both test inputs live, so that their nets are buffered like any other
# and the shift paths can be repaired. Sign-off holds them constant in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# PORT BUFFERS
# Every data port meets its logic through a buffer at its pin. The scan inputs are
# live here, so buffer_ports takes them too; the check below stops on any it skips.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set clock_ports {clk pclk}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in $clock_ports || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match sky130_fd_sc_hd__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name has no buffer of its own"
  }
}

# ELECTRICAL REPAIR
# Buffers the scan enable, the resets and the long nets across the channel.
repair_design

# LEGALIZATION
# A tie cell beside some cells breaks npc.2, so it keeps one site clear on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Buffers that the first repair put in the gaps land in the channel, away from the
# SRAM pins behind the macros. A second repair from legal places sizes their drivers.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Timing is reported in functional mode, at the slow corner.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -max -digits 3 >> $reports/place_wns.txt
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
global_connect
write_db $::env(OUTPUT_ODB)
