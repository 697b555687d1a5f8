module psfp_port_buffer #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        accept,
  input  logic        pin_start,
  input  logic        pin_express,
  input  logic [7:0]  pin_handle,
  input  logic        pin_end,
  input  logic        pin_end_express,
  output logic        lookup_room,
  output logic        lookup_empty,
  input  logic        last_taken,
  input  logic        wr_valid,
  input  logic        wr_express,
  input  logic [8:0]  wr_index,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,
  input  logic        wr_last,
  input  logic        start_valid,
  input  logic        start_express,
  input  logic        end_valid,
  input  logic [1:0]  end_kind,
  input  logic        end_express,
  input  logic [3:0]  end_code,
  input  logic [10:0] end_length,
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
  input  logic        vd_valid,
  input  logic        vd_express,
  input  logic        vd_pass,
  input  logic        vd_yellow,
  output logic        vrel_valid,
  output logic        vrel_express,
  output logic        vrel_pass,
  output logic        vrel_yellow,
  input  logic        vrel_grant,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_sof,
  output logic        rd_eof,
  output logic [1:0]  rd_bytes,
  output logic        rd_express,
  input  logic [2:0]  rd_credit,
  output logic        rd_flush,
  input  logic        eof_done,
  input  logic        eof_done_preempt
);

  import psfp_pkg::*;

  localparam int SLOT_BITS  = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam logic [SLOT_BITS-1:0]  LAST_SLOT   = SLOT_BITS'(QUEUE_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] QUEUE_LIMIT = COUNT_BITS'(QUEUE_DEPTH - 2);
  localparam logic [8:0]            LAST_WORD   = 9'd511;

  // used words allowed in each region before accept falls, see the margins below
  localparam logic [5:0] EXPRESS_LIMIT      = 6'(EXPRESS_WORDS - 4);
  localparam logic [9:0] PREEMPTABLE_STRICT = 10'(PREEMPTABLE_WORDS - 6);
  localparam logic [9:0] PREEMPTABLE_LOOSE  = 10'(PREEMPTABLE_WORDS - 4);

  // a beat takes four slots of the gather unit, which has one more for the next beat's first word
  localparam logic [3:0] GATHER_SLOTS = 4'd5;

  typedef enum logic [1:0] {
    READ_WAIT,
    READ_HEADER,
    READ_OFFER,
    READ_DATA
  } read_state_t;

  function automatic logic [8:0] region_add(input logic [8:0] address, input logic [8:0] offset);
    logic [9:0] sum;
    sum = {1'b0, address} + {1'b0, offset};
    region_add = sum[9] ? sum[8:0] + PREEMPTABLE_BASE : sum[8:0];
  endfunction

  function automatic logic [8:0] region_next(input logic [8:0] address);
    region_next = address == LAST_WORD ? PREEMPTABLE_BASE : address + 9'd1;
  endfunction

  // header and data words of a preemptable frame
  function automatic logic [8:0] frame_span(input logic [10:0] length);
    frame_span = 9'((length + 11'd7) >> 2);
  endfunction

  function automatic logic [8:0] frame_words(input logic [10:0] length);
    frame_words = 9'((length + 11'd3) >> 2);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_next(input logic [SLOT_BITS-1:0] slot);
    slot_next = slot == LAST_SLOT ? '0 : slot + 1'b1;
  endfunction

  // frame boundaries
  logic                  express_start;
  logic                  preempt_start;
  logic                  end_frame;
  logic                  end_kill;
  logic                  express_end;
  logic                  preempt_end;
  logic                  express_end_same;
  logic                  preempt_end_same;
  logic                  express_receiving;
  logic                  preempt_receiving;
  logic                  request_room;

  // express ring
  logic [5:0]            express_write_pointer;
  logic [5:0]            express_read_pointer;
  logic                  express_write;
  logic                  express_cut;
  logic [5:0]            express_used;

  // preemptable region
  logic [8:0]            frame_header;
  logic [8:0]            frame_base;
  logic [8:0]            frame_extent;
  logic [8:0]            region_top;
  logic [8:0]            region_read;
  logic                  preempt_write;
  logic [8:0]            preempt_write_address;
  logic [8:0]            ended_header;
  logic [8:0]            ended_top;
  logic [8:0]            region_top_next;
  logic [8:0]            frame_header_next;
  logic [8:0]            frame_base_next;
  logic [8:0]            frame_extent_next;
  logic [9:0]            region_distance;
  logic [9:0]            region_used;

  // express descriptors
  logic [5:0]            express_end_address [QUEUE_DEPTH];
  logic [1:0]            express_end_bytes   [QUEUE_DEPTH];
  logic                  express_filler      [QUEUE_DEPTH];
  logic                  express_pass        [QUEUE_DEPTH];
  logic                  express_yellow      [QUEUE_DEPTH];
  logic [SLOT_BITS-1:0]  express_head;
  logic [SLOT_BITS-1:0]  express_tail;
  logic [SLOT_BITS-1:0]  express_judge;
  logic [COUNT_BITS-1:0] express_count;
  logic [COUNT_BITS-1:0] express_judged;
  logic                  express_push;
  logic                  express_verdict;
  logic                  express_release;

  // preemptable descriptors
  logic [10:0]           preempt_length [QUEUE_DEPTH];
  logic                  preempt_pass   [QUEUE_DEPTH];
  logic                  preempt_yellow [QUEUE_DEPTH];
  logic [SLOT_BITS-1:0]  preempt_head;
  logic [SLOT_BITS-1:0]  preempt_tail;
  logic [SLOT_BITS-1:0]  preempt_judge;
  logic [COUNT_BITS-1:0] preempt_count;
  logic [COUNT_BITS-1:0] preempt_judged;
  logic [8:0]            preempt_header;
  logic                  preempt_push;
  logic                  preempt_verdict;
  logic                  preempt_pop;
  logic                  header_write;
  logic [31:0]           header_word;
  logic                  take_stored;
  logic                  take_direct;
  logic [4:0]            headers_ready;

  // memory ports
  logic                  memory_write;
  logic [8:0]            memory_write_address;
  logic [31:0]           memory_write_data;
  logic [3:0]            memory_write_mask;
  logic                  memory_read;
  logic [8:0]            memory_read_address;
  logic [31:0]           memory_data;

  // read side
  read_state_t           read_state;
  logic                  express_hold;
  logic                  express_sent;
  logic                  preempt_sent;
  logic                  express_first;
  logic [8:0]            preempt_left;
  logic                  preempt_first;
  logic [2:0]            preempt_held;
  logic [2:0]            preempt_gone;
  logic [8:0]            preempt_fetch;
  logic [8:0]            region_fetch;
  logic                  offer_pass;
  logic                  offer_yellow;
  logic [10:0]           offer_length;
  logic [1:0]            beat_words;
  logic [1:0]            beat_fill;
  logic                  beat_express;
  logic [3:0]            slots_used;
  logic [3:0]            slots_held;
  logic                  slot_ready;
  logic                  express_at_end;
  logic                  express_filler_due;
  logic                  express_due;
  logic                  read_express;
  logic                  read_preempt;
  logic                  read_header;
  logic                  read_any;
  logic                  read_sof;
  logic                  read_eof;
  logic [1:0]            read_bytes;
  logic                  issue_data;
  logic                  issue_header;
  logic                  issue_sof;
  logic                  issue_eof;
  logic [1:0]            issue_bytes;
  logic                  issue_express;
  logic                  capture_header;

  // verdict offers
  logic                  express_offer_stored;
  logic                  express_offer_direct;
  logic                  express_offer;
  logic                  preempt_direct_ready;
  logic                  preempt_offer;
  logic                  preempt_offer_pass;
  logic                  preempt_offer_yellow;
  logic [10:0]           preempt_offer_length;
  logic                  preempt_release;

  // accept
  logic                  region_room;
  logic                  express_room;
  logic                  queue_room;

  // frame boundaries from the merge unit
  assign express_start    = start_valid && start_express;
  assign preempt_start    = start_valid && !start_express;
  assign end_frame        = end_valid && end_kind == END_FRAME;
  assign end_kill         = end_valid && end_kind == END_KILL;
  assign express_end      = end_frame && end_express;
  assign preempt_end      = (end_frame && !end_express) || end_kill;
  assign express_end_same = express_end && express_start && !express_receiving;
  assign preempt_end_same = preempt_end && preempt_start && !preempt_receiving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      express_receiving <= 1'b0;
      preempt_receiving <= 1'b0;
    end else begin
      if (express_start) begin
        express_receiving <= !express_end_same;
      end else if (express_end) begin
        express_receiving <= 1'b0;
      end
      if (preempt_start) begin
        preempt_receiving <= !preempt_end_same;
      end else if (preempt_end) begin
        preempt_receiving <= 1'b0;
      end
    end
  end

  // reception registers, lookups and engine requests
  psfp_buffer_request u_request (
    .clk             (clk),
    .rst_n           (rst_n),
    .pin_start       (pin_start),
    .pin_express     (pin_express),
    .pin_handle      (pin_handle),
    .pin_end         (pin_end),
    .pin_end_express (pin_end_express),
    .lookup_room     (lookup_room),
    .lookup_empty    (lookup_empty),
    .start_valid     (start_valid),
    .end_valid       (end_valid),
    .end_kind        (end_kind),
    .end_express     (end_express),
    .end_code        (end_code),
    .end_length      (end_length),
    .last_taken      (last_taken),
    .gate_q          (gate_q),
    .lk_req          (lk_req),
    .lk_express      (lk_express),
    .lk_handle       (lk_handle),
    .lk_grant        (lk_grant),
    .lk_resp_valid   (lk_resp_valid),
    .lk_resp_express (lk_resp_express),
    .lk_resp_entry   (lk_resp_entry),
    .rq_valid        (rq_valid),
    .rq_take         (rq_take),
    .rq_kind         (rq_kind),
    .rq_express      (rq_express),
    .rq_handle       (rq_handle),
    .rq_length       (rq_length),
    .rq_code         (rq_code),
    .rq_gate_open    (rq_gate_open),
    .rq_entry        (rq_entry),
    .room            (request_room)
  );

  // express ring
  assign express_write = wr_valid && wr_express;
  assign express_cut   = !(express_write && wr_last);
  assign express_used  = express_write_pointer - express_read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      express_write_pointer <= 6'd0;
    end else if (express_write) begin
      express_write_pointer <= express_write_pointer + 6'd1;
    end
  end

  // preemptable region
  assign preempt_write         = wr_valid && !wr_express;
  assign preempt_write_address = region_add(frame_base, wr_index);
  assign ended_header          = preempt_receiving ? frame_header : region_top;
  assign ended_top             = end_kill ? ended_header : region_add(ended_header, frame_span(end_length));

  // an end closes the frame in reception before a start in the same cycle opens the next one,
  // unless no frame was in reception, when both belong to the new frame
  always_comb begin
    region_top_next   = region_top;
    frame_header_next = frame_header;
    frame_base_next   = frame_base;
    frame_extent_next = frame_extent;

    if (preempt_write && preempt_receiving && wr_index >= frame_extent) begin
      frame_extent_next = wr_index + 9'd1;
      region_top_next   = region_next(preempt_write_address);
    end

    if (preempt_end && preempt_receiving) begin
      region_top_next = ended_top;
    end

    if (preempt_start && !preempt_end_same) begin
      frame_header_next = region_top_next;
      frame_base_next   = region_next(region_top_next);
      region_top_next   = region_next(region_top_next);
      frame_extent_next = 9'd0;
    end

    if (preempt_end_same) begin
      region_top_next = ended_top;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_top   <= PREEMPTABLE_BASE;
      frame_header <= PREEMPTABLE_BASE;
      frame_base   <= PREEMPTABLE_BASE;
      frame_extent <= 9'd0;
    end else begin
      region_top   <= region_top_next;
      frame_header <= frame_header_next;
      frame_base   <= frame_base_next;
      frame_extent <= frame_extent_next;
    end
  end

  // express descriptors, from frame end until the verdict is released
  assign express_push    = express_end && (express_receiving || express_end_same);
  assign express_verdict = vd_valid && vd_express;

  // a frame cut short has no last write, so its end is marked by a filler word after its data
  always_ff @(posedge clk) begin
    if (express_push) begin
      express_end_address[express_tail] <= express_cut ? express_write_pointer + 6'(express_write) : express_write_pointer;
      express_end_bytes[express_tail]   <= express_cut ? 2'd0 : end_length[1:0];
      express_filler[express_tail]      <= express_cut;
    end
    if (express_verdict) begin
      express_pass[express_judge]   <= vd_pass;
      express_yellow[express_judge] <= vd_yellow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      express_head   <= '0;
      express_tail   <= '0;
      express_judge  <= '0;
      express_count  <= '0;
      express_judged <= '0;
    end else begin
      if (express_push) begin
        express_tail <= slot_next(express_tail);
      end
      if (express_verdict) begin
        express_judge <= slot_next(express_judge);
      end
      if (express_release) begin
        express_head <= slot_next(express_head);
      end
      express_count  <= express_count + COUNT_BITS'(express_push) - COUNT_BITS'(express_release);
      express_judged <= express_judged + COUNT_BITS'(express_verdict) - COUNT_BITS'(express_release);
    end
  end

  // preemptable descriptors, from frame end until the verdict leaves in a header or an offer
  assign preempt_push    = end_frame && !end_express && (preempt_receiving || preempt_end_same);
  assign preempt_verdict = vd_valid && !vd_express;
  assign preempt_pop     = header_write || take_stored || take_direct;

  always_ff @(posedge clk) begin
    if (preempt_push) begin
      preempt_length[preempt_tail] <= end_length;
    end
    if (preempt_verdict) begin
      preempt_pass[preempt_judge]   <= vd_pass;
      preempt_yellow[preempt_judge] <= vd_yellow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_head   <= '0;
      preempt_tail   <= '0;
      preempt_judge  <= '0;
      preempt_count  <= '0;
      preempt_judged <= '0;
      preempt_header <= PREEMPTABLE_BASE;
      headers_ready  <= 5'd0;
    end else begin
      if (preempt_push) begin
        preempt_tail <= slot_next(preempt_tail);
      end
      if (preempt_verdict) begin
        preempt_judge <= slot_next(preempt_judge);
      end
      if (preempt_pop) begin
        preempt_head   <= slot_next(preempt_head);
        preempt_header <= region_add(preempt_header, frame_span(preempt_length[preempt_head]));
      end
      preempt_count  <= preempt_count + COUNT_BITS'(preempt_push) - COUNT_BITS'(preempt_pop);
      preempt_judged <= preempt_judged + COUNT_BITS'(preempt_verdict) - COUNT_BITS'(preempt_pop);
      headers_ready  <= headers_ready + 5'(header_write) - 5'(read_header);
    end
  end

  // write port, merge writes first and headers in the free cycles
  assign header_write = preempt_judged != '0 && !take_stored && !wr_valid;
  assign header_word  = {preempt_pass[preempt_head], preempt_yellow[preempt_head], 19'd0, preempt_length[preempt_head]};

  always_comb begin
    memory_write = wr_valid || header_write;
    if (!wr_valid) begin
      memory_write_address = preempt_header;
      memory_write_data    = header_word;
      memory_write_mask    = 4'hf;
    end else begin
      memory_write_address = wr_express ? EXPRESS_BASE + 9'(express_write_pointer) : preempt_write_address;
      memory_write_data    = wr_data;
      memory_write_mask    = wr_mask;
    end
  end

  psfp_sram_512x32 u_memory (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (memory_write),
    .wr_mask   (memory_write_mask),
    .wr_addr   (memory_write_address),
    .wr_data   (memory_write_data),
    .rd_en     (memory_read),
    .rd_addr   (memory_read_address),
    .rd_data   (memory_data)
  );

  // what the read side can do in this cycle
  assign express_at_end     = express_count != '0 && express_read_pointer == express_end_address[express_head];
  assign express_filler_due = !express_hold && express_at_end && express_filler[express_head];

  // an ended frame that is not held still has its last word or its filler to read, so the end
  // address is left out of express_due, which keeps the flush path short
  assign express_due = !express_hold && (express_read_pointer != express_write_pointer || express_count != '0);

  // preemptable words in the gather unit are given up while express words wait, and read again later
  assign rd_flush   = express_due && preempt_held != 3'd0;
  assign slots_held = rd_flush ? 4'd0 : slots_used - {1'b0, rd_credit};
  assign slot_ready = slots_held < GATHER_SLOTS;
  assign beat_fill  = rd_flush ? 2'd0 : beat_words;

  // preemptable words read ahead of region_read
  // while there are any, the gather unit holds no express word of the port, so a credit is theirs
  assign preempt_gone  = rd_credit != 3'd0 ? (preempt_held > 3'd4 ? 3'd4 : preempt_held) : 3'd0;
  assign preempt_fetch = preempt_left - 9'(preempt_held);
  assign region_fetch  = region_add(region_read, 9'(preempt_held));

  // a beat is filled from one frame, so the class changes only between beats, and a preemptable
  // beat starts only while the gather unit holds no express word of the port
  always_comb begin
    if (beat_fill != 2'd0) begin
      read_express = beat_express && express_due && slot_ready;
      read_preempt = !beat_express && read_state == READ_DATA && slot_ready;
    end else begin
      read_express = express_due && slot_ready;
      read_preempt = !express_due && (preempt_held != 3'd0 || slots_held == 4'd0) && read_state == READ_DATA && preempt_fetch != 9'd0 && slot_ready;
    end
  end

  assign read_header = !read_express && !read_preempt && read_state == READ_WAIT && headers_ready != 5'd0;
  assign read_any    = read_express || read_preempt;

  always_comb begin
    if (read_express) begin
      read_eof   = express_at_end;
      read_sof   = express_first;
      read_bytes = express_end_bytes[express_head];
    end else begin
      read_eof   = preempt_fetch == 9'd1;
      read_sof   = preempt_first && preempt_held == 3'd0;
      read_bytes = offer_length[1:0];
    end
  end

  assign memory_read         = (read_express && !express_filler_due) || read_preempt || read_header;
  assign memory_read_address = read_express ? EXPRESS_BASE + 9'(express_read_pointer) : region_fetch;

  // verdict offers
  // the direct paths let a verdict reach the pins one edge after the engine's verdict register
  assign express_offer_stored = express_judged != '0 && express_sent;
  assign express_offer_direct = express_verdict && express_judged == '0 && express_count != '0 && express_sent;
  assign express_offer        = express_offer_stored || express_offer_direct;

  // a preemptable verdict waits until the previous frame's last beat has left at the pins, so that
  // verdicts and frames alternate on the context
  assign preempt_direct_ready = read_state == READ_WAIT && headers_ready == 5'd0 && preempt_judged == '0 && preempt_count != '0 && preempt_sent;
  assign take_direct          = preempt_verdict && preempt_direct_ready;
  assign take_stored          = read_state == READ_WAIT && headers_ready == 5'd0 && preempt_judged != '0;

  assign preempt_offer        = (read_state == READ_OFFER && preempt_sent) || take_direct;
  assign preempt_offer_pass   = take_direct ? vd_pass : offer_pass;
  assign preempt_offer_yellow = take_direct ? vd_yellow : offer_yellow;
  assign preempt_offer_length = take_direct ? preempt_length[preempt_head] : offer_length;

  assign vrel_valid   = express_offer || preempt_offer;
  assign vrel_express = express_offer;
  assign vrel_pass    = express_offer ? (express_offer_direct ? vd_pass : express_pass[express_head]) : preempt_offer_pass;
  assign vrel_yellow  = express_offer ? (express_offer_direct ? vd_yellow : express_yellow[express_head]) : preempt_offer_yellow;

  assign express_release = vrel_grant && express_offer;
  assign preempt_release = vrel_grant && !express_offer && preempt_offer;

  // express read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      express_read_pointer <= 6'd0;
      express_hold         <= 1'b0;
      express_sent         <= 1'b0;
      express_first        <= 1'b1;
    end else begin
      if (read_express && !express_filler_due) begin
        express_read_pointer <= express_read_pointer + 6'd1;
      end
      if (read_express) begin
        express_first <= read_eof;
      end
      if (read_express && read_eof) begin
        express_hold <= 1'b1;
      end else if (express_release) begin
        express_hold <= 1'b0;
      end
      if (express_release) begin
        express_sent <= 1'b0;
      end else if (eof_done) begin
        express_sent <= 1'b1;
      end
    end
  end

  // preemptable frame on its way to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_sent <= 1'b1;
    end else if (preempt_release && preempt_offer_pass) begin
      preempt_sent <= 1'b0;
    end else if (eof_done_preempt) begin
      preempt_sent <= 1'b1;
    end
  end

  // preemptable read side
  // region_read and preempt_left count from the oldest word not yet out of the gather register, so
  // that the region keeps every word that a flush may read again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state    <= READ_WAIT;
      region_read   <= PREEMPTABLE_BASE;
      preempt_left  <= 9'd0;
      preempt_first <= 1'b0;
      preempt_held  <= 3'd0;
    end else begin
      case (read_state)
        READ_WAIT: begin
          if (read_header) begin
            read_state <= READ_HEADER;
          end else if (take_stored) begin
            read_state <= READ_OFFER;
          end
        end
        READ_HEADER: begin
          if (capture_header) begin
            read_state <= READ_OFFER;
          end
        end
        default: begin
        end
      endcase

      if (take_direct && !preempt_release) begin
        read_state <= READ_OFFER;
      end

      if (preempt_release) begin
        if (preempt_offer_pass) begin
          read_state    <= READ_DATA;
          region_read   <= region_next(region_read);
          preempt_left  <= frame_words(preempt_offer_length);
          preempt_first <= 1'b1;
        end else begin
          read_state  <= READ_WAIT;
          region_read <= region_add(region_read, frame_span(preempt_offer_length));
        end
      end

      // a preemptable beat has left the gather register
      if (preempt_gone != 3'd0) begin
        region_read   <= region_add(region_read, 9'(preempt_gone));
        preempt_left  <= preempt_left - 9'(preempt_gone);
        preempt_first <= 1'b0;
        if (preempt_left == 9'(preempt_gone)) begin
          read_state <= READ_WAIT;
        end
      end

      if (rd_flush) begin
        preempt_held <= 3'd0;
      end else begin
        preempt_held <= preempt_held + 3'(read_preempt) - preempt_gone;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_HEADER && capture_header) begin
      offer_pass   <= rd_data[31];
      offer_yellow <= rd_data[30];
      offer_length <= rd_data[10:0];
    end
    if (take_stored) begin
      offer_pass   <= preempt_pass[preempt_head];
      offer_yellow <= preempt_yellow[preempt_head];
      offer_length <= preempt_length[preempt_head];
    end
    if (take_direct) begin
      offer_pass   <= vd_pass;
      offer_yellow <= vd_yellow;
      offer_length <= preempt_length[preempt_head];
    end
  end

  // beats and gather slots
  // an end of frame charges the slots that its beat leaves empty, and the gather unit returns
  // all four when the beat leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_words   <= 2'd0;
      beat_express <= 1'b0;
      slots_used   <= 4'd0;
    end else begin
      if (read_any) begin
        beat_words   <= read_eof ? 2'd0 : beat_fill + 2'd1;
        beat_express <= read_express;
      end
      if (read_any && read_eof) begin
        slots_used <= slots_held + 4'd4 - {2'b00, beat_fill};
      end else begin
        slots_used <= slots_held + 4'(read_any);
      end
    end
  end

  // read capture beside the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_data     <= 1'b0;
      issue_header   <= 1'b0;
      issue_sof      <= 1'b0;
      issue_eof      <= 1'b0;
      issue_bytes    <= 2'd0;
      issue_express  <= 1'b0;
      rd_valid       <= 1'b0;
      rd_sof         <= 1'b0;
      rd_eof         <= 1'b0;
      rd_bytes       <= 2'd0;
      rd_express     <= 1'b0;
      capture_header <= 1'b0;
    end else begin
      issue_data     <= read_any;
      issue_header   <= read_header;
      issue_sof      <= read_any && read_sof;
      issue_eof      <= read_any && read_eof;
      issue_bytes    <= read_any && read_eof ? read_bytes : 2'd0;
      issue_express  <= read_express;
      rd_valid       <= issue_data && !rd_flush;
      rd_sof         <= issue_sof;
      rd_eof         <= issue_eof;
      rd_bytes       <= issue_bytes;
      rd_express     <= issue_express;
      capture_header <= issue_header;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= memory_data;
  end

  // accept
  // the state here lags the merge unit by three words, so each region keeps three words in hand
  // and one more so that a full ring never looks empty; the preemptable region keeps two more
  // while no express frame is in reception, because an express frame that is being read out
  // would otherwise wait for words held back by a full preemptable region
  assign region_distance = {1'b0, region_top} - {1'b0, region_read};
  assign region_used     = region_distance[9] ? region_distance + 10'(PREEMPTABLE_WORDS) : region_distance;
  assign region_room     = region_used <= (express_receiving ? PREEMPTABLE_LOOSE : PREEMPTABLE_STRICT);
  assign express_room    = express_used <= EXPRESS_LIMIT;
  assign queue_room      = express_count + COUNT_BITS'(express_push) <= QUEUE_LIMIT && preempt_count + COUNT_BITS'(preempt_push) <= QUEUE_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= region_room && express_room && queue_room && request_room;
    end
  end

endmodule
