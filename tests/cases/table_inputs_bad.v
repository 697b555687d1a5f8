module psfp(clk_core, rst_core_n, test_mode, reg_write, reg_addr);
  input clk_core;
  input rst_core_n;
  input test_mode;
  input reg_write;
  input reg_addr;
  wire tie_low;
  wire tie_high;
  wire \u_regs.access_write ;
  wire \u_regs.access_addr[3] ;
  wire \u_lookup.write_en ;
  wire \u_lookup.chip_select ;
  wire \u_engine.u_meter.write_en ;
  wire \u_engine.u_meter.write_addr[3] ;
  wire address_bit;
  wire [31:0] filter_read;
  wire [31:0] meter_read;

  sky130_fd_sc_hd__conb_1 tie (
    .HI(tie_high),
    .LO(tie_low)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_regs.access_write$_DFFE_PP_  (
    .CLK(clk_core),
    .D(reg_write),
    .Q(\u_regs.access_write )
  );
  sky130_fd_sc_hd__dfxtp_1 \u_regs.access_addr[3]$_DFFE_PP_  (
    .CLK(clk_core),
    .D(reg_addr),
    .Q(\u_regs.access_addr[3] )
  );
  sky130_fd_sc_hd__dfxtp_1 \u_lookup.write_en$_DFF_P_  (
    .CLK(clk_core),
    .D(\u_regs.access_write ),
    .Q(\u_lookup.write_en )
  );
  sky130_fd_sc_hd__nand2b_1 lookup_select (
    .A_N(\u_lookup.write_en ),
    .B(test_mode),
    .Y(\u_lookup.chip_select )
  );
  sky130_fd_sc_hd__dfxtp_1 \u_engine.u_meter.write_en$_DFF_P_  (
    .CLK(clk_core),
    .D(\u_regs.access_write ),
    .Q(\u_engine.u_meter.write_en )
  );

  // address bit with a core reset
  sky130_fd_sc_hd__dfrtp_1 \u_engine.u_meter.write_addr[3]$_DFF_PN0_  (
    .CLK(clk_core),
    .D(\u_regs.access_addr[3] ),
    .RESET_B(rst_core_n),
    .Q(\u_engine.u_meter.write_addr[3] )
  );
  sky130_fd_sc_hd__buf_2 address_buffer (
    .A(\u_engine.u_meter.write_addr[3] ),
    .X(address_bit)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 \u_lookup.u_table.u_macro  (
    .din0({ 32{tie_low} }),
    .dout0(filter_read),
    .addr0({ tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low }),
    .wmask0({ tie_high, tie_high, tie_high, tie_high }),
    .csb0(\u_lookup.chip_select ),
    .web0(tie_low),
    .clk0(clk_core),
    .dout1(),
    .addr1({ 8{tie_low} }),
    .csb1(tie_high),
    .clk1(clk_core)
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \u_engine.u_meter.u_table.u_macro  (
    .din0({ 32{tie_low} }),
    .dout0(meter_read),
    .addr0({ tie_low, tie_low, tie_low, tie_low, tie_low, address_bit, tie_low, tie_low, tie_low }),
    .wmask0({ 4{tie_high} }),
    .csb0(\u_engine.u_meter.write_en ),
    .web0(tie_low),
    .clk0(clk_core),
    .dout1(),
    .addr1({ 9{tie_low} }),
    .csb1(tie_high),
    .clk1(clk_core)
  );
endmodule
