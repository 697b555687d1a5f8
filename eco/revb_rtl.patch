diff -ruN pristine/rtl/psfp.sv work/rtl/psfp.sv
--- pristine/rtl/psfp.sv	2026-12-27 18:47:39.195903822 +0000
+++ work/rtl/psfp.sv	2026-12-27 18:47:39.309551998 +0000
@@ -138,6 +138,13 @@
   logic         mtr_ack;
   logic [31:0]  mtr_rdata;
 
+  logic         limit_write;
+  logic         latch_clear;
+  logic [4:0]   limit_gate;
+  logic [31:0]  limit_wdata;
+  logic [31:0]  limit_rdata;
+  logic [31:0]  gate_latched;
+
   // eight receive ports
   for (genvar p = 0; p < 8; p++) begin : g_port
     logic        word_valid;
@@ -240,6 +247,7 @@
       .clk             (clk_core),
       .rst_n           (core_rst_n),
       .test_mode       (test_mode),
+      .scan_en         (scan_en),
       .accept          (accept),
       .pin_start       (pin_start),
       .pin_express     (pin_express),
@@ -324,6 +332,7 @@
     .clk          (clk_core),
     .rst_n        (core_rst_n),
     .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .gate_state   (gate_state),
     .gate_q       (gate_q),
     .rq_valid     (rq_valid),
@@ -350,6 +359,12 @@
     .mtr_wdata    (mtr_wdata),
     .mtr_ack      (mtr_ack),
     .mtr_rdata    (mtr_rdata),
+    .limit_write  (limit_write),
+    .latch_clear  (latch_clear),
+    .limit_gate   (limit_gate),
+    .limit_wdata  (limit_wdata),
+    .limit_rdata  (limit_rdata),
+    .gate_latched (gate_latched),
     .init_done    (init_done),
     .time_now     (time_now)
   );
@@ -411,6 +426,12 @@
     .mtr_wdata       (mtr_wdata),
     .mtr_ack         (mtr_ack),
     .mtr_rdata       (mtr_rdata),
+    .limit_write     (limit_write),
+    .latch_clear     (latch_clear),
+    .limit_gate      (limit_gate),
+    .limit_wdata     (limit_wdata),
+    .limit_rdata     (limit_rdata),
+    .gate_latched    (gate_latched),
     .init_done       (init_done),
     .time_now        (time_now)
   );
diff -ruN pristine/rtl/psfp_buffer_request.sv work/rtl/psfp_buffer_request.sv
--- pristine/rtl/psfp_buffer_request.sv	2026-12-27 18:47:39.196093788 +0000
+++ work/rtl/psfp_buffer_request.sv	2026-12-27 18:47:39.308889236 +0000
@@ -1,6 +1,7 @@
 module psfp_buffer_request (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        pin_start,
   input  logic        pin_express,
   input  logic [7:0]  pin_handle,
@@ -236,10 +237,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (lookup_push) begin
-      lookup_express[lookup_tail] <= pin_express;
-      lookup_handle[lookup_tail]  <= pin_handle;
+  // Each word of storage here loads through a clock gate of its own, in place of a multiplexer on each
+  // bit that holds it: in revision B those multiplexers took room in the engine region that its route
+  // needs (run record r24).
+  for (genvar slot = 0; slot < 2; slot++) begin : g_lookup_slot
+    logic slot_clock;
+
+    psfp_clock_gate u_clock_gate (
+      .clk     (clk),
+      .enable  (lookup_push && lookup_tail == 1'(slot)),
+      .scan_en (scan_en),
+      .gclk    (slot_clock)
+    );
+
+    always_ff @(posedge slot_clock) begin
+      lookup_express[slot] <= pin_express;
+      lookup_handle[slot]  <= pin_handle;
     end
   end
 
@@ -256,13 +269,29 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (early_push) begin
-      early_entry <= response_entry;
-    end
-    if (early_push && early_count == 2'd1 && !early_pop) begin
-      early_meter <= early_entry[ENTRY_BITS-1:FLT_METER_LSB];
-    end
+  logic early_entry_clock;
+  logic early_meter_clock;
+
+  psfp_clock_gate u_early_entry_gate (
+    .clk     (clk),
+    .enable  (early_push),
+    .scan_en (scan_en),
+    .gclk    (early_entry_clock)
+  );
+
+  psfp_clock_gate u_early_meter_gate (
+    .clk     (clk),
+    .enable  (early_push && early_count == 2'd1 && !early_pop),
+    .scan_en (scan_en),
+    .gclk    (early_meter_clock)
+  );
+
+  always_ff @(posedge early_entry_clock) begin
+    early_entry <= response_entry;
+  end
+
+  always_ff @(posedge early_meter_clock) begin
+    early_meter <= early_entry[ENTRY_BITS-1:FLT_METER_LSB];
   end
 
   // reception registers
@@ -280,15 +309,34 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int class_index = 0; class_index < 2; class_index++) begin
-      if (start_valid && start_express == class_index[0]) begin
-        frame_handle[class_index] <= start_handle;
-        frame_lookup[class_index] <= start_lookup;
-        frame_entry[class_index]  <= start_entry;
-      end else if (response_frame[class_index]) begin
-        frame_entry[class_index] <= response_entry;
-      end
+  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_class
+    logic start_here;
+    logic start_clock;
+    logic entry_clock;
+
+    assign start_here = start_valid && start_express == class_index[0];
+
+    psfp_clock_gate u_start_gate (
+      .clk     (clk),
+      .enable  (start_here),
+      .scan_en (scan_en),
+      .gclk    (start_clock)
+    );
+
+    psfp_clock_gate u_entry_gate (
+      .clk     (clk),
+      .enable  (start_here || response_frame[class_index]),
+      .scan_en (scan_en),
+      .gclk    (entry_clock)
+    );
+
+    always_ff @(posedge start_clock) begin
+      frame_handle[class_index] <= start_handle;
+      frame_lookup[class_index] <= start_lookup;
+    end
+
+    always_ff @(posedge entry_clock) begin
+      frame_entry[class_index] <= start_here ? start_entry : response_entry;
     end
   end
 
@@ -350,19 +398,40 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (response_done && response_target == TARGET_REQUEST) begin
-      request_entry[response_slot] <= response_entry;
-    end
-    if (request_push) begin
-      request_kind[request_tail]    <= end_frame ? REQ_FRAME : REQ_EVENT;
-      request_express[request_tail] <= end_class || (end_event && end_express);
-      request_handle[request_tail]  <= end_event ? 8'd0 : ended_handle;
-      request_length[request_tail]  <= end_length;
-      request_code[request_tail]    <= end_code;
-      request_entry[request_tail]   <= ended_entry;
+  for (genvar slot = 0; slot < 4; slot++) begin : g_request_slot
+    logic push_here;
+    logic fields_clock;
+    logic entry_clock;
+
+    assign push_here = request_push && request_tail == 2'(slot);
+
+    psfp_clock_gate u_fields_gate (
+      .clk     (clk),
+      .enable  (push_here),
+      .scan_en (scan_en),
+      .gclk    (fields_clock)
+    );
+
+    psfp_clock_gate u_entry_gate (
+      .clk     (clk),
+      .enable  (push_here || (response_done && response_target == TARGET_REQUEST && response_slot == 2'(slot))),
+      .scan_en (scan_en),
+      .gclk    (entry_clock)
+    );
+
+    always_ff @(posedge fields_clock) begin
+      request_kind[slot]    <= end_frame ? REQ_FRAME : REQ_EVENT;
+      request_express[slot] <= end_class || (end_event && end_express);
+      request_handle[slot]  <= end_event ? 8'd0 : ended_handle;
+      request_length[slot]  <= end_length;
+      request_code[slot]    <= end_code;
       // an end without a last word is an error, and the engine then never reads the gate
-      request_gate[request_tail]    <= gate_count != 2'd0 ? gate_bit[0] : last_gate;
+      request_gate[slot]    <= gate_count != 2'd0 ? gate_bit[0] : last_gate;
+    end
+
+    // a push in the cycle of the slot's lookup response wins, as it is the later write
+    always_ff @(posedge entry_clock) begin
+      request_entry[slot] <= push_here ? ended_entry : response_entry;
     end
   end
 
diff -ruN pristine/rtl/psfp_engine.sv work/rtl/psfp_engine.sv
--- pristine/rtl/psfp_engine.sv	2026-12-27 18:47:39.196247787 +0000
+++ work/rtl/psfp_engine.sv	2026-12-27 18:47:39.202289540 +0000
@@ -4,6 +4,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         test_mode,
+  input  logic         scan_en,
   input  logic [31:0]  gate_state,
   output logic [31:0]  gate_q,
   input  logic [7:0]   rq_valid,
@@ -30,6 +31,12 @@
   input  logic [31:0]  mtr_wdata,
   output logic         mtr_ack,
   output logic [31:0]  mtr_rdata,
+  input  logic         limit_write,
+  input  logic         latch_clear,
+  input  logic [4:0]   limit_gate,
+  input  logic [31:0]  limit_wdata,
+  output logic [31:0]  limit_rdata,
+  output logic [31:0]  gate_latched,
   output logic         init_done,
   output logic [15:0]  time_now
 );
@@ -92,10 +99,32 @@
   logic [10:0] slot_max_sdu;
   logic        slot_sdu_en;
   logic        slot_gate_en;
+  logic [4:0]  slot_gate;
   logic        slot_meter_en;
   logic [6:0]  slot_meter;
   logic [15:0] slot_time;
 
+  logic [17:0] gate_count [32];
+  logic [31:0] gate_restart;
+  logic [13:0] gate_limit [32];
+  logic [31:0] gate_previous;
+  logic [31:0] gate_opening;
+
+  logic [17:0] octet_count;
+  logic [13:0] octet_setting;
+  logic [18:0] octet_sum;
+  logic [17:0] octet_held;
+  logic [13:0] limit_next;
+  logic [31:0] latch_kept;
+  logic        octet_latched;
+  logic        octet_over;
+  logic        octet_cross;
+  logic        octet_drop;
+  logic        octet_frame;
+  logic        octet_admit;
+  logic        octet_latch;
+  logic [13:0] limit_read;
+
   logic [3:0]  check_code;
 
   logic        judge_frame;
@@ -345,13 +374,27 @@
       slot_max_sdu <= pick_entry[FLT_SDU_LSB +: 11];
       slot_sdu_en <= pick_entry[FLT_SDU_EN];
       slot_gate_en <= pick_entry[FLT_GATE_EN];
+      slot_gate <= pick_entry[FLT_GATE_LSB +: 5];
       slot_meter_en <= pick_entry[FLT_METER_EN];
       slot_meter <= start_meter;
       slot_time <= time_next;
     end
   end
 
-  // checks in order: request error, max SDU, gate
+  // octet count and limit of the slot's gate
+  assign octet_count = gate_restart[slot_gate] ? 18'd0 : gate_count[slot_gate];
+  assign octet_setting = gate_limit[slot_gate];
+  assign octet_sum = {1'b0, octet_count} + 19'(slot_length);
+  assign octet_held = octet_sum[18] ? '1 : octet_sum[17:0];
+  assign octet_over = octet_sum > {1'b0, octet_setting[11:0], 6'd0};
+  assign octet_cross = octet_setting[13] & octet_over;
+  assign octet_drop = octet_latched | octet_cross;
+
+  // A latch clear written in the check cycle acts before the frame.
+  assign latch_kept = gate_latched & ~(latch_clear ? limit_wdata : 32'd0);
+  assign octet_latched = latch_kept[slot_gate];
+
+  // checks in order: request error, max SDU, gate, octet limit
   always_comb begin
     if (slot_code != EVT_NONE) begin
       check_code = slot_code;
@@ -359,11 +402,92 @@
       check_code = EVT_MAX_SDU;
     end else if (slot_gate_en & ~slot_gate_open) begin
       check_code = EVT_GATE_CLOSED;
+    end else if (slot_gate_en & octet_drop) begin
+      check_code = EVT_OCTET_LIMIT;
     end else begin
       check_code = EVT_NONE;
     end
   end
 
+  // octet state writes, in frame slots only
+  assign octet_frame = stage[0] & slot_frame & slot_gate_en;
+  assign octet_admit = octet_frame & (check_code == EVT_NONE);
+  assign octet_latch = octet_frame & (check_code == EVT_OCTET_LIMIT) & octet_cross & ~octet_latched & octet_setting[12];
+
+  // openings, one edge after gate_q rises
+  assign gate_opening = gate_q & ~gate_previous;
+
+  always_ff @(posedge clk) begin
+    gate_previous <= gate_q;
+  end
+
+  // counts and restart flags
+  // An opening in the same edge as a frame's write wins, so the frame stays
+  // in the count of the earlier opening.
+  for (genvar g = 0; g < 32; g++) begin : g_count
+    logic        count_clock;
+    logic [17:0] count;
+
+    psfp_clock_gate u_clock_gate (
+      .clk     (clk),
+      .enable  (octet_admit & (slot_gate == 5'(g))),
+      .scan_en (scan_en),
+      .gclk    (count_clock)
+    );
+
+    always_ff @(posedge count_clock) begin
+      count <= octet_held;
+    end
+
+    assign gate_count[g] = count;
+  end
+
+  always_ff @(posedge clk) begin
+    for (int g = 0; g < 32; g++) begin
+      if (!rst_n | gate_opening[g]) begin
+        gate_restart[g] <= 1'b1;
+      end else if (octet_admit & (slot_gate == 5'(g))) begin
+        gate_restart[g] <= 1'b0;
+      end
+    end
+  end
+
+  // limit registers and latches, cleared in every edge of a core reset
+  assign limit_next = rst_n ? {limit_wdata[31:30], limit_wdata[11:0]} : 14'd0;
+
+  for (genvar g = 0; g < 32; g++) begin : g_limit
+    logic        limit_clock;
+    logic [13:0] setting;
+
+    psfp_clock_gate u_clock_gate (
+      .clk     (clk),
+      .enable  (~rst_n | (limit_write & (limit_gate == 5'(g)))),
+      .scan_en (scan_en),
+      .gclk    (limit_clock)
+    );
+
+    always_ff @(posedge limit_clock) begin
+      setting <= limit_next;
+    end
+
+    assign gate_limit[g] = setting;
+  end
+
+  always_ff @(posedge clk) begin
+    for (int g = 0; g < 32; g++) begin
+      if (!rst_n) begin
+        gate_latched[g] <= 1'b0;
+      end else if (octet_latch & (slot_gate == 5'(g))) begin
+        gate_latched[g] <= 1'b1;
+      end else begin
+        gate_latched[g] <= latch_kept[g];
+      end
+    end
+  end
+
+  assign limit_read = gate_limit[limit_gate];
+  assign limit_rdata = {limit_read[13:12], 18'd0, limit_read[11:0]};
+
   // judgement, held from S+1 to S+5
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN pristine/rtl/psfp_pkg.sv work/rtl/psfp_pkg.sv
--- pristine/rtl/psfp_pkg.sv	2026-12-27 18:47:39.196570552 +0000
+++ work/rtl/psfp_pkg.sv	2026-12-27 18:47:39.202572390 +0000
@@ -58,6 +58,9 @@
   localparam logic [11:0] ADDR_ID     = 12'h100;
   localparam logic [11:0] ADDR_STATUS = 12'h101;
   localparam logic [11:0] ADDR_TIME   = 12'h102;
-  localparam logic [31:0] ID_REVISION_A = 32'h5053_4641;
+  localparam logic [11:0] ADDR_GATE_LIMIT   = 12'h120;
+  localparam logic [11:0] ADDR_GATE_LATCHED = 12'h140;
+  localparam logic [11:0] ADDR_LIMIT_STATUS = 12'h141;
+  localparam logic [31:0] ID_REVISION_B = 32'h5053_4642;
 
 endpackage
diff -ruN pristine/rtl/psfp_port_buffer.sv work/rtl/psfp_port_buffer.sv
--- pristine/rtl/psfp_port_buffer.sv	2026-12-27 18:47:39.196662854 +0000
+++ work/rtl/psfp_port_buffer.sv	2026-12-27 18:47:39.309133954 +0000
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
   output logic        accept,
   input  logic        pin_start,
   input  logic        pin_express,
@@ -278,6 +279,7 @@
   psfp_buffer_request u_request (
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .pin_start       (pin_start),
     .pin_express     (pin_express),
     .pin_handle      (pin_handle),
diff -ruN pristine/rtl/psfp_regs.sv work/rtl/psfp_regs.sv
--- pristine/rtl/psfp_regs.sv	2026-12-27 18:47:39.196751591 +0000
+++ work/rtl/psfp_regs.sv	2026-12-27 18:47:39.202839842 +0000
@@ -24,6 +24,12 @@
   output logic [31:0] mtr_wdata,
   input  logic        mtr_ack,
   input  logic [31:0] mtr_rdata,
+  output logic        limit_write,
+  output logic        latch_clear,
+  output logic [4:0]  limit_gate,
+  output logic [31:0] limit_wdata,
+  input  logic [31:0] limit_rdata,
+  input  logic [31:0] gate_latched,
   input  logic        init_done,
   input  logic [15:0] time_now
 );
@@ -62,6 +68,9 @@
   logic [31:0] access_rdata;
   logic        to_filter;
   logic        to_meter;
+  logic        to_limit;
+  logic        local_write;
+  logic        limit_status;
   logic [31:0] local_rdata;
 
   // register side
@@ -136,16 +145,37 @@
   // core side
   assign to_filter = access_addr[11:8] == 4'h0;
   assign to_meter = access_addr[11:9] == 3'b001;
+  assign to_limit = access_addr[11:5] == ADDR_GATE_LIMIT[11:5];
 
   always_comb begin
     case (access_addr)
-      ADDR_ID:     local_rdata = ID_REVISION_A;
-      ADDR_STATUS: local_rdata = {31'd0, init_done};
-      ADDR_TIME:   local_rdata = {16'd0, time_now};
-      default:     local_rdata = '0;
+      ADDR_ID:           local_rdata = ID_REVISION_B;
+      ADDR_STATUS:       local_rdata = {31'd0, init_done};
+      ADDR_TIME:         local_rdata = {16'd0, time_now};
+      ADDR_GATE_LATCHED: local_rdata = gate_latched;
+      ADDR_LIMIT_STATUS: local_rdata = {31'd0, limit_status};
+      default:           local_rdata = to_limit ? limit_rdata : '0;
     endcase
   end
 
+  // local writes
+  // A local write is done in the decode cycle even when its request has
+  // fallen meanwhile, as a table access that has begun is finished.
+  assign local_write = (core_state == CORE_DECODE) & ~to_filter & ~to_meter & access_write;
+  assign limit_write = local_write & to_limit;
+  assign latch_clear = local_write & (access_addr == ADDR_GATE_LATCHED);
+  assign limit_gate = access_addr[4:0];
+  assign limit_wdata = access_wdata;
+
+  // core reset seen, set in every edge of a core reset
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      limit_status <= 1'b1;
+    end else if (local_write & (access_addr == ADDR_LIMIT_STATUS) & access_wdata[0]) begin
+      limit_status <= 1'b0;
+    end
+  end
+
   // An access is acknowledged only if its request stayed up throughout. One
   // whose request fell meanwhile (register reset) is finished without an
   // acknowledge, and a request that is up afterwards is a new one.
