module psfp(clk_core, clk_reg, enable, scan_en, data);
  input clk_core;
  input clk_reg;
  input enable;
  input scan_en;
  input data;
  wire core_root;
  wire core_gated;
  wire reg_root;
  wire [3:0] core_state;
  wire [1:0] reg_state;

  sky130_fd_sc_hd__clkbuf_8 core_buffer (
    .A(clk_core),
    .X(core_root)
  );
  sky130_fd_sc_hd__sdlclkp_1 \u_merge.u_clock_gate.u_cell  (
    .CLK(core_root),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(core_gated)
  );
  sky130_fd_sc_hd__sdfxtp_1 \u_core.state[0]$_DFF_P_  (
    .CLK(core_root),
    .D(data),
    .SCD(reg_state[1]),
    .SCE(scan_en),
    .Q(core_state[0])
  );
  sky130_fd_sc_hd__sdfxtp_1 \u_core.state[1]$_DFF_P_  (
    .CLK(core_root),
    .D(core_state[0]),
    .SCD(core_state[0]),
    .SCE(scan_en),
    .Q(core_state[1])
  );
  sky130_fd_sc_hd__sdfxtp_1 \u_merge.state[2]$_DFF_P_  (
    .CLK(core_gated),
    .D(core_state[1]),
    .SCD(core_state[1]),
    .SCE(scan_en),
    .Q(core_state[2])
  );
  sky130_fd_sc_hd__sdfxtp_1 \u_merge.state[3]$_DFF_P_  (
    .CLK(core_gated),
    .D(core_state[2]),
    .SCD(core_state[2]),
    .SCE(scan_en),
    .Q(core_state[3])
  );
  sky130_sram_1kbyte_1rw1r_32x256_8 \u_lookup.u_table.u_macro  (
    .clk0(core_root),
    .clk1(core_root),
    .csb0(scan_en),
    .csb1(scan_en),
    .web0(scan_en)
  );
  sky130_fd_sc_hd__clkbuf_4 reg_buffer (
    .A(clk_reg),
    .X(reg_root)
  );
  sky130_fd_sc_hd__sdfxtp_1 \u_regs.state[0]$_DFF_P_  (
    .CLK(reg_root),
    .D(core_state[3]),
    .SCD(data),
    .SCE(scan_en),
    .Q(reg_state[0])
  );
  sky130_fd_sc_hd__sdfxtp_1 \u_regs.state[1]$_DFF_P_  (
    .CLK(reg_root),
    .D(reg_state[0]),
    .SCD(reg_state[0]),
    .SCE(scan_en),
    .Q(reg_state[1])
  );
endmodule
