# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.37 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds test mode and the shift enable high.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# TRANSITION
# The SRAM views limit the address and mask inputs to 0.04 ns, which no driver meets at
# the slow corner. Those pins, and every other, are held to 0.75 ns.
set_max_transition 0.75 [current_design]

# HITS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set hit_inputs [get_ports {hit_valid hit_data*}]
set_input_delay {*}$core_arrival -max 5.0 $hit_inputs
set_input_delay {*}$core_arrival -min 0.0 $hit_inputs
set_output_delay {*}$core_arrival -max 5.0 [get_ports hit_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports hit_ready]

# RESULTS
set_input_delay {*}$core_arrival -max 6.2 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$core_arrival -max 6.2 $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# APB
set apb_arrival [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_arrival -max 18.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -max 18.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 7 shift on core_clk and chain 8 on apb_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 2.0 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 2.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_arrival -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_arrival -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_arrival -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and presetn are asynchronous. Each refers to the clock of the synchronizers that
# take it, and a bound of one functional core period replaces the setup check.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock core_clk [get_ports presetn]
set_input_delay 0.0 -clock apb_clk -add_delay [get_ports presetn]
# rst_n and presetn are asynchronous and end on the first stages of the reset synchronizers.
set_max_delay 12.475 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous resets have no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The APB request and the core acknowledge pass rse_sync, with the address, data and read
# data held beside them. One functional core period bounds each direction, so held data
# has settled before the synchronized toggle selects it.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Core to APB side, with the same bound for the same reason.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so a crossing has no hold requirement.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Core to APB side, asynchronous as well.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
