module psfp_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  output logic        word_take,
  input  logic [15:0] word_data,
  input  logic        word_sop,
  input  logic        word_eop,
  input  logic        word_odd,
  input  logic [3:0]  word_smd,
  input  logic [1:0]  word_frag,
  input  logic        word_err,
  input  logic        accept,
  output logic        wr_valid,
  output logic        wr_express,
  output logic [8:0]  wr_index,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_mask,
  output logic        wr_last,
  output logic        start_valid,
  output logic        start_express,
  output logic        end_valid,
  output logic [1:0]  end_kind,
  output logic        end_express,
  output logic [3:0]  end_code,
  output logic [10:0] end_length
);

  import psfp_pkg::*;
  import psfp_crc_pkg::*;

  localparam logic [1:0] KIND_EXPRESS     = 2'd0;
  localparam logic [1:0] KIND_PREEMPTABLE = 2'd1;
  localparam logic [1:0] KIND_CONTROL     = 2'd2;
  localparam logic [1:0] KIND_DISCARD     = 2'd3;

  localparam logic [1:0] FRAME_IDLE    = 2'd0;
  localparam logic [1:0] FRAME_ACTIVE  = 2'd1;
  localparam logic [1:0] FRAME_DISCARD = 2'd2;

  localparam logic [10:0] LENGTH_LIMIT    = 11'(MAX_FRAME_BYTES);
  localparam logic [10:0] LENGTH_TOO_LONG = 11'(MAX_FRAME_BYTES + 1);
  localparam logic [8:0]  LAST_INDEX      = 9'(MAX_FRAME_BYTES / 4 - 1);

  logic        clock_enable;
  logic        gated_clock;

  logic        flush_pending;
  logic        sop_decoded;
  logic        packet_open;
  logic [1:0]  packet_kind;
  logic        packet_respond;
  logic [1:0]  frame_state;
  logic [1:0]  frame_number;
  logic [1:0]  fragment_count;
  logic [31:0] crc;
  logic [31:0] crc_saved;
  logic [23:0] tail;
  logic [10:0] byte_count;
  logic [10:0] byte_count_saved;
  logic [6:0]  packet_bytes;
  logic [23:0] pending_data;
  logic [2:0]  pending_mask;

  logic        sop_now;
  logic        cut;
  logic        split;
  logic        decode;
  logic        consume;

  logic        smd_express;
  logic        smd_start;
  logic        smd_continue;
  logic        smd_control;
  logic [1:0]  smd_number;
  logic        frame_match;
  logic [1:0]  decoded_kind;
  logic [1:0]  kind;

  logic [31:0] crc_base;
  logic [10:0] count_base;
  logic [6:0]  packet_base;
  logic [2:0]  mask_base;
  logic        two_bytes;
  logic [31:0] crc_stepped;
  logic [11:0] count_sum;
  logic [10:0] count_stepped;
  logic [6:0]  packet_sum;
  logic [6:0]  packet_stepped;
  logic [31:0] check_bytes;
  logic        runt;
  logic        fcs_good;
  logic        mcrc_good;
  logic        frame_too_long;
  logic        fragment_too_long;
  logic [3:0]  express_code;
  logic [3:0]  control_code;

  logic [1:0]  position;
  logic [8:0]  word_index;
  logic        complete;
  logic        emit;
  logic        spill;
  logic        in_range;
  logic        flush_in_range;
  logic [3:0]  first_lane;
  logic [3:0]  second_lane;
  logic [3:0]  merged_mask;
  logic [31:0] merged_data;
  logic [31:0] pending_word;

  logic        flush_next;
  logic        sop_decoded_next;
  logic        packet_open_next;
  logic [1:0]  frame_state_next;
  logic [1:0]  frame_number_next;
  logic [1:0]  fragment_count_next;
  logic        write_next;
  logic        write_flush;
  logic        write_express_next;
  logic        write_last_next;
  logic        start_next;
  logic        end_next;
  logic [1:0]  end_kind_next;
  logic        end_express_next;
  logic [3:0]  end_code_next;
  logic [10:0] end_count;

  // clock gate
  assign clock_enable = (word_valid && accept) || flush_pending || wr_valid || start_valid || end_valid;

  psfp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gated_clock)
  );

  // what this cycle does
  // a sop inside an open mpacket first closes that mpacket in a cycle of its own, and a one-word
  // mpacket is taken in two cycles, so that no cycle owes two ends or a start with its own end
  assign sop_now   = word_sop && !sop_decoded;
  assign cut       = !flush_pending && word_valid && accept && sop_now && packet_open;
  assign split     = !flush_pending && word_valid && accept && sop_now && !packet_open && word_eop;
  assign word_take = !flush_pending && word_valid && accept && !(sop_now && (packet_open || word_eop));
  assign decode    = split || (word_take && sop_now);
  assign consume   = word_take && (packet_open || sop_now);

  // smd decode
  assign smd_express  = word_smd == SMD_E;
  assign smd_start    = word_smd >= SMD_S0 && word_smd <= SMD_S3;
  assign smd_continue = word_smd >= SMD_C0 && word_smd <= SMD_C3;
  assign smd_control  = word_smd == SMD_V || word_smd == SMD_R;
  assign smd_number   = word_smd[1:0] - 2'd1;
  assign frame_match  = frame_state == FRAME_ACTIVE && smd_number == frame_number && word_frag == fragment_count;

  always_comb begin
    if (smd_express) begin
      decoded_kind = KIND_EXPRESS;
    end else if (smd_start || (smd_continue && frame_match)) begin
      decoded_kind = KIND_PREEMPTABLE;
    end else if (smd_control) begin
      decoded_kind = KIND_CONTROL;
    end else begin
      decoded_kind = KIND_DISCARD;
    end
  end

  // a continuation takes the saved crc and count, whether it matches or not
  assign kind        = sop_now ? decoded_kind : packet_kind;
  assign crc_base    = !sop_now ? crc : smd_continue ? crc_saved : CRC_INIT;
  assign count_base  = !sop_now ? byte_count : smd_continue ? byte_count_saved : 11'd0;
  assign packet_base = sop_now ? 7'd0 : packet_bytes;
  assign mask_base   = sop_now ? 3'd0 : pending_mask;

  // crc, counts and checks
  assign two_bytes      = !(word_eop && word_odd);
  assign crc_stepped    = two_bytes ? crc_step16(crc_base, word_data) : crc_step8(crc_base, word_data[15:8]);
  assign count_sum      = {1'b0, count_base} + (two_bytes ? 12'd2 : 12'd1);
  assign count_stepped  = count_sum[11] ? 11'h7FF : count_sum[10:0];
  assign packet_sum     = packet_base + (two_bytes ? 7'd2 : 7'd1);
  assign packet_stepped = packet_sum[6] ? 7'd64 : packet_sum;
  assign check_bytes    = two_bytes ? {tail[15:0], word_data} : {tail[23:0], word_data[15:8]};

  assign runt              = !packet_sum[6];
  assign fcs_good          = crc_stepped == CRC_RESIDUE_FCS;
  assign mcrc_good         = crc_stepped == CRC_RESIDUE_MCRC;
  assign frame_too_long    = byte_count > (two_bytes ? LENGTH_LIMIT - 11'd2 : LENGTH_LIMIT - 11'd1);
  assign fragment_too_long = byte_count > (two_bytes ? LENGTH_LIMIT + 11'd2 : LENGTH_LIMIT + 11'd3);

  always_comb begin
    if (word_err) begin
      express_code = EVT_RX_ERROR;
    end else if (runt) begin
      express_code = EVT_RUNT;
    end else if (!fcs_good) begin
      express_code = EVT_CRC;
    end else if (frame_too_long) begin
      express_code = EVT_TOO_LONG;
    end else begin
      express_code = EVT_NONE;
    end
  end

  always_comb begin
    if (word_err) begin
      control_code = EVT_RX_ERROR;
    end else if (runt) begin
      control_code = EVT_RUNT;
    end else if (!mcrc_good) begin
      control_code = EVT_CRC;
    end else if (packet_respond) begin
      control_code = EVT_RESPOND;
    end else begin
      control_code = EVT_VERIFY;
    end
  end

  // byte packing, lane 3 is the first byte of a word
  assign position     = count_base[1:0];
  assign word_index   = count_base[10:2];
  assign complete     = position == 2'd3 || (two_bytes && position == 2'd2);
  assign emit         = complete || word_eop;
  assign spill        = two_bytes && position == 2'd3;
  assign in_range     = !(word_index[8] && word_index[7]);
  assign first_lane   = 4'b1000 >> position;
  assign second_lane  = two_bytes ? 4'b0100 >> position : 4'b0000;
  assign merged_mask  = {mask_base, 1'b0} | first_lane | second_lane;
  assign pending_word = {pending_data, 8'h00};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (first_lane[lane]) begin
        merged_data[8*lane +: 8] = word_data[15:8];
      end else if (second_lane[lane]) begin
        merged_data[8*lane +: 8] = word_data[7:0];
      end else begin
        merged_data[8*lane +: 8] = pending_word[8*lane +: 8];
      end
    end
  end

  assign flush_in_range = !(byte_count[10] && byte_count[9]);

  // protocol
  always_comb begin
    flush_next          = 1'b0;
    sop_decoded_next    = sop_decoded;
    packet_open_next    = packet_open;
    frame_state_next    = frame_state;
    frame_number_next   = frame_number;
    fragment_count_next = fragment_count;
    write_next          = 1'b0;
    write_flush         = 1'b0;
    write_express_next  = 1'b0;
    write_last_next     = 1'b0;
    start_next          = 1'b0;
    end_next            = 1'b0;
    end_kind_next       = END_FRAME;
    end_express_next    = 1'b0;
    end_code_next       = EVT_NONE;

    // the second buffer word of a frame whose last lane word straddles two of them, one cycle after
    // the end and regardless of accept, because the frame's space is already counted
    if (flush_pending) begin
      write_next  = 1'b1;
      write_flush = 1'b1;
    end

    if (cut) begin
      packet_open_next = 1'b0;
      case (packet_kind)
        // the closing write may carry no bytes when the frame stopped on a word boundary
        KIND_EXPRESS: begin
          write_next         = flush_in_range;
          write_flush        = 1'b1;
          write_express_next = 1'b1;
          write_last_next    = 1'b1;
          end_next           = 1'b1;
          end_express_next   = 1'b1;
          end_code_next      = EVT_RX_ERROR;
        end
        KIND_PREEMPTABLE: begin
          end_next         = 1'b1;
          end_kind_next    = END_KILL;
          end_code_next    = EVT_RX_ERROR;
          frame_state_next = FRAME_DISCARD;
        end
        KIND_CONTROL: begin
          end_next      = 1'b1;
          end_kind_next = END_EVENT;
          end_code_next = EVT_RX_ERROR;
        end
        default: begin
        end
      endcase
    end

    if (split) begin
      sop_decoded_next = 1'b1;
    end
    if (word_take) begin
      sop_decoded_next = 1'b0;
    end

    if (decode) begin
      packet_open_next = 1'b1;
      if (smd_express) begin
        start_next = 1'b1;
      end else if (smd_start) begin
        start_next          = 1'b1;
        frame_state_next    = FRAME_ACTIVE;
        frame_number_next   = smd_number;
        fragment_count_next = 2'd0;
        if (frame_state == FRAME_ACTIVE) begin
          end_next      = 1'b1;
          end_kind_next = END_KILL;
          end_code_next = EVT_ASSEMBLY;
        end
      end else if (smd_continue) begin
        if (frame_match) begin
          fragment_count_next = fragment_count + 2'd1;
        end else if (frame_state == FRAME_ACTIVE) begin
          end_next         = 1'b1;
          end_kind_next    = END_KILL;
          end_code_next    = EVT_ASSEMBLY;
          frame_state_next = FRAME_DISCARD;
        end else if (frame_state == FRAME_IDLE) begin
          end_next      = 1'b1;
          end_kind_next = END_EVENT;
          end_code_next = EVT_ASSEMBLY;
        end
      end else if (!smd_control) begin
        end_next      = 1'b1;
        end_kind_next = END_EVENT;
        end_code_next = EVT_ASSEMBLY;
      end
    end

    if (consume) begin
      if (emit && (kind == KIND_EXPRESS || kind == KIND_PREEMPTABLE)) begin
        write_next         = in_range;
        write_express_next = kind == KIND_EXPRESS;
        write_last_next    = kind == KIND_EXPRESS && (word_eop || word_index == LAST_INDEX);
      end

      if (word_eop) begin
        packet_open_next = 1'b0;
        case (kind)
          KIND_EXPRESS: begin
            end_next         = 1'b1;
            end_express_next = 1'b1;
            end_code_next    = express_code;
          end
          KIND_PREEMPTABLE: begin
            if (word_err) begin
              end_next         = 1'b1;
              end_kind_next    = END_KILL;
              end_code_next    = EVT_RX_ERROR;
              frame_state_next = FRAME_DISCARD;
            end else if (runt) begin
              end_next         = 1'b1;
              end_kind_next    = END_KILL;
              end_code_next    = EVT_RUNT;
              frame_state_next = FRAME_DISCARD;
            end else if (fcs_good) begin
              end_next         = 1'b1;
              frame_state_next = FRAME_IDLE;
              if (frame_too_long) begin
                end_kind_next = END_KILL;
                end_code_next = EVT_TOO_LONG;
              end else begin
                flush_next = spill;
              end
            end else if (mcrc_good) begin
              if (fragment_too_long) begin
                end_next         = 1'b1;
                end_kind_next    = END_KILL;
                end_code_next    = EVT_TOO_LONG;
                frame_state_next = FRAME_DISCARD;
              end
            end else begin
              end_next         = 1'b1;
              end_kind_next    = END_KILL;
              end_code_next    = EVT_CRC;
              frame_state_next = FRAME_DISCARD;
            end
          end
          KIND_CONTROL: begin
            end_next      = 1'b1;
            end_kind_next = END_EVENT;
            end_code_next = control_code;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    if (!consume) begin
      end_count = byte_count > LENGTH_LIMIT ? LENGTH_TOO_LONG : byte_count;
    end else if (frame_too_long) begin
      end_count = LENGTH_TOO_LONG;
    end else begin
      end_count = count_stepped;
    end
  end

  // control state
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending  <= 1'b0;
      sop_decoded    <= 1'b0;
      packet_open    <= 1'b0;
      packet_kind    <= KIND_DISCARD;
      packet_respond <= 1'b0;
      frame_state    <= FRAME_IDLE;
      frame_number   <= 2'd0;
      fragment_count <= 2'd0;
      wr_valid       <= 1'b0;
      start_valid    <= 1'b0;
      end_valid      <= 1'b0;
    end else begin
      flush_pending  <= flush_next;
      sop_decoded    <= sop_decoded_next;
      packet_open    <= packet_open_next;
      frame_state    <= frame_state_next;
      frame_number   <= frame_number_next;
      fragment_count <= fragment_count_next;
      wr_valid       <= write_next;
      start_valid    <= start_next;
      end_valid      <= end_next;
      if (decode) begin
        packet_kind    <= decoded_kind;
        packet_respond <= word_smd == SMD_R;
      end
    end
  end

  // packet data state
  always_ff @(posedge gated_clock) begin
    if (split) begin
      crc          <= crc_base;
      byte_count   <= count_base;
      packet_bytes <= 7'd0;
      pending_mask <= 3'd0;
    end else if (consume) begin
      crc          <= crc_stepped;
      byte_count   <= count_stepped;
      packet_bytes <= packet_stepped;
      tail         <= check_bytes[23:0];
      if (emit) begin
        pending_data <= {word_data[7:0], 16'h0000};
        pending_mask <= spill ? 3'b100 : 3'b000;
      end else begin
        pending_data <= merged_data[31:8];
        pending_mask <= merged_mask[3:1];
      end
    end

    // the frame state after every preemptable end, used only when an mcrc ended it
    if (consume && word_eop && kind == KIND_PREEMPTABLE) begin
      crc_saved        <= crc_from_mcrc(check_bytes);
      byte_count_saved <= byte_count - (two_bytes ? 11'd2 : 11'd3);
    end
  end

  // outputs
  always_ff @(posedge gated_clock) begin
    if (write_next) begin
      wr_express <= write_express_next;
      wr_last    <= write_last_next;
      if (write_flush) begin
        wr_index <= byte_count[10:2];
        wr_data  <= pending_word;
        wr_mask  <= {pending_mask, 1'b0};
      end else begin
        wr_index <= word_index;
        wr_data  <= merged_data;
        wr_mask  <= merged_mask;
      end
    end

    if (start_next) begin
      start_express <= smd_express;
    end

    end_kind    <= end_kind_next;
    end_express <= end_express_next;
    end_code    <= end_code_next;
    end_length  <= end_count;
  end

endmodule
