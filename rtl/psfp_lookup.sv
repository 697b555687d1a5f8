module psfp_lookup
  import psfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  lk_req,
  input  logic [7:0]  lk_express,
  input  logic [63:0] lk_handle,
  output logic [7:0]  lk_grant,
  output logic [7:0]  lk_resp_valid,
  output logic        lk_resp_express,
  output logic [31:0] lk_resp_entry,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata
);

  logic [2:0]  last_port;
  logic [2:0]  rank [NUM_PORTS];
  logic [7:0]  port_grant;
  logic [7:0]  pick_handle;
  logic        pick_express;
  logic [2:0]  pick_port;

  logic        tbl_taken;
  logic        tbl_pending;
  logic [3:0]  write_wait;
  logic        write_due;
  logic        lookups_seen;

  logic        read_en;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  logic [7:0]  issued_port;
  logic        issued_express;
  logic        issued_tbl;
  logic [7:0]  reading_port;
  logic        reading_express;
  logic        reading_tbl;

  // round robin from the port after the one served last
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rank[p] = 3'(p) - last_port - 3'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_grant[p] = lk_req[p];
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (rank[q] < rank[p]) begin
          port_grant[p] = port_grant[p] & ~lk_req[q];
        end
      end
    end
  end

  always_comb begin
    pick_handle = '0;
    pick_express = 1'b0;
    pick_port = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick_handle = pick_handle | ({8{port_grant[p]}} & lk_handle[8*p +: 8]);
      pick_express = pick_express | (port_grant[p] & lk_express[p]);
      pick_port = pick_port | ({3{port_grant[p]}} & 3'(p));
    end
  end

  // A register access takes the table for one cycle and holds the lookups,
  // so a write never meets a read in the same cycle. A write also waits
  // while lookups were requested at the last edge, for 15 cycles at most, so
  // that a frame whose first word came before reg_req rose reads the old
  // entry. Its lookup is requested 2 cycles after that word, seen here a cycle
  // later, and granted within 17 cycles of the word, and tbl_req rises 5
  // cycles after the word at the earliest.
  assign write_due = ~lookups_seen | (&write_wait);
  assign tbl_pending = tbl_req & ~tbl_taken & (~tbl_write | write_due);
  assign lk_grant = tbl_pending ? 8'b0 : port_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= 3'd7;
    end else if (|lk_grant) begin
      last_port <= pick_port;
    end
  end

  // tbl_taken, the write wait and the lookups seen feed the table write enable, so they have no reset.
  // tbl_req stays low through a core reset and clears the first two.
  always_ff @(posedge clk) begin
    if (tbl_pending) begin
      tbl_taken <= 1'b1;
    end else if (~tbl_req) begin
      tbl_taken <= 1'b0;
    end

    if (~tbl_req | tbl_taken) begin
      write_wait <= '0;
    end else if (~write_due) begin
      write_wait <= write_wait + 4'd1;
    end

    lookups_seen <= |lk_req;
  end

  // table inputs
  always_ff @(posedge clk) begin
    read_en <= (|lk_grant) | (tbl_pending & ~tbl_write);
    read_addr <= tbl_pending ? tbl_addr : pick_handle;
    write_en <= tbl_pending & tbl_write;
    write_addr <= tbl_addr;
    write_data <= tbl_wdata;
  end

  psfp_sram_256x32 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (write_en),
    .wr_mask   (4'hf),
    .wr_addr   (write_addr),
    .wr_data   (write_data),
    .rd_en     (read_en),
    .rd_addr   (read_addr),
    .rd_data   (read_data)
  );

  always_ff @(posedge clk) begin
    lk_resp_entry <= read_data;
  end

  assign tbl_rdata = lk_resp_entry;

  // response at the second edge after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_port <= '0;
      issued_tbl <= 1'b0;
      reading_port <= '0;
      reading_tbl <= 1'b0;
      lk_resp_valid <= '0;
      tbl_ack <= 1'b0;
    end else begin
      issued_port <= lk_grant;
      issued_tbl <= tbl_pending;
      reading_port <= issued_port;
      reading_tbl <= issued_tbl;
      lk_resp_valid <= reading_port;
      tbl_ack <= reading_tbl;
    end
  end

  always_ff @(posedge clk) begin
    issued_express <= pick_express;
    reading_express <= issued_express;
    lk_resp_express <= reading_express;
  end

endmodule
