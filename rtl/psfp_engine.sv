module psfp_engine
  import psfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [31:0]  gate_state,
  output logic [31:0]  gate_q,
  input  logic [7:0]   rq_valid,
  output logic [7:0]   rq_take,
  input  logic [7:0]   rq_kind,
  input  logic [7:0]   rq_express,
  input  logic [63:0]  rq_handle,
  input  logic [87:0]  rq_length,
  input  logic [31:0]  rq_code,
  input  logic [7:0]   rq_gate_open,
  input  logic [255:0] rq_entry,
  output logic         vd_valid,
  output logic [2:0]   vd_port,
  output logic         vd_express,
  output logic         vd_pass,
  output logic         vd_yellow,
  output logic         evt_valid,
  output logic [3:0]   evt_code,
  output logic [2:0]   evt_port,
  output logic [7:0]   evt_handle,
  input  logic         mtr_req,
  input  logic         mtr_write,
  input  logic [8:0]   mtr_addr,
  input  logic [31:0]  mtr_wdata,
  output logic         mtr_ack,
  output logic [31:0]  mtr_rdata,
  output logic         init_done,
  output logic [15:0]  time_now
);

  localparam int STARVE_SLOTS = 16;

  logic [15:0] time_next;

  logic        slot_rst_n;
  logic [4:0]  stage;
  logic        busy;
  logic        start;

  logic [2:0]  last_port;
  logic [2:0]  rank [NUM_PORTS];
  logic [7:0]  frame_grant;
  logic        frame_any;
  logic        take_frame;

  logic        pick_kind;
  logic        pick_express;
  logic [7:0]  pick_handle;
  logic [10:0] pick_length;
  logic [3:0]  pick_code;
  logic        pick_gate_open;
  logic [31:0] pick_entry;
  logic [2:0]  pick_port;

  logic [7:0]  init_count;
  logic [7:0]  refresh_timer;
  logic        refresh_due;
  logic [6:0]  refresh_meter;
  logic        mtr_taken;
  logic [4:0]  mtr_wait;
  logic [4:0]  refresh_wait;
  logic        mtr_ready;
  logic        refresh_ready;

  logic        special_valid;
  logic        special_first;
  logic        special_init;
  logic        special_mtr;
  logic        special_refresh;
  logic [6:0]  special_meter;
  logic [6:0]  start_meter;

  logic        slot_frame;
  logic        slot_event;
  logic        slot_mtr;
  logic        slot_update;
  logic        slot_init;
  logic        slot_read;
  logic        slot_write;
  logic [2:0]  slot_port;
  logic        slot_express;
  logic [7:0]  slot_handle;
  logic [10:0] slot_length;
  logic [3:0]  slot_code;
  logic        slot_gate_open;
  logic [10:0] slot_max_sdu;
  logic        slot_sdu_en;
  logic        slot_gate_en;
  logic        slot_meter_en;
  logic [6:0]  slot_meter;
  logic [15:0] slot_time;

  logic [3:0]  check_code;

  logic        judge_frame;
  logic        judge_event;
  logic        judge_mtr;
  logic        judge_metered;
  logic        judge_fail;
  logic [3:0]  judge_code;
  logic [2:0]  judge_port;
  logic        judge_express;
  logic [7:0]  judge_handle;
  logic [10:0] judge_length;

  logic        green;
  logic        yellow;
  logic        red;

  logic        event_valid;
  logic [3:0]  event_code;
  logic [2:0]  event_port;
  logic [7:0]  event_handle;

  logic [5:0]  unused_entry;

  // gate states
  always_ff @(posedge clk) begin
    gate_q <= gate_state;
  end

  // time counter
  assign time_next = time_now + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_next;
    end
  end

  // slot pipeline, stage[k] high in cycle S+k of a slot started at S
  assign busy = |stage[2:0];

  // The slot state that decodes the meter table writes is reset
  // synchronously, an edge after rst_n falls, so that a core reset can
  // change the table write inputs only at a clock edge.
  always_ff @(posedge clk) begin
    slot_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!slot_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], start};
    end
  end

  // frame round robin from the port after the one served last
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rank[p] = 3'(p) - last_port - 3'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      frame_grant[p] = rq_valid[p];
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (rank[q] < rank[p]) begin
          frame_grant[p] = frame_grant[p] & ~rq_valid[q];
        end
      end
    end
  end

  assign frame_any = |rq_valid;

  // slot choice
  assign take_frame = frame_any & ~special_first;
  assign start = ~busy & (take_frame | special_valid);

  always_comb begin
    pick_kind = 1'b0;
    pick_express = 1'b0;
    pick_handle = '0;
    pick_length = '0;
    pick_code = '0;
    pick_gate_open = 1'b0;
    pick_entry = '0;
    pick_port = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick_kind = pick_kind | (frame_grant[p] & rq_kind[p]);
      pick_express = pick_express | (frame_grant[p] & rq_express[p]);
      pick_handle = pick_handle | ({8{frame_grant[p]}} & rq_handle[8*p +: 8]);
      pick_length = pick_length | ({11{frame_grant[p]}} & rq_length[11*p +: 11]);
      pick_code = pick_code | ({4{frame_grant[p]}} & rq_code[4*p +: 4]);
      pick_gate_open = pick_gate_open | (frame_grant[p] & rq_gate_open[p]);
      pick_entry = pick_entry | ({32{frame_grant[p]}} & rq_entry[32*p +: 32]);
      pick_port = pick_port | ({3{frame_grant[p]}} & 3'(p));
    end
  end

  assign start_meter = take_frame ? pick_entry[FLT_METER_LSB +: 7] : special_meter;
  assign rq_take = (start & take_frame) ? frame_grant : 8'b0;
  assign unused_entry = pick_entry[31:26];

  // register accesses and refreshes
  assign mtr_ready = init_done & mtr_req & ~mtr_taken;
  assign refresh_ready = init_done & refresh_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= 3'd7;
      init_count <= '0;
      init_done <= 1'b0;
      refresh_timer <= '0;
      refresh_due <= 1'b0;
      refresh_meter <= '0;
      mtr_taken <= 1'b0;
      mtr_wait <= '0;
      refresh_wait <= '0;
    end else begin
      if (start & take_frame) begin
        last_port <= pick_port;
      end

      if (start & special_init & ~take_frame) begin
        init_count <= init_count + 8'd1;
      end

      if (init_count[7] & ~busy) begin
        init_done <= 1'b1;
      end

      if (init_done) begin
        refresh_timer <= refresh_timer + 8'd1;
      end

      if (start & special_refresh & ~take_frame) begin
        refresh_due <= 1'b0;
        refresh_meter <= refresh_meter + 7'd1;
      end else if (init_done & (&refresh_timer)) begin
        refresh_due <= 1'b1;
      end

      if (start & special_mtr & ~take_frame) begin
        mtr_taken <= 1'b1;
      end else if (~mtr_req) begin
        mtr_taken <= 1'b0;
      end

      if (~mtr_ready | (start & special_mtr & ~take_frame)) begin
        mtr_wait <= '0;
      end else if (start & (mtr_wait < 5'(STARVE_SLOTS))) begin
        mtr_wait <= mtr_wait + 5'd1;
      end

      if (~refresh_ready | (start & special_refresh & ~take_frame)) begin
        refresh_wait <= '0;
      end else if (start & (refresh_wait < 5'(STARVE_SLOTS))) begin
        refresh_wait <= refresh_wait + 5'd1;
      end
    end
  end

  // The special choice is registered a cycle ahead so that only the frame
  // requests lie on the path from the slot choice into the meter read address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      special_valid <= 1'b0;
      special_first <= 1'b1;
      special_init <= 1'b0;
      special_mtr <= 1'b0;
      special_refresh <= 1'b0;
      special_meter <= '0;
    end else begin
      special_init <= 1'b0;
      special_mtr <= 1'b0;
      special_refresh <= 1'b0;
      if (~init_done) begin
        special_valid <= ~init_count[7];
        special_first <= 1'b1;
        special_init <= ~init_count[7];
        special_meter <= init_count[6:0];
      end else if (mtr_ready & (mtr_wait == 5'(STARVE_SLOTS))) begin
        special_valid <= 1'b1;
        special_first <= 1'b1;
        special_mtr <= 1'b1;
        special_meter <= mtr_addr[8:2];
      end else if (refresh_ready & (refresh_wait == 5'(STARVE_SLOTS))) begin
        special_valid <= 1'b1;
        special_first <= 1'b1;
        special_refresh <= 1'b1;
        special_meter <= refresh_meter;
      end else if (mtr_ready) begin
        special_valid <= 1'b1;
        special_first <= 1'b0;
        special_mtr <= 1'b1;
        special_meter <= mtr_addr[8:2];
      end else begin
        special_valid <= refresh_ready;
        special_first <= 1'b0;
        special_refresh <= refresh_ready;
        special_meter <= refresh_meter;
      end
    end
  end

  // slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_frame <= 1'b0;
      slot_event <= 1'b0;
      slot_mtr <= 1'b0;
    end else if (start) begin
      slot_frame <= take_frame & (pick_kind == REQ_FRAME);
      slot_event <= take_frame & (pick_kind == REQ_EVENT);
      slot_mtr <= ~take_frame & special_mtr;
    end
  end

  // meter commands
  always_ff @(posedge clk) begin
    if (!slot_rst_n) begin
      slot_update <= 1'b0;
      slot_init <= 1'b0;
      slot_read <= 1'b0;
      slot_write <= 1'b0;
    end else if (start) begin
      slot_update <= take_frame ? ((pick_kind == REQ_FRAME) & pick_entry[FLT_METER_EN])
                                : (special_refresh | (special_mtr & mtr_write));
      slot_init <= ~take_frame & special_init;
      slot_read <= ~take_frame & special_mtr & ~mtr_write;
      slot_write <= ~take_frame & special_mtr & mtr_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_port <= pick_port;
      slot_express <= pick_express;
      slot_handle <= pick_handle;
      slot_length <= pick_length;
      slot_code <= pick_code;
      slot_gate_open <= pick_gate_open;
      slot_max_sdu <= pick_entry[FLT_SDU_LSB +: 11];
      slot_sdu_en <= pick_entry[FLT_SDU_EN];
      slot_gate_en <= pick_entry[FLT_GATE_EN];
      slot_meter_en <= pick_entry[FLT_METER_EN];
      slot_meter <= start_meter;
      slot_time <= time_next;
    end
  end

  // checks in order: request error, max SDU, gate
  always_comb begin
    if (slot_code != EVT_NONE) begin
      check_code = slot_code;
    end else if (slot_sdu_en & (slot_length > slot_max_sdu)) begin
      check_code = EVT_MAX_SDU;
    end else if (slot_gate_en & ~slot_gate_open) begin
      check_code = EVT_GATE_CLOSED;
    end else begin
      check_code = EVT_NONE;
    end
  end

  // judgement, held from S+1 to S+5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_frame <= 1'b0;
      judge_event <= 1'b0;
      judge_mtr <= 1'b0;
    end else if (stage[0]) begin
      judge_frame <= slot_frame;
      judge_event <= slot_event;
      judge_mtr <= slot_mtr;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      judge_metered <= slot_frame & slot_meter_en;
      judge_fail <= check_code != EVT_NONE;
      judge_code <= slot_event ? slot_code : check_code;
      judge_port <= slot_port;
      judge_express <= slot_express;
      judge_handle <= slot_handle;
      judge_length <= (slot_frame & (check_code == EVT_NONE)) ? slot_length : 11'd0;
    end
  end

  // meter pipeline and table
  psfp_meter u_meter (
    .clk         (clk),
    .test_mode   (test_mode),
    .start       (start),
    .start_meter (start_meter),
    .stage       (stage),
    .update      (slot_update),
    .init        (slot_init),
    .read        (slot_read),
    .write       (slot_write),
    .meter       (slot_meter),
    .slot_time   (slot_time),
    .word        (mtr_addr[1:0]),
    .wdata       (mtr_wdata),
    .length      (judge_length),
    .green       (green),
    .yellow      (yellow),
    .rdata       (mtr_rdata)
  );

  assign red = judge_metered & ~judge_fail & (judge_length != 11'd0) & ~green & ~yellow;

  // verdict, event and register acknowledge at S+5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
      event_valid <= 1'b0;
      mtr_ack <= 1'b0;
    end else begin
      vd_valid <= stage[4] & judge_frame;
      event_valid <= stage[4] & ((judge_frame & (judge_fail | red)) | (judge_event & (judge_code != EVT_NONE)));
      mtr_ack <= stage[4] & judge_mtr;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      vd_port <= judge_port;
      vd_express <= judge_express;
      vd_pass <= ~judge_fail & ~red;
      vd_yellow <= ~judge_fail & judge_metered & yellow;
      event_code <= red ? EVT_RED : judge_code;
      event_port <= judge_port;
      event_handle <= judge_handle;
    end
  end

  // counter events at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_code <= '0;
      evt_port <= '0;
      evt_handle <= '0;
    end else begin
      evt_valid <= event_valid;
      if (event_valid) begin
        evt_code <= event_code;
        evt_port <= event_port;
        evt_handle <= event_handle;
      end
    end
  end

endmodule
