module psfp #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic [7:0]   mac_valid,
  output logic [7:0]   mac_ready,
  input  logic [127:0] mac_data,
  input  logic [7:0]   mac_sop,
  input  logic [7:0]   mac_eop,
  input  logic [7:0]   mac_odd,
  input  logic [31:0]  mac_smd,
  input  logic [15:0]  mac_frag,
  input  logic [63:0]  mac_handle,
  input  logic [7:0]   mac_err,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sof,
  output logic         out_eof,
  output logic [3:0]   out_bytes,
  output logic [2:0]   out_port,
  output logic         out_express,
  output logic         out_verdict_valid,
  output logic [2:0]   out_verdict_port,
  output logic         out_verdict_express,
  output logic         out_verdict_pass,
  output logic         out_verdict_yellow,

  input  logic [31:0]  gate_state,

  output logic         evt_valid,
  output logic [3:0]   evt_code,
  output logic [2:0]   evt_port,
  output logic [7:0]   evt_handle,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_seen_n;

  psfp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  psfp_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // core reset as seen by the register side
  psfp_reset_sync u_core_reset_seen (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_seen_n)
  );

  // shared engine signals
  logic [31:0]  gate_q;
  logic         init_done;
  logic [15:0]  time_now;

  logic [7:0]   lk_req;
  logic [7:0]   lk_express;
  logic [63:0]  lk_handle;
  logic [7:0]   lk_grant;
  logic [7:0]   lk_resp_valid;
  logic         lk_resp_express;
  logic [31:0]  lk_resp_entry;

  logic [7:0]   rq_valid;
  logic [7:0]   rq_take;
  logic [7:0]   rq_kind;
  logic [7:0]   rq_express;
  logic [63:0]  rq_handle;
  logic [87:0]  rq_length;
  logic [31:0]  rq_code;
  logic [7:0]   rq_gate_open;
  logic [255:0] rq_entry;

  logic         vd_valid;
  logic [2:0]   vd_port;
  logic         vd_express;
  logic         vd_pass;
  logic         vd_yellow;

  logic [7:0]   vrel_valid;
  logic [7:0]   vrel_express;
  logic [7:0]   vrel_pass;
  logic [7:0]   vrel_yellow;
  logic [7:0]   vrel_grant;

  logic [7:0]   rd_valid;
  logic [255:0] rd_data;
  logic [7:0]   rd_sof;
  logic [7:0]   rd_eof;
  logic [15:0]  rd_bytes;
  logic [7:0]   rd_express;
  logic [23:0]  rd_credit;
  logic [7:0]   rd_flush;
  logic [7:0]   eof_done;
  logic [7:0]   eof_done_preempt;

  logic         tbl_req;
  logic         tbl_write;
  logic [7:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         tbl_ack;
  logic [31:0]  tbl_rdata;

  logic         mtr_req;
  logic         mtr_write;
  logic [8:0]   mtr_addr;
  logic [31:0]  mtr_wdata;
  logic         mtr_ack;
  logic [31:0]  mtr_rdata;

  // eight receive ports
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        word_valid;
    logic        word_take;
    logic [15:0] word_data;
    logic        word_sop;
    logic        word_eop;
    logic        word_odd;
    logic [3:0]  word_smd;
    logic [1:0]  word_frag;
    logic        word_err;

    logic        pin_start;
    logic        pin_express;
    logic [7:0]  pin_handle;
    logic        pin_end;
    logic        pin_end_express;
    logic        lookup_room;
    logic        lookup_empty;

    logic        accept;
    logic        wr_valid;
    logic        wr_express;
    logic [8:0]  wr_index;
    logic [31:0] wr_data;
    logic [3:0]  wr_mask;
    logic        wr_last;
    logic        start_valid;
    logic        start_express;
    logic        end_valid;
    logic [1:0]  end_kind;
    logic        end_express;
    logic [3:0]  end_code;
    logic [10:0] end_length;

    psfp_lane_rx u_lane (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .enable          (init_done),
      .mac_valid       (mac_valid[p]),
      .mac_ready       (mac_ready[p]),
      .mac_data        (mac_data[16*p +: 16]),
      .mac_sop         (mac_sop[p]),
      .mac_eop         (mac_eop[p]),
      .mac_odd         (mac_odd[p]),
      .mac_smd         (mac_smd[4*p +: 4]),
      .mac_frag        (mac_frag[2*p +: 2]),
      .mac_handle      (mac_handle[8*p +: 8]),
      .mac_err         (mac_err[p]),
      .lookup_room     (lookup_room),
      .lookup_empty    (lookup_empty),
      .pin_start       (pin_start),
      .pin_express     (pin_express),
      .pin_handle      (pin_handle),
      .pin_end         (pin_end),
      .pin_end_express (pin_end_express),
      .word_valid      (word_valid),
      .word_take       (word_take),
      .word_data       (word_data),
      .word_sop        (word_sop),
      .word_eop        (word_eop),
      .word_odd        (word_odd),
      .word_smd        (word_smd),
      .word_frag       (word_frag),
      .word_err        (word_err)
    );

    psfp_merge u_merge (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .word_valid    (word_valid),
      .word_take     (word_take),
      .word_data     (word_data),
      .word_sop      (word_sop),
      .word_eop      (word_eop),
      .word_odd      (word_odd),
      .word_smd      (word_smd),
      .word_frag     (word_frag),
      .word_err      (word_err),
      .accept        (accept),
      .wr_valid      (wr_valid),
      .wr_express    (wr_express),
      .wr_index      (wr_index),
      .wr_data       (wr_data),
      .wr_mask       (wr_mask),
      .wr_last       (wr_last),
      .start_valid   (start_valid),
      .start_express (start_express),
      .end_valid     (end_valid),
      .end_kind      (end_kind),
      .end_express   (end_express),
      .end_code      (end_code),
      .end_length    (end_length)
    );

    psfp_port_buffer #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_buffer (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .accept          (accept),
      .pin_start       (pin_start),
      .pin_express     (pin_express),
      .pin_handle      (pin_handle),
      .pin_end         (pin_end),
      .pin_end_express (pin_end_express),
      .lookup_room     (lookup_room),
      .lookup_empty    (lookup_empty),
      .last_taken      (word_take && word_eop),
      .wr_valid        (wr_valid),
      .wr_express      (wr_express),
      .wr_index        (wr_index),
      .wr_data         (wr_data),
      .wr_mask         (wr_mask),
      .wr_last         (wr_last),
      .start_valid     (start_valid),
      .start_express   (start_express),
      .end_valid       (end_valid),
      .end_kind        (end_kind),
      .end_express     (end_express),
      .end_code        (end_code),
      .end_length      (end_length),
      .gate_q          (gate_q),
      .lk_req          (lk_req[p]),
      .lk_express      (lk_express[p]),
      .lk_handle       (lk_handle[8*p +: 8]),
      .lk_grant        (lk_grant[p]),
      .lk_resp_valid   (lk_resp_valid[p]),
      .lk_resp_express (lk_resp_express),
      .lk_resp_entry   (lk_resp_entry),
      .rq_valid        (rq_valid[p]),
      .rq_take         (rq_take[p]),
      .rq_kind         (rq_kind[p]),
      .rq_express      (rq_express[p]),
      .rq_handle       (rq_handle[8*p +: 8]),
      .rq_length       (rq_length[11*p +: 11]),
      .rq_code         (rq_code[4*p +: 4]),
      .rq_gate_open    (rq_gate_open[p]),
      .rq_entry        (rq_entry[32*p +: 32]),
      .vd_valid        (vd_valid && vd_port == 3'(p)),
      .vd_express      (vd_express),
      .vd_pass         (vd_pass),
      .vd_yellow       (vd_yellow),
      .vrel_valid      (vrel_valid[p]),
      .vrel_express    (vrel_express[p]),
      .vrel_pass       (vrel_pass[p]),
      .vrel_yellow     (vrel_yellow[p]),
      .vrel_grant      (vrel_grant[p]),
      .rd_valid        (rd_valid[p]),
      .rd_data         (rd_data[32*p +: 32]),
      .rd_sof          (rd_sof[p]),
      .rd_eof          (rd_eof[p]),
      .rd_bytes        (rd_bytes[2*p +: 2]),
      .rd_express      (rd_express[p]),
      .rd_credit       (rd_credit[3*p +: 3]),
      .rd_flush        (rd_flush[p]),
      .eof_done        (eof_done[p]),
      .eof_done_preempt (eof_done_preempt[p])
    );
  end

  psfp_lookup u_lookup (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .lk_req          (lk_req),
    .lk_express      (lk_express),
    .lk_handle       (lk_handle),
    .lk_grant        (lk_grant),
    .lk_resp_valid   (lk_resp_valid),
    .lk_resp_express (lk_resp_express),
    .lk_resp_entry   (lk_resp_entry),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata)
  );

  psfp_engine u_engine (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .gate_state   (gate_state),
    .gate_q       (gate_q),
    .rq_valid     (rq_valid),
    .rq_take      (rq_take),
    .rq_kind      (rq_kind),
    .rq_express   (rq_express),
    .rq_handle    (rq_handle),
    .rq_length    (rq_length),
    .rq_code      (rq_code),
    .rq_gate_open (rq_gate_open),
    .rq_entry     (rq_entry),
    .vd_valid     (vd_valid),
    .vd_port      (vd_port),
    .vd_express   (vd_express),
    .vd_pass      (vd_pass),
    .vd_yellow    (vd_yellow),
    .evt_valid    (evt_valid),
    .evt_code     (evt_code),
    .evt_port     (evt_port),
    .evt_handle   (evt_handle),
    .mtr_req      (mtr_req),
    .mtr_write    (mtr_write),
    .mtr_addr     (mtr_addr),
    .mtr_wdata    (mtr_wdata),
    .mtr_ack      (mtr_ack),
    .mtr_rdata    (mtr_rdata),
    .init_done    (init_done),
    .time_now     (time_now)
  );

  psfp_out_gather u_gather (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .rd_sof              (rd_sof),
    .rd_eof              (rd_eof),
    .rd_bytes            (rd_bytes),
    .rd_express          (rd_express),
    .rd_credit           (rd_credit),
    .rd_flush            (rd_flush),
    .eof_done            (eof_done),
    .eof_done_preempt    (eof_done_preempt),
    .vrel_valid          (vrel_valid),
    .vrel_express        (vrel_express),
    .vrel_pass           (vrel_pass),
    .vrel_yellow         (vrel_yellow),
    .vrel_grant          (vrel_grant),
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
    .out_verdict_yellow  (out_verdict_yellow)
  );

  psfp_regs u_regs (
    .clk_reg         (clk_reg),
    .reg_rst_n       (reg_rst_n),
    .core_rst_seen_n (core_rst_seen_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .mtr_req         (mtr_req),
    .mtr_write       (mtr_write),
    .mtr_addr        (mtr_addr),
    .mtr_wdata       (mtr_wdata),
    .mtr_ack         (mtr_ack),
    .mtr_rdata       (mtr_rdata),
    .init_done       (init_done),
    .time_now        (time_now)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'b0;

endmodule
