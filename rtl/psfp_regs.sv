module psfp_regs
  import psfp_pkg::*;
(
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        core_rst_seen_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata,
  output logic        mtr_req,
  output logic        mtr_write,
  output logic [8:0]  mtr_addr,
  output logic [31:0] mtr_wdata,
  input  logic        mtr_ack,
  input  logic [31:0] mtr_rdata,
  input  logic        init_done,
  input  logic [15:0] time_now
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_BUSY,
    REG_RETRY,
    REG_ACK
  } reg_state_t;

  typedef enum logic [2:0] {
    CORE_WAIT,
    CORE_IDLE,
    CORE_DECODE,
    CORE_TABLE,
    CORE_DONE
  } core_state_t;

  reg_state_t  reg_state;
  logic        cross_req;
  logic        ack_seen;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;

  core_state_t core_state;
  logic        req_seen;
  logic        cross_ack;
  logic        dropped;
  logic        issued;
  logic        table_rst_n;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        to_filter;
  logic        to_meter;
  logic [31:0] local_rdata;

  // register side
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_state <= REG_IDLE;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (reg_req & ~ack_seen & core_rst_seen_n) begin
            cross_req <= 1'b1;
            reg_state <= REG_BUSY;
          end
        end
        REG_BUSY: begin
          if (ack_seen) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= access_rdata;
            reg_state <= REG_ACK;
          end else if (~core_rst_seen_n) begin
            cross_req <= 1'b0;
            reg_state <= REG_RETRY;
          end
        end
        REG_RETRY: begin
          if (ack_seen) begin
            reg_ack <= 1'b1;
            reg_rdata <= access_rdata;
            reg_state <= REG_ACK;
          end else if (core_rst_seen_n) begin
            cross_req <= 1'b1;
            reg_state <= REG_BUSY;
          end
        end
        default: begin
          if (~reg_req) begin
            reg_ack <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // access held over a retry
  always_ff @(posedge clk_reg) begin
    if ((reg_state == REG_IDLE) & reg_req) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  psfp_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  psfp_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (cross_req),
    .q     (req_seen)
  );

  // core side
  assign to_filter = access_addr[11:8] == 4'h0;
  assign to_meter = access_addr[11:9] == 3'b001;

  always_comb begin
    case (access_addr)
      ADDR_ID:     local_rdata = ID_REVISION_A;
      ADDR_STATUS: local_rdata = {31'd0, init_done};
      ADDR_TIME:   local_rdata = {16'd0, time_now};
      default:     local_rdata = '0;
    endcase
  end

  // An access is acknowledged only if its request stayed up throughout. One
  // whose request fell meanwhile (register reset) is finished without an
  // acknowledge, and a request that is up afterwards is a new one.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_WAIT;
      cross_ack <= 1'b0;
      dropped <= 1'b0;
      issued <= 1'b0;
      mtr_req <= 1'b0;
    end else begin
      case (core_state)
        CORE_WAIT: begin
          if (~req_seen) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          dropped <= 1'b0;
          issued <= 1'b0;
          if (req_seen) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (~req_seen) begin
            core_state <= CORE_IDLE;
          end else if (to_filter | to_meter) begin
            core_state <= CORE_TABLE;
          end else begin
            cross_ack <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_TABLE: begin
          if (~req_seen) begin
            dropped <= 1'b1;
          end
          if (~issued & init_done) begin
            issued <= 1'b1;
            mtr_req <= to_meter;
          end
          if (tbl_ack | mtr_ack) begin
            mtr_req <= 1'b0;
            if (dropped | ~req_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              cross_ack <= 1'b1;
              core_state <= CORE_DONE;
            end
          end
        end
        default: begin
          if (~req_seen) begin
            cross_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The filter table write enable is decoded from tbl_req, so tbl_req is
  // reset synchronously, an edge after core_rst_n falls.
  always_ff @(posedge clk_core) begin
    table_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!table_rst_n) begin
      tbl_req <= 1'b0;
    end else if (core_state == CORE_TABLE) begin
      if (tbl_ack | mtr_ack) begin
        tbl_req <= 1'b0;
      end else if (~issued & init_done) begin
        tbl_req <= to_filter;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_IDLE) & req_seen) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_DECODE) & ~to_filter & ~to_meter) begin
      access_rdata <= local_rdata;
    end else if ((core_state == CORE_TABLE) & tbl_ack) begin
      access_rdata <= tbl_rdata;
    end else if ((core_state == CORE_TABLE) & mtr_ack) begin
      access_rdata <= mtr_rdata;
    end
  end

  assign tbl_write = access_write;
  assign tbl_addr = access_addr[7:0];
  assign tbl_wdata = access_wdata;
  assign mtr_write = access_write;
  assign mtr_addr = access_addr[8:0];
  assign mtr_wdata = access_wdata;

endmodule
