set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(THREADS)

# libraries
# the slow corner goes first because it sets the units, and the SRAM views come last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $out/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $out/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# cells
# scan flops are left to the scan swap after the floorplan, and enable flops are barred because the swap would turn
# them into sedfxtp, whose setup at the slow corner is 0.98 ns against 0.52 ns for sdfxtp
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# design
# QUEUE_DEPTH from the environment serves the sizing runs, and the RTL's default holds otherwise
set parameters {}
if {[info exists ::env(QUEUE_DEPTH)]} {
  lappend parameters -G QUEUE_DEPTH=$::env(QUEUE_DEPTH)
}
read_slang -top psfp {*}$parameters {*}$argv

# registers
# registers keep the names and values of the RTL, so the layout can be held to it register by register
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_reg_n}
set_register_policy keep
set_keep_registers

# clock gates
# only words of eight bits and more get an inferred gate, whose test enable is tied low here and joined to scan_en
# when the chains are stitched
# The engine gets none. Its enables come from slot state with a synchronous reset, which synthesis gated in 24
# groups, and the gate ahead of the meter's registers put them 0.2 ns past the insertion cap (runs/r18).
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1 -min_bits 8 -except {u_engine}

# constraints
read_sdc -read_dir /opt/signoff constraints/psfp_func.sdc

# margin
# the estimate's wires fall short of this die's runs between the SRAM rows, so the build aims at 85% of the period
set_layout_estimate -figures {aim 0.85}

synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/psfp.v

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
