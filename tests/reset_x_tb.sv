`timescale 1ns / 100fs

module reset_x_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real REG_PERIOD = 40.0;
  localparam int RESET_REG_CYCLES = 3;
  localparam int RESET_CORE_CYCLES = 9;
  localparam int FIRST_CHECKED_CYCLE = 3;
  localparam int CHECKED_CYCLES = 800;
  localparam int CONTROLS = 22;

  // controls that the interface gives as 0 during each reset, in the order of control below
  localparam logic [CONTROLS-1:0] CORE_RESET_ZERO = {8'hff, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 8'h00};
  localparam logic [CONTROLS-1:0] REG_RESET_ZERO = {8'h00, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 8'h00};

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic [7:0]   mac_valid;
  wire  [7:0]   mac_ready;
  wire          out_valid;
  logic         out_ready;
  wire  [127:0] out_data;
  wire          out_sof;
  wire          out_eof;
  wire  [3:0]   out_bytes;
  wire  [2:0]   out_port;
  wire          out_express;
  wire          out_verdict_valid;
  wire  [2:0]   out_verdict_port;
  wire          out_verdict_express;
  wire          out_verdict_pass;
  wire          out_verdict_yellow;
  logic [31:0]  gate_state;
  wire          evt_valid;
  wire  [3:0]   evt_code;
  wire  [2:0]   evt_port;
  wire  [7:0]   evt_handle;
  logic         reg_req;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  psfp dut (
    .clk_core            (clk_core),
    .clk_reg             (clk_reg),
    .rst_core_n          (rst_core_n),
    .rst_reg_n           (rst_reg_n),
    .mac_valid           (mac_valid),
    .mac_ready           (mac_ready),
    .mac_data            (128'd0),
    .mac_sop             (8'd0),
    .mac_eop             (8'd0),
    .mac_odd             (8'd0),
    .mac_smd             (32'd0),
    .mac_frag            (16'd0),
    .mac_handle          (64'd0),
    .mac_err             (8'd0),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_sof             (out_sof),
    .out_eof             (out_eof),
    .out_bytes           (out_bytes),
    .out_port            (out_port),
    .out_express         (out_express),
    .out_verdict_valid   (out_verdict_valid),
    .out_verdict_port    (out_verdict_port),
    .out_verdict_express (out_verdict_express),
    .out_verdict_pass    (out_verdict_pass),
    .out_verdict_yellow  (out_verdict_yellow),
    .gate_state          (gate_state),
    .evt_valid           (evt_valid),
    .evt_code            (evt_code),
    .evt_port            (evt_port),
    .evt_handle          (evt_handle),
    .reg_req             (reg_req),
    .reg_write           (1'b0),
    .reg_addr            (12'd0),
    .reg_wdata           (32'd0),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  wire [CONTROLS-1:0] control = {mac_ready, out_valid, out_sof, out_eof, out_verdict_valid, evt_valid, reg_ack,
                                 scan_out};
  string control_name [CONTROLS];

  realtime first_unknown [CONTROLS];
  int      unknown_checks [CONTROLS];
  int      reset_faults [CONTROLS];
  realtime first_reset_fault [CONTROLS];
  int      checks;
  int      core_reset_checks;
  int      reg_reset_checks;
  int      core_edges_in_reset;
  int      reg_edges_in_reset;
  int      ready_cycle;
  int      failed;

  // clocks, low from time 0 without an edge. The finer time precision keeps the
  // core period at 13.333 ns, and clk_reg is offset by a quarter period so that
  // none of its edges meets the reset release at 120 ns.
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(REG_PERIOD / 4.0);
    clk_reg = 1'b1;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) if (!rst_core_n) core_edges_in_reset++;
  always @(posedge clk_reg) if (!rst_reg_n) reg_edges_in_reset++;

  function automatic void check_known(realtime now);
    for (int k = 0; k < CONTROLS; k++) begin
      if ($isunknown(control[k])) begin
        if (unknown_checks[k] == 0) first_unknown[k] = now;
        unknown_checks[k]++;
      end
    end
    checks++;
  endfunction

  function automatic void check_zero(logic [CONTROLS-1:0] mask, realtime now);
    for (int k = 0; k < CONTROLS; k++) begin
      if (mask[k] && control[k] !== 1'b0) begin
        if (reset_faults[k] == 0) first_reset_fault[k] = now;
        reset_faults[k]++;
      end
    end
  endfunction

  // values during reset, sampled from the first falling edge on, which leaves
  // the asynchronous reset half a cycle to reach every flop
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      check_zero(CORE_RESET_ZERO, $realtime);
      core_reset_checks++;
    end
  end

  always @(negedge clk_reg) begin
    if (!rst_reg_n) begin
      check_zero(REG_RESET_ZERO, $realtime);
      reg_reset_checks++;
    end
  end

  initial begin
    for (int k = 0; k < 8; k++) begin
      control_name[k] = $sformatf("scan_out[%0d]", k);
      control_name[14 + k] = $sformatf("mac_ready[%0d]", k);
    end
    control_name[8] = "reg_ack";
    control_name[9] = "evt_valid";
    control_name[10] = "out_verdict_valid";
    control_name[11] = "out_eof";
    control_name[12] = "out_sof";
    control_name[13] = "out_valid";

    // functional mode, idle inputs
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    mac_valid = 8'd0;
    out_ready = 1'b1;
    reg_req = 1'b0;
    gate_state = 32'hffff_ffff;

    // minimum reset, 120 ns with both clocks running
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_REG_CYCLES * REG_PERIOD);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("FOUR STATE reset held %.3f ns, %0d clk_core and %0d clk_reg rising edges, %0d and %0d samples",
             RESET_REG_CYCLES * REG_PERIOD, core_edges_in_reset, reg_edges_in_reset, core_reset_checks,
             reg_reset_checks);
    if (core_edges_in_reset != RESET_CORE_CYCLES || reg_edges_in_reset != RESET_REG_CYCLES)
      $fatal(1, "reset length is not %0d clk_core and %0d clk_reg cycles", RESET_CORE_CYCLES, RESET_REG_CYCLES);

    // the core synchronizer lets go at the second clk_core edge after the
    // release, so the first cycle in which the core has clocked out of reset is the third
    ready_cycle = -1;
    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle >= FIRST_CHECKED_CYCLE) check_known($realtime);
      if (ready_cycle < 0 && mac_ready === 8'hff) ready_cycle = cycle;
    end
    $display("FOUR STATE %0d core cycles checked from cycle %0d after the release, mac_ready rose in cycle %0d",
             checks, FIRST_CHECKED_CYCLE, ready_cycle);
    $display("FOUR STATE unknown data outputs at the end: out_data %0d, evt_handle %0d, reg_rdata %0d bits",
             $countbits(out_data, 1'bx, 1'bz), $countbits(evt_handle, 1'bx, 1'bz),
             $countbits(reg_rdata, 1'bx, 1'bz));

    // verdict
    for (int k = CONTROLS - 1; k >= 0; k--) begin
      if (reset_faults[k] != 0) begin
        $display("ERROR %s not 0 during reset from %.3f ns, in %0d checks", control_name[k], first_reset_fault[k],
                 reset_faults[k]);
      end
      if (unknown_checks[k] != 0) begin
        $display("ERROR %s unknown from %.3f ns, in %0d of %0d checks", control_name[k], first_unknown[k],
                 unknown_checks[k], checks);
      end
      if (reset_faults[k] != 0 || unknown_checks[k] != 0) failed++;
    end
    if (failed != 0) begin
      $display("FOUR STATE FAIL: %0d unknown outputs", failed);
      $error("four-state reset check failed");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
