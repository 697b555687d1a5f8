module psfp_out_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   rd_valid,
  input  logic [255:0] rd_data,
  input  logic [7:0]   rd_sof,
  input  logic [7:0]   rd_eof,
  input  logic [15:0]  rd_bytes,
  input  logic [7:0]   rd_express,
  output logic [23:0]  rd_credit,
  input  logic [7:0]   rd_flush,
  output logic [7:0]   eof_done,
  output logic [7:0]   eof_done_preempt,
  input  logic [7:0]   vrel_valid,
  input  logic [7:0]   vrel_express,
  input  logic [7:0]   vrel_pass,
  input  logic [7:0]   vrel_yellow,
  output logic [7:0]   vrel_grant,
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
  output logic         out_verdict_yellow
);

  import psfp_pkg::*;

  // ports after the one served last come first
  function automatic logic [NUM_PORTS-1:0] rotate_pick(input logic [NUM_PORTS-1:0] request, input logic [2:0] last);
    logic [NUM_PORTS-1:0] upper;
    upper = request & (8'hfe << last);
    if (upper != '0) begin
      rotate_pick = upper & (~upper + 8'd1);
    end else begin
      rotate_pick = request & (~request + 8'd1);
    end
  endfunction

  function automatic logic [2:0] port_index(input logic [NUM_PORTS-1:0] one_hot);
    port_index = 3'd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (one_hot[port]) begin
        port_index = 3'(port);
      end
    end
  endfunction

  // gather registers, a beat and one waiting word for each port
  logic [127:0]         beat_data   [NUM_PORTS];
  logic [1:0]           beat_next   [NUM_PORTS];
  logic [3:0]           beat_bytes  [NUM_PORTS];
  logic [NUM_PORTS-1:0] beat_full;
  logic [NUM_PORTS-1:0] beat_sof;
  logic [NUM_PORTS-1:0] beat_eof;
  logic [NUM_PORTS-1:0] beat_express;
  logic [31:0]          spill_data  [NUM_PORTS];
  logic [1:0]           spill_bytes [NUM_PORTS];
  logic [NUM_PORTS-1:0] spill_valid;
  logic [NUM_PORTS-1:0] spill_sof;
  logic [NUM_PORTS-1:0] spill_eof;
  logic [NUM_PORTS-1:0] spill_express;

  // word placed into each beat register in this cycle
  logic [NUM_PORTS-1:0] place;
  logic [NUM_PORTS-1:0] place_spill;
  logic [1:0]           place_slot  [NUM_PORTS];
  logic [31:0]          place_data  [NUM_PORTS];
  logic [1:0]           place_bytes [NUM_PORTS];
  logic [NUM_PORTS-1:0] place_sof;
  logic [NUM_PORTS-1:0] place_eof;
  logic [NUM_PORTS-1:0] place_express;
  logic [NUM_PORTS-1:0] hold_word;
  logic [NUM_PORTS-1:0] arrive;

  // output arbitration
  logic [NUM_PORTS-1:0] beat_offer;
  logic [NUM_PORTS-1:0] beat_request;
  logic [NUM_PORTS-1:0] beat_grant;
  logic [NUM_PORTS-1:0] beat_leave;
  logic [2:0]           beat_port;
  logic [2:0]           beat_last;
  logic                 output_load;
  logic [NUM_PORTS-1:0] credit_back;

  // verdict channel
  logic [NUM_PORTS-1:0] verdict_request;
  logic [2:0]           verdict_port;
  logic [2:0]           verdict_last;

  // a port that flushes holds only preemptable words, which it reads again after its express words
  assign beat_offer   = beat_full & ~rd_flush;
  assign beat_request = |(beat_offer & beat_express) ? beat_offer & beat_express : beat_offer;
  assign beat_grant   = rotate_pick(beat_request, beat_last);
  assign beat_port    = port_index(beat_grant);
  assign output_load  = |beat_offer && (!out_valid || out_ready);
  assign beat_leave   = output_load ? beat_grant : '0;

  // a word goes into the beat register when it has room or its beat leaves now, otherwise it waits
  // in the spill register, which the port's credits keep to one word
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      arrive[port]        = rd_valid[port] && !rd_flush[port];
      place_spill[port]   = beat_leave[port] && spill_valid[port];
      place[port]         = place_spill[port] || (arrive[port] && (!beat_full[port] || beat_leave[port]));
      hold_word[port]     = arrive[port] && beat_full[port] && !beat_leave[port];
      place_slot[port]    = beat_leave[port] ? 2'd0 : beat_next[port];
      place_data[port]    = place_spill[port] ? spill_data[port] : rd_data[32*port +: 32];
      place_bytes[port]   = place_spill[port] ? spill_bytes[port] : rd_bytes[2*port +: 2];
      place_sof[port]     = place_spill[port] ? spill_sof[port] : rd_sof[port];
      place_eof[port]     = place_spill[port] ? spill_eof[port] : rd_eof[port];
      place_express[port] = place_spill[port] ? spill_express[port] : rd_express[port];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (place[port] && place_slot[port] == 2'(slot)) begin
          beat_data[port][127 - 32*slot -: 32] <= place_data[port];
        end
      end
      if (hold_word[port]) begin
        spill_data[port] <= rd_data[32*port +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        beat_next[port]   <= 2'd0;
        beat_bytes[port]  <= 4'd0;
        spill_bytes[port] <= 2'd0;
      end
      beat_full     <= '0;
      beat_sof      <= '0;
      beat_eof      <= '0;
      beat_express  <= '0;
      spill_valid   <= '0;
      spill_sof     <= '0;
      spill_eof     <= '0;
      spill_express <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (rd_flush[port]) begin
          beat_next[port] <= 2'd0;
          beat_full[port] <= 1'b0;
        end else if (place[port]) begin
          beat_next[port] <= place_slot[port] + 2'd1;
          beat_full[port] <= place_eof[port] || place_slot[port] == 2'd3;
          beat_eof[port]  <= place_eof[port];
          if (place_slot[port] == 2'd0) begin
            beat_sof[port]     <= place_sof[port];
            beat_express[port] <= place_express[port];
          end
          // bytes of the end beat, 16 wrapping to 0
          if (place_eof[port]) begin
            beat_bytes[port] <= {place_slot[port] + 2'(place_bytes[port] == 2'd0), place_bytes[port]};
          end else begin
            beat_bytes[port] <= 4'd0;
          end
        end else if (beat_leave[port]) begin
          beat_next[port] <= 2'd0;
          beat_full[port] <= 1'b0;
        end

        if (hold_word[port]) begin
          spill_valid[port]   <= 1'b1;
          spill_sof[port]     <= rd_sof[port];
          spill_eof[port]     <= rd_eof[port];
          spill_express[port] <= rd_express[port];
          spill_bytes[port]   <= rd_bytes[2*port +: 2];
        end else if (beat_leave[port] || rd_flush[port]) begin
          spill_valid[port] <= 1'b0;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_sof     <= 1'b0;
      out_eof     <= 1'b0;
      out_bytes   <= 4'd0;
      out_port    <= 3'd0;
      out_express <= 1'b0;
      beat_last   <= 3'd7;
    end else begin
      out_valid <= output_load || (out_valid && !out_ready);
      if (output_load) begin
        out_sof     <= beat_sof[beat_port];
        out_eof     <= beat_eof[beat_port];
        out_bytes   <= beat_bytes[beat_port];
        out_port    <= beat_port;
        out_express <= beat_express[beat_port];
        beat_last   <= beat_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      out_data <= beat_data[beat_port];
    end
  end

  // credits back to the ports and the end pulses
  // every beat returns its four slots, whatever its word count, because the port charges the
  // unused slots of an end beat when it reads the last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_back      <= '0;
      eof_done         <= '0;
      eof_done_preempt <= '0;
    end else begin
      credit_back <= beat_leave;
      if (out_valid && out_ready && out_eof && out_express) begin
        eof_done <= 8'b1 << out_port;
      end else begin
        eof_done <= '0;
      end
      if (out_valid && out_ready && out_eof && !out_express) begin
        eof_done_preempt <= 8'b1 << out_port;
      end else begin
        eof_done_preempt <= '0;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      rd_credit[3*port +: 3] = {credit_back[port], 2'b00};
    end
  end

  // verdict channel
  assign verdict_request = |(vrel_valid & vrel_express) ? vrel_valid & vrel_express : vrel_valid;
  assign vrel_grant      = rotate_pick(verdict_request, verdict_last);
  assign verdict_port    = port_index(vrel_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_verdict_valid   <= 1'b0;
      out_verdict_port    <= 3'd0;
      out_verdict_express <= 1'b0;
      out_verdict_pass    <= 1'b0;
      out_verdict_yellow  <= 1'b0;
      verdict_last        <= 3'd7;
    end else begin
      out_verdict_valid <= |vrel_valid;
      if (|vrel_valid) begin
        out_verdict_port    <= verdict_port;
        out_verdict_express <= vrel_express[verdict_port];
        out_verdict_pass    <= vrel_pass[verdict_port];
        out_verdict_yellow  <= vrel_yellow[verdict_port];
        verdict_last        <= verdict_port;
      end
    end
  end

endmodule
