module psfp_lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        mac_valid,
  output logic        mac_ready,
  input  logic [15:0] mac_data,
  input  logic        mac_sop,
  input  logic        mac_eop,
  input  logic        mac_odd,
  input  logic [3:0]  mac_smd,
  input  logic [1:0]  mac_frag,
  input  logic [7:0]  mac_handle,
  input  logic        mac_err,
  input  logic        lookup_room,
  input  logic        lookup_empty,
  output logic        pin_start,
  output logic        pin_express,
  output logic [7:0]  pin_handle,
  output logic        pin_end,
  output logic        pin_end_express,
  output logic        word_valid,
  input  logic        word_take,
  output logic [15:0] word_data,
  output logic        word_sop,
  output logic        word_eop,
  output logic        word_odd,
  output logic [3:0]  word_smd,
  output logic [1:0]  word_frag,
  output logic        word_err
);

  import psfp_pkg::*;

  localparam int WIDTH = 26;

  logic [WIDTH-1:0] arrival;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic             arrival_valid;
  logic             arrival_new;
  logic             head_valid;
  logic             tail_valid;
  logic             push;
  logic             pop;
  logic             move;
  logic [1:0]       fill;
  logic [1:0]       fill_next;
  logic             arrival_next;
  logic             start_now;
  logic             packet_express;

  logic [15:0]      arrival_data;
  logic             arrival_sop;
  logic             arrival_eop;
  logic             arrival_odd;
  logic [3:0]       arrival_smd;
  logic [1:0]       arrival_frag;
  logic [7:0]       arrival_handle;
  logic             arrival_err;

  assign push = mac_valid && mac_ready;
  assign pop  = word_take && head_valid;

  // the pin register hands its word on as soon as the fifo has room after this cycle's pop
  assign fill         = {1'b0, head_valid} + {1'b0, tail_valid};
  assign move         = arrival_valid && (!tail_valid || pop);
  assign fill_next    = fill + {1'b0, move} - {1'b0, pop};
  assign arrival_next = (arrival_valid && !move) || push;

  // a first word taken now needs room for one more frame held by the request unit
  assign start_now = push && mac_sop && mac_smd <= SMD_S3;

  // occupancy and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_new   <= 1'b0;
      head_valid    <= 1'b0;
      tail_valid    <= 1'b0;
      mac_ready     <= 1'b0;
    end else begin
      arrival_valid <= arrival_next;
      arrival_new   <= push;
      head_valid    <= fill_next != 2'd0;
      tail_valid    <= fill_next == 2'd2;
      mac_ready     <= enable && !(arrival_next && fill_next == 2'd2) && (start_now ? lookup_empty : lookup_room);
    end
  end

  // pin register and fifo entries
  always_ff @(posedge clk) begin
    if (push) begin
      arrival        <= {mac_data, mac_sop, mac_eop, mac_odd, mac_smd, mac_frag, mac_err};
      arrival_handle <= mac_handle;
    end
    if (pop || !head_valid) begin
      head <= tail_valid ? tail : arrival;
    end
    if (move) begin
      tail <= arrival;
    end
  end

  // class of the mpacket at the pins
  always_ff @(posedge clk) begin
    if (arrival_new && arrival_sop) begin
      packet_express <= arrival_smd == SMD_E;
    end
  end

  // words accepted at the last edge
  assign {arrival_data, arrival_sop, arrival_eop, arrival_odd, arrival_smd, arrival_frag, arrival_err} = arrival;

  assign pin_start       = arrival_new && arrival_sop && arrival_smd <= SMD_S3;
  assign pin_express     = arrival_smd == SMD_E;
  assign pin_handle      = arrival_handle;
  assign pin_end         = arrival_new && arrival_eop;
  assign pin_end_express = arrival_sop ? arrival_smd == SMD_E : packet_express;

  assign word_valid = head_valid;
  assign {word_data, word_sop, word_eop, word_odd, word_smd, word_frag, word_err} = head;

endmodule
