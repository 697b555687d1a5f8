module psfp_buffer_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_start,
  input  logic        pin_express,
  input  logic [7:0]  pin_handle,
  input  logic        pin_end,
  input  logic        pin_end_express,
  output logic        lookup_room,
  output logic        lookup_empty,
  input  logic        start_valid,
  input  logic        end_valid,
  input  logic [1:0]  end_kind,
  input  logic        end_express,
  input  logic [3:0]  end_code,
  input  logic [10:0] end_length,
  input  logic        last_taken,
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
  localparam int METER_BITS = ENTRY_BITS - FLT_METER_LSB;

  localparam logic [1:0] TARGET_FRAME   = 2'd0;
  localparam logic [1:0] TARGET_REQUEST = 2'd1;
  localparam logic [1:0] TARGET_DISCARD = 2'd2;
  localparam logic [1:0] TARGET_START   = 2'd3;

  // reception registers, index 1 is the express class
  logic [7:0]            frame_handle      [2];
  logic [ENTRY_BITS-1:0] frame_entry       [2];
  logic [1:0]            frame_entry_valid;
  logic                  frame_lookup      [2];

  // lookups in order of first words at the pins
  logic                  lookup_express [2];
  logic [7:0]            lookup_handle  [2];
  logic [1:0]            lookup_target  [2];
  logic [1:0]            lookup_slot    [2];
  logic                  lookup_head;
  logic                  lookup_tail;
  logic                  lookup_issue;
  logic                  start_slot;
  logic [1:0]            lookup_count;
  logic [1:0]            lookup_open;

  // entries that arrived before their frame's start
  logic [1:0]            early_count;
  logic [ENTRY_BITS-1:0] early_entry;
  logic [METER_BITS-1:0] early_meter;
  logic [ENTRY_BITS-1:0] early_head;

  // gate bits of last words at the pins
  logic [1:0]            last_seen;
  logic [1:0]            last_express;
  logic                  last_done;
  logic                  last_gate;
  logic [2:0]            gate_bit;
  logic [1:0]            gate_count;
  logic [1:0]            gate_slot;
  logic                  gate_push;
  logic                  gate_pop;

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
  logic                  response_start;
  logic                  start_ready;
  logic [ENTRY_BITS-1:0] start_entry;
  logic                  start_lookup;
  logic                  start_express;
  logic [7:0]            start_handle;
  logic [7:0]            ended_handle;
  logic                  ended_ready;
  logic [ENTRY_BITS-1:0] ended_entry;
  logic                  ended_pending;
  logic                  lookup_push;
  logic                  lookup_pop;
  logic [1:0]            lookup_count_next;
  logic                  early_push;
  logic                  early_pop;
  logic [1:0]            early_count_next;
  logic [2:0]            held_next;
  logic                  request_push;
  logic                  request_pop;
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
  assign response_start  = response_done && response_target == TARGET_START;
  assign unused_reserved = ^lk_resp_entry[31:ENTRY_BITS];

  always_comb begin
    response_frame = 2'b00;
    if (response_done && response_target == TARGET_FRAME) begin
      response_frame[lk_resp_express] = 1'b1;
    end
  end

  // the frame that starts in this cycle
  // it is the oldest one held since the pins, so its entry is the first early one, or arrives now, or its
  // lookup is the first still waiting for a start
  assign start_ready  = early_count != 2'd0 || response_start;
  assign start_entry  = early_count != 2'd0 ? early_head : response_entry;
  assign start_lookup = lookup_target[lookup_head] == TARGET_START ? lookup_head : !lookup_head;

  // Starts come in the order of first words at the pins, and a slot is written again only after its frame
  // has started, so the class and handle of the starting frame are still in the slot of the lookup queue.
  assign start_express = lookup_express[start_slot];
  assign start_handle  = lookup_handle[start_slot];

  // the frame that ends in this cycle
  // A frame ends at the latest in the cycle of the next start of its class, so its lookup is still the
  // one that frame_lookup names. The merge unit never starts and ends one frame in the same cycle.
  assign ended_handle  = frame_handle[end_class];
  assign ended_ready   = frame_entry_valid[end_class] || response_frame[end_class];
  assign ended_entry   = frame_entry_valid[end_class] ? frame_entry[end_class] : response_entry;
  assign ended_pending = frame_ends && !ended_ready;

  // queue moves
  assign lookup_push  = pin_start;
  assign lookup_pop   = response_done;
  assign early_push   = response_start && !(start_valid && early_count == 2'd0);
  assign early_pop    = start_valid && early_count != 2'd0;
  assign request_push = end_valid;
  assign request_pop  = rq_take;

  // frames held since the pins
  // A frame is held until it has both its start and its entry. The lane takes no first word that would
  // make three, so that every lookup reads the table in time.
  assign lookup_count_next = lookup_count + 2'(lookup_push) - 2'(lookup_pop);
  assign early_count_next  = early_count + 2'(early_push) - 2'(early_pop);
  assign held_next         = {1'b0, lookup_count_next} + {1'b0, early_count_next};
  assign lookup_room       = held_next <= 3'd1;
  assign lookup_empty      = held_next == 3'd0;

  assign lk_req     = lookup_open != 2'd0;
  assign lk_express = lookup_express[lookup_issue];
  assign lk_handle  = lookup_handle[lookup_issue];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_head  <= 1'b0;
      lookup_tail  <= 1'b0;
      lookup_issue <= 1'b0;
      start_slot   <= 1'b0;
      lookup_count <= 2'd0;
      lookup_open  <= 2'd0;
    end else begin
      if (lookup_push) begin
        lookup_tail <= !lookup_tail;
      end
      if (lookup_pop) begin
        lookup_head <= !lookup_head;
      end
      if (lk_grant) begin
        lookup_issue <= !lookup_issue;
      end
      if (start_valid) begin
        start_slot <= !start_slot;
      end
      lookup_count <= lookup_count_next;
      lookup_open  <= lookup_open + 2'(lookup_push) - 2'(lk_grant);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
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
      if (start_valid && !start_ready) begin
        lookup_target[start_lookup] <= TARGET_FRAME;
      end
      if (lookup_push) begin
        lookup_target[lookup_tail] <= TARGET_START;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_push) begin
      lookup_express[lookup_tail] <= pin_express;
      lookup_handle[lookup_tail]  <= pin_handle;
    end
  end

  // early entries
  // When a second one arrives, the older frame still waits at the lane head with at most one word between
  // it and the newer first word. It is a runt or cut short, so it ends in error and needs only its meter.
  assign early_head = early_count == 2'd2 ? {early_meter, FLT_METER_LSB'(0)} : early_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count <= 2'd0;
    end else begin
      early_count <= early_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (early_push) begin
      early_entry <= response_entry;
    end
    if (early_push && early_count == 2'd1 && !early_pop) begin
      early_meter <= early_entry[ENTRY_BITS-1:FLT_METER_LSB];
    end
  end

  // reception registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_entry_valid <= 2'b00;
    end else begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        if (start_valid && start_express == class_index[0]) begin
          frame_entry_valid[class_index] <= start_ready;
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
        frame_lookup[class_index] <= start_lookup;
        frame_entry[class_index]  <= start_entry;
      end else if (response_frame[class_index]) begin
        frame_entry[class_index] <= response_entry;
      end
    end
  end

  // gate bits of last words, sampled at edge 2
  // Unless a last word ends a runt, its frame started 31 words earlier and is in the reception register of
  // its class with its entry, and no later start of the class gets there before edge 4. Every word taken
  // with mac_eop pops a bit, also where no end follows, so that the queue keeps step with the lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seen  <= 2'b00;
      last_done  <= 1'b0;
      gate_count <= 2'd0;
    end else begin
      last_seen  <= {last_seen[0], pin_end};
      last_done  <= last_taken;
      gate_count <= gate_count + 2'(gate_push) - 2'(gate_pop);
    end
  end

  always_ff @(posedge clk) begin
    last_express <= {last_express[0], pin_end_express};
  end

  assign last_gate = gate_q[frame_entry[last_express[1]][FLT_GATE_LSB +: 5]];
  assign gate_pop  = last_done && gate_count != 2'd0;
  assign gate_push = last_seen[1] && !(last_done && gate_count == 2'd0);
  assign gate_slot = gate_count - 2'(gate_pop);

  always_ff @(posedge clk) begin
    if (gate_pop) begin
      gate_bit[1:0] <= gate_bit[2:1];
    end
    if (gate_push) begin
      gate_bit[gate_slot] <= last_gate;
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
      // an end without a last word is an error, and the engine then never reads the gate
      request_gate[request_tail]    <= gate_count != 2'd0 ? gate_bit[0] : last_gate;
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

  // Room for two more ends, since two words can be on their way from the merge unit. The count
  // alone decides it, one entry early when nothing is pushed, because the push terms put the
  // merge unit's end registers and this unit on the port's accept path across the die.
  assign room = request_count <= 3'd1;

endmodule
