module psfp_buffer_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_valid,
  input  logic        start_express,
  input  logic [7:0]  start_handle,
  input  logic        end_valid,
  input  logic [1:0]  end_kind,
  input  logic        end_express,
  input  logic [3:0]  end_code,
  input  logic [10:0] end_length,
  input  logic        end_same_frame,
  input  logic [31:0] gate_q,
  output logic        lk_req,
  output logic        lk_express,
  output logic [7:0]  lk_handle,
  input  logic        lk_grant,
  input  logic        lk_resp_valid,
  input  logic        lk_resp_express,
  input  logic [31:0] lk_resp_entry,
  output logic        rq_valid,
  input  logic        rq_take,
  output logic        rq_kind,
  output logic        rq_express,
  output logic [7:0]  rq_handle,
  output logic [10:0] rq_length,
  output logic [3:0]  rq_code,
  output logic        rq_gate_open,
  output logic [31:0] rq_entry,
  output logic        room
);

  import psfp_pkg::*;

  localparam int ENTRY_BITS = FLT_METER_EN + 1;

  localparam logic [1:0] TARGET_FRAME   = 2'd0;
  localparam logic [1:0] TARGET_REQUEST = 2'd1;
  localparam logic [1:0] TARGET_DISCARD = 2'd2;

  // reception registers, index 1 is the express class
  logic [7:0]            frame_handle      [2];
  logic [ENTRY_BITS-1:0] frame_entry       [2];
  logic [1:0]            frame_entry_valid;
  logic [1:0]            frame_lookup      [2];

  // lookups in order of frame start
  logic                  lookup_express [4];
  logic [7:0]            lookup_handle  [4];
  logic [1:0]            lookup_target  [4];
  logic [1:0]            lookup_slot    [4];
  logic [1:0]            lookup_head;
  logic [1:0]            lookup_tail;
  logic [2:0]            lookup_count;
  logic                  lookup_busy;

  // engine requests in order of arrival
  logic                  request_kind    [4];
  logic                  request_express [4];
  logic [7:0]            request_handle  [4];
  logic [10:0]           request_length  [4];
  logic [3:0]            request_code    [4];
  logic                  request_gate    [4];
  logic [ENTRY_BITS-1:0] request_entry   [4];
  logic [3:0]            request_ready;
  logic [1:0]            request_head;
  logic [1:0]            request_tail;
  logic [2:0]            request_count;

  logic                  end_frame;
  logic                  end_kill;
  logic                  end_event;
  logic                  end_class;
  logic                  frame_ends;
  logic                  response_done;
  logic [1:0]            response_target;
  logic [1:0]            response_slot;
  logic [ENTRY_BITS-1:0] response_entry;
  logic [1:0]            response_frame;
  logic [7:0]            ended_handle;
  logic                  ended_ready;
  logic [ENTRY_BITS-1:0] ended_entry;
  logic                  ended_pending;
  logic                  lookup_push;
  logic                  lookup_pop;
  logic                  request_push;
  logic                  request_pop;
  logic [1:0]            push_target;
  logic                  unused_reserved;

  assign end_frame  = end_valid && end_kind == END_FRAME;
  assign end_kill   = end_valid && end_kind == END_KILL;
  assign end_event  = end_valid && end_kind == END_EVENT;
  assign end_class  = end_frame && end_express;
  assign frame_ends = end_frame || end_kill;

  // lookup responses
  assign response_done   = lk_resp_valid;
  assign response_target = lookup_target[lookup_head];
  assign response_slot   = lookup_slot[lookup_head];
  assign response_entry  = lk_resp_entry[ENTRY_BITS-1:0];
  assign unused_reserved = ^lk_resp_entry[31:ENTRY_BITS];

  always_comb begin
    response_frame = 2'b00;
    if (response_done && response_target == TARGET_FRAME) begin
      response_frame[lk_resp_express] = 1'b1;
    end
  end

  // the frame that ends in this cycle
  // a frame ends at the latest in the cycle of the next start of its class, so its lookup is
  // still the one that frame_lookup names
  assign ended_handle  = end_same_frame ? start_handle : frame_handle[end_class];
  assign ended_ready   = !end_same_frame && (frame_entry_valid[end_class] || response_frame[end_class]);
  assign ended_entry   = frame_entry_valid[end_class] ? frame_entry[end_class] : response_entry;
  assign ended_pending = frame_ends && !end_same_frame && !ended_ready;

  // queue moves
  assign lookup_push  = start_valid && !(end_same_frame && end_kill);
  assign lookup_pop   = response_done;
  assign request_push = end_valid;
  assign request_pop  = rq_take;
  assign push_target  = (end_same_frame && end_frame) ? TARGET_REQUEST : TARGET_FRAME;

  assign lk_req     = lookup_count != 3'd0 && !lookup_busy;
  assign lk_express = lookup_express[lookup_head];
  assign lk_handle  = lookup_handle[lookup_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_head  <= 2'd0;
      lookup_tail  <= 2'd0;
      lookup_count <= 3'd0;
      lookup_busy  <= 1'b0;
    end else begin
      if (lookup_push) begin
        lookup_tail <= lookup_tail + 2'd1;
      end
      if (lookup_pop) begin
        lookup_head <= lookup_head + 2'd1;
      end
      lookup_count <= lookup_count + 3'(lookup_push) - 3'(lookup_pop);
      if (lk_grant) begin
        lookup_busy <= 1'b1;
      end else if (lookup_pop) begin
        lookup_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        lookup_target[slot] <= TARGET_DISCARD;
        lookup_slot[slot]   <= 2'd0;
      end
    end else begin
      // a frame that leaves its reception register hands its lookup on or gives it up
      if (ended_pending && end_frame) begin
        lookup_target[frame_lookup[end_class]] <= TARGET_REQUEST;
        lookup_slot[frame_lookup[end_class]]   <= request_tail;
      end
      if (ended_pending && end_kill) begin
        lookup_target[frame_lookup[0]] <= TARGET_DISCARD;
      end
      if (lookup_push) begin
        lookup_target[lookup_tail] <= push_target;
        lookup_slot[lookup_tail]   <= request_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_push) begin
      lookup_express[lookup_tail] <= start_express;
      lookup_handle[lookup_tail]  <= start_handle;
    end
  end

  // reception registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_entry_valid <= 2'b00;
    end else begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        if (start_valid && start_express == class_index[0]) begin
          frame_entry_valid[class_index] <= 1'b0;
        end else if (response_frame[class_index]) begin
          frame_entry_valid[class_index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (start_valid && start_express == class_index[0]) begin
        frame_handle[class_index] <= start_handle;
        frame_lookup[class_index] <= lookup_tail;
      end
      if (response_frame[class_index]) begin
        frame_entry[class_index] <= response_entry;
      end
    end
  end

  // request queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_head  <= 2'd0;
      request_tail  <= 2'd0;
      request_count <= 3'd0;
      request_ready <= 4'b0000;
    end else begin
      if (request_push) begin
        request_tail <= request_tail + 2'd1;
      end
      if (request_pop) begin
        request_head <= request_head + 2'd1;
      end
      request_count <= request_count + 3'(request_push) - 3'(request_pop);
      if (response_done && response_target == TARGET_REQUEST) begin
        request_ready[response_slot] <= 1'b1;
      end
      if (request_push) begin
        request_ready[request_tail] <= !end_frame || ended_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_done && response_target == TARGET_REQUEST) begin
      request_entry[response_slot] <= response_entry;
    end
    if (request_push) begin
      request_kind[request_tail]    <= end_frame ? REQ_FRAME : REQ_EVENT;
      request_express[request_tail] <= end_class || (end_event && end_express);
      request_handle[request_tail]  <= end_event ? 8'd0 : ended_handle;
      request_length[request_tail]  <= end_length;
      request_code[request_tail]    <= end_code;
      request_entry[request_tail]   <= ended_entry;
      // a frame whose entry comes late ended in error, and the engine then never reads the gate
      request_gate[request_tail]    <= ended_ready && gate_q[ended_entry[FLT_GATE_LSB +: 5]];
    end
  end

  assign rq_valid     = request_count != 3'd0 && request_ready[request_head];
  assign rq_kind      = request_kind[request_head];
  assign rq_express   = request_express[request_head];
  assign rq_handle    = request_handle[request_head];
  assign rq_length    = request_length[request_head];
  assign rq_code      = request_code[request_head];
  assign rq_gate_open = request_gate[request_head];
  assign rq_entry     = {{(32 - ENTRY_BITS){1'b0}}, request_entry[request_head]};

  // Room for two more starts and ends, since two words can be on their way from the merge unit.
  // The counts alone decide it, one entry early when nothing is pushed, because the push terms put
  // the merge unit's end registers and this unit on the port's accept path across the die.
  assign room = request_count <= 3'd1 && lookup_count <= 3'd1;

endmodule
