# clocks
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# functional mode holds test_mode and scan_en low, so the reset synchronizers and SRAM chip selects
# are in use
if {![info exists ::test_pins_free] || !$::test_pins_free} {
  # The layout flow sets test_pins_free, so that the shift paths get hold repair and the reset
  # pins' way to the flops past their synchronizers is repaired to the bound below.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# boundary
# The block's timing views are written without it, since the integrator's drivers replace it.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports *]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAMs have a typical view only, so their delays carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# mac lanes
set mac_inputs [get_ports -filter "direction == input" mac_*]
set_input_delay {*}$core -max 5.3 $mac_inputs
set_input_delay {*}$core -min 0.0 $mac_inputs
set_output_delay {*}$core -max 5.3 [get_ports mac_ready]
set_output_delay {*}$core -min 0.0 [get_ports mac_ready]

# buffer bus
set out_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core -max 6.7 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 6.7 $out_outputs
set_output_delay {*}$core -min 0.0 $out_outputs

# gate states and counter events
set_input_delay {*}$core -max 6.0 [get_ports gate_state]
set_input_delay {*}$core -min 0.0 [get_ports gate_state]
set_output_delay {*}$core -max 6.0 [get_ports evt_*]
set_output_delay {*}$core -min 0.0 [get_ports evt_*]

# register port
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg -max 16.0 $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max 16.0 $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

# scan and test, 40% of the period of the chain's clock
set core_test [expr {0.4 * 13.333}]
set reg_test [expr {0.4 * 40.0}]
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_test $core_chains_in
set_input_delay {*}$core -min 0.0 $core_chains_in
set_output_delay {*}$core -max $core_test $core_chains_out
set_output_delay {*}$core -min 0.0 $core_chains_out
set_input_delay {*}$reg -max $reg_test [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg -max $reg_test [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_test $test_controls
set_input_delay {*}$core -min 0.0 $test_controls

# asynchronous resets
# each reset pin only reaches its two-flop synchronizers, so it is bounded to one core period and has no removal check
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# clock domain crossings
# clk_core and clk_reg have no phase relation, and every path between them ends in a synchronizer or in data held
# stable by the handshake, so each is bounded to one core period rather than cut
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# hold between unrelated clocks has no meaning
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# design rules
# The SRAM address and mask pins are held to 0.5 ns by the copies of the SRAM views that synthesis, layout
# and sign-off read, because the timer takes a slew limit only on the design, its ports and clocks. Every other
# net keeps the cells' own 1.5 ns.
set_max_transition 1.5 [current_design]
