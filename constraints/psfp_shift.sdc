# clocks
# both clock pins take the same 25 MHz tester clock in shift mode, so the two clocks are timed together
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# test_mode bypasses the reset synchronizers and deselects the SRAMs in shift mode
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAMs have a typical view only, so their delays carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# port budgets, 40% of the tester period from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set outside [expr {0.4 * 40.0}]

# clk_core ports
set core_inputs [get_ports {mac_valid mac_data mac_sop mac_eop mac_odd mac_smd mac_frag mac_handle mac_err out_ready gate_state}]
set core_outputs [get_ports {mac_ready out_valid out_data out_sof out_eof out_bytes out_port out_express out_verdict_* evt_*}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# clk_reg ports
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg -max $outside $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max $outside $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

# scan chains 0 to 6 on clk_core and 7 on clk_reg
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $outside $core_chains_in
set_input_delay {*}$core -min 0.0 $core_chains_in
set_output_delay {*}$core -max $outside $core_chains_out
set_output_delay {*}$core -min 0.0 $core_chains_out
set_input_delay {*}$reg -max $outside [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg -max $outside [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $outside $test_controls
set_input_delay {*}$core -min 0.0 $test_controls

# asynchronous resets
# the tester holds both resets inactive through the shift, and test_mode takes them straight to every flop, so each
# is bounded to one core period and has no removal check
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# functional paths between the clocks
# every flop loads its scan input during the shift and no chain mixes the clocks, so the functional paths between
# clk_core and clk_reg carry nothing and keep only their setup check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# design rules
# The SRAM address and mask pins are held to 0.5 ns by the copies of the SRAM views that synthesis, layout
# and sign-off read, because the timer takes a slew limit only on the design, its ports and clocks. Every other
# net keeps the cells' own 1.5 ns.
set_max_transition 1.5 [current_design]
