module psfp(clk_core, rst_core_n, test_mode, scan_en, reg_write, reg_addr, start, update);
  input clk_core;
  input rst_core_n;
  input test_mode;
  input scan_en;
  input reg_write;
  input reg_addr;
  input start;
  input update;
  wire tie_low;
  wire tie_high;
  wire \u_regs.access_write ;
  wire \u_regs.access_addr[3] ;
  wire \u_lookup.write_en ;
  wire \u_lookup.chip_select ;
  wire \u_engine.stage[3] ;
  wire \u_engine.slot_update ;
  wire \u_engine.judge_frame ;
  wire \u_engine.u_meter.write_en_next ;
  wire \u_engine.u_meter.write_en ;
  wire \u_engine.u_meter.write_addr[3] ;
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

  // write enable decoded from a slot flag with a core reset
  sky130_fd_sc_hd__dfxtp_1 \u_engine.stage[3]$_DFF_P_  (
    .CLK(clk_core),
    .D(start),
    .Q(\u_engine.stage[3] )
  );
  sky130_fd_sc_hd__dfrtp_1 \u_engine.slot_update$_DFFE_PP0P_  (
    .CLK(clk_core),
    .D(update),
    .RESET_B(rst_core_n),
    .Q(\u_engine.slot_update )
  );
  sky130_fd_sc_hd__and2_1 write_decode (
    .A(\u_engine.stage[3] ),
    .B(\u_engine.slot_update ),
    .X(\u_engine.u_meter.write_en_next )
  );
  sky130_fd_sc_hd__dfxtp_1 \u_engine.u_meter.write_en$_DFF_P_  (
    .CLK(clk_core),
    .D(\u_engine.u_meter.write_en_next ),
    .Q(\u_engine.u_meter.write_en )
  );

  // address bit as a scan flop, its chain neighbour with a core reset
  sky130_fd_sc_hd__sdfrtp_1 \u_engine.judge_frame$_DFFE_PP0P_  (
    .CLK(clk_core),
    .D(start),
    .RESET_B(rst_core_n),
    .SCD(reg_addr),
    .SCE(scan_en),
    .Q(\u_engine.judge_frame )
  );
  sky130_fd_sc_hd__sdfxtp_1 \u_engine.u_meter.write_addr[3]$_DFF_P_  (
    .CLK(clk_core),
    .D(\u_regs.access_addr[3] ),
    .SCD(\u_engine.judge_frame ),
    .SCE(scan_en),
    .Q(\u_engine.u_meter.write_addr[3] )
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
    .addr0({ tie_low, tie_low, tie_low, tie_low, tie_low, \u_engine.u_meter.write_addr[3] , tie_low, tie_low, tie_low }),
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
