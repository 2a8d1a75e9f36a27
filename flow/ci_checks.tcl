source $::env(FLOW_DIR)/open.tcl
set failures {}

# CONSTRAINTS
# Every warning of the SDC reader counts as a failure, so a name that matches nothing
# stops the flow.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed || [regexp {\[(WARNING|ERROR)} $log]} {
  lappend failures "the SDC does not read cleanly: $message"
}

# ENDPOINTS
sta::redirect_string_begin
check_setup -verbose
set log [sta::redirect_string_end]
puts -nonewline $log
if {[string trim $log] ne ""} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# SUPPLIES
# Cells are not yet on rows, so the grid is checked alone and every cell's supply pins
# must be on their nets.
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are not connected"
}

foreach failure $failures {
  puts "ci_checks: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci_checks: constraints, endpoints and supplies are clean"
