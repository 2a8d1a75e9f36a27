yosys -import
source $::env(FLOW_DIR)/platform.tcl

set top $::env(DESIGN_TOP)
set reports $::env(REPORTS_DIR)
set slow_lib $corner_libs($slow_corner)

# READ
read_liberty -lib $slow_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Units stay apart until mapping is done. Flattening first would let opt_merge share equal
# pipeline registers between lanes, and one flop would then feed the whole die.
synth -top $top -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# REGISTERS
# Flops take the name of the register that they drive, for equivalence and scan reports.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use_args

# Delay cells stay free for hold repair, but logic is never mapped onto them.
foreach pattern {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*} {
  lappend dont_use_args -dont_use $pattern
}
opt

# LOGIC MAPPING
# The delay-driven mapping keeps adders as prefix trees instead of full-adder chains.
set abc_target_ps [expr {int(($::env(CLOCK_PERIOD) - 0.37 - 1.0) * 1000)}]
set constraints $::env(BUILD_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5"
close $handle
abc -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $abc_target_ps \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell $tie_cell HI -locell $tie_cell LO

# CELLS PER UNIT
set liberty_args [list -liberty $slow_lib]
foreach lib $sram_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $reports/synth_units.txt stat {*}$liberty_args -top $top
# Without the SRAM views, module areas count standard cells only.
tee -q -o $reports/synth_units.json stat -json -liberty $slow_lib -top $top
exec python3 $::env(FLOW_DIR)/unit_cells.py $reports/synth_units.json $reports/synth_units.txt $top $reports/synth_cells.txt

# NETLIST
# Cells are named before flattening, so that every cell keeps its unit's path for the
# placement and timing reports. Ports stay buses, as in the RTL.
autoname
flatten
opt_clean -purge
splitnets
insbuf -buf sky130_fd_sc_hd__buf_2 A X
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
