`timescale 1ns / 1ps

module psfp_tb;

  localparam int LANE_WORDS = 1 << 17;
  localparam int CTL_ENTRIES = 1024;
  localparam int REG_ENTRIES = 2048;
  localparam int EXP_ENTRIES = 1 << 13;
  localparam int DATA_WORDS = 1 << 16;
  localparam int EVT_ENTRIES = 1 << 12;
  localparam int FRAME_IDS = 1 << 16;
  localparam int PROBES = 16;
  localparam int SHOWN_ERRORS = 30;
  localparam int MAX_ERRORS = 2000;

  localparam int CTL_GATE = 1;
  localparam int CTL_READY = 2;
  localparam int CTL_CORE_RESET = 3;
  localparam int CTL_REG_RESET = 4;
  localparam int CTL_BOTH_RESETS = 5;
  localparam int CTL_WINDOW_START = 6;
  localparam int CTL_WINDOW_END = 7;
  localparam int CTL_READY_CHECK = 8;
  localparam int CTL_END = 9;
  localparam int CTL_PROBE = 10;
  localparam int CTL_LATENCY_LIMIT = 11;
  localparam int CTL_SWEEP = 12;
  localparam int CTL_MARK = 13;
  localparam int CTL_AFTER = 14;
  localparam int CTL_BUS_ORDER = 15;

  localparam int MARKS = 16;
  localparam int AFTERS = 128;

  localparam int RESET_CORE = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_BOTH = 3;

  localparam int REF_REQ_RISE = 0;
  localparam int REF_ACK_RISE = 1;
  localparam int REF_REQ_FALL = 2;

  localparam int SMD_E = 0;

  localparam int IDLE = 0;
  localparam int BEATS = 1;
  localparam int WAIT_VERDICT = 2;

  // design under test
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic [7:0]   mac_valid;
  logic [7:0]   mac_ready;
  logic [127:0] mac_data;
  logic [7:0]   mac_sop;
  logic [7:0]   mac_eop;
  logic [7:0]   mac_odd;
  logic [31:0]  mac_smd;
  logic [15:0]  mac_frag;
  logic [63:0]  mac_handle;
  logic [7:0]   mac_err;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_sof;
  logic         out_eof;
  logic [3:0]   out_bytes;
  logic [2:0]   out_port;
  logic         out_express;
  logic         out_verdict_valid;
  logic [2:0]   out_verdict_port;
  logic         out_verdict_express;
  logic         out_verdict_pass;
  logic         out_verdict_yellow;
  logic [31:0]  gate_state;
  logic         evt_valid;
  logic [3:0]   evt_code;
  logic [2:0]   evt_port;
  logic [7:0]   evt_handle;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  psfp dut (
    .clk_core            (clk_core),
    .clk_reg             (clk_reg),
    .rst_core_n          (rst_core_n),
    .rst_reg_n           (rst_reg_n),
    .mac_valid           (mac_valid),
    .mac_ready           (mac_ready),
    .mac_data            (mac_data),
    .mac_sop             (mac_sop),
    .mac_eop             (mac_eop),
    .mac_odd             (mac_odd),
    .mac_smd             (mac_smd),
    .mac_frag            (mac_frag),
    .mac_handle          (mac_handle),
    .mac_err             (mac_err),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_sof             (out_sof),
    .out_eof             (out_eof),
    .out_bytes           (out_bytes),
    .out_port            (out_port),
    .out_express         (out_express),
    .out_verdict_valid   (out_verdict_valid),
    .out_verdict_port    (out_verdict_port),
    .out_verdict_express (out_verdict_express),
    .out_verdict_pass    (out_verdict_pass),
    .out_verdict_yellow  (out_verdict_yellow),
    .gate_state          (gate_state),
    .evt_valid           (evt_valid),
    .evt_code            (evt_code),
    .evt_port            (evt_port),
    .evt_handle          (evt_handle),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // cases
  logic [95:0]  lane_mem [LANE_WORDS];
  logic [95:0]  ctl_mem [CTL_ENTRIES];
  logic [255:0] reg_mem [REG_ENTRIES];
  logic [127:0] exp_mem [EXP_ENTRIES];
  logic [127:0] data_mem [DATA_WORDS];
  logic [63:0]  evt_mem [EVT_ENTRIES];

  string test;
  bit    trace;
  real   period_ns;
  int    errors;
  bit    finished;

  // time
  longint cycle;
  longint t0;
  bit     t0_valid;
  longint watchdog;
  bit     end_seen;

  // resets
  bit     core_in_reset;
  bit     reg_in_reset;
  bit     reset_seen;
  bit     core_ready_seen;
  longint released;
  int     phase;
  int     reset_count;

  // lanes
  int     lane_ptr [8];
  int     lane_end [8];
  bit     presenting [8];
  int     word_index [8];
  int     express_frame [8];
  longint express_accept [8][1024];
  longint end_edge [FRAME_IDS];
  longint verdict_edge [FRAME_IDS];
  logic [7:0] last_ready;

  // control
  int     ctl_ptr;
  int     ctl_count;
  int     ready_mode;
  int     ready_percent;
  bit     ready_check;
  logic [7:0] ready_lanes;
  bit     latency_limit;

  // probes
  int     probe_count;
  int     probe_meter [PROBES];
  int     probe_delta [PROBES];
  longint anchor [PROBES + 1];
  bit     anchor_valid [PROBES + 1];
  int     probe_offset;
  bit     probe_offset_valid;
  int     grid_meter;
  int     grid_time;
  bit     grid_valid;
  int     time_reference;
  longint time_reference_edge;
  bit     time_reference_valid;

  // scoreboard
  int     ctx_ptr [16];
  int     ctx_end [16];
  int     ctx_state [16];
  int     ctx_offset [16];
  int     held [16];
  bit     held_pass [16][4];
  bit     held_yellow [16][4];
  longint held_edge [16][4];
  int     evt_ptr [8];
  int     evt_end [8];
  longint last_event;
  int     race_choice [256];

  // anchors taken from the pins, and control entries counted from them
  int     mark_count;
  int     mark_frame [MARKS];
  int     mark_anchor [MARKS];
  bit     mark_last [MARKS];
  bit     mark_quiet [MARKS];
  int     after_count;
  logic [95:0] after_entry [AFTERS];
  int     after_anchor [AFTERS];
  bit     after_done [AFTERS];

  // order of the beats that wait when out_ready rises
  bit     order_active;
  bit     order_skip;
  int     order_left [8];
  logic [7:0] order_waiting [8];
  int     order_express;
  int     order_early;
  int     order_turns;

  // output timing
  bit     beat_new;
  longint window_start;
  longint window_end;
  int     window_frames;
  int     max_express_latency;
  int     max_verdict_latency;
  int     worst_express_frame;
  int     worst_verdict_frame;

  // sweeps that must put a frame behind another slot
  int     sweep_first [8];
  int     sweep_count [8];
  int     sweeps;

  // counts
  int     beats_seen;
  int     events_seen;
  int     reads_checked;
  int     frames_passed;
  int     frames_dropped;

  // register host
  int     reg_ptr;
  int     reg_count;
  bit     host_done;
  bit     host_abort;
  bit     injection_pending;

  // revision B's copy runs from the project's root with its own cases
  function automatic string path(string kind);
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/";
    end
    return {folder, test, ".", kind, ".hex"};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR %t edge %0d: %s", $realtime, cycle - t0, message);
    end
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // clocks
  initial begin
    $timeformat(-9, 1, " ns", 0);
    clk_core = 1'b0;
    clk_reg = 1'b0;
    period_ns = 13.333;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk_core period %0.3f ns", period_ns);
    end
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #3.1;
        forever #20.0 clk_reg = ~clk_reg;
      end
    join_none
  end

  // start
  initial begin
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    t0 = 0;
    t0_valid = 1'b0;
    watchdog = 0;
    end_seen = 1'b0;
    core_in_reset = 1'b1;
    reg_in_reset = 1'b1;
    reset_seen = 1'b0;
    core_ready_seen = 1'b0;
    released = 0;
    phase = 0;
    reset_count = 0;
    ctl_ptr = 1;
    ready_mode = 1;
    ready_percent = 100;
    ready_check = 1'b0;
    ready_lanes = '1;
    latency_limit = 1'b0;
    probe_count = 0;
    sweeps = 0;
    probe_offset = 0;
    probe_offset_valid = 1'b0;
    grid_valid = 1'b0;
    time_reference_valid = 1'b0;
    last_event = -100;
    beat_new = 1'b1;
    window_start = 0;
    window_end = 0;
    window_frames = 0;
    max_express_latency = 0;
    max_verdict_latency = 0;
    worst_express_frame = 0;
    worst_verdict_frame = 0;
    beats_seen = 0;
    events_seen = 0;
    reads_checked = 0;
    frames_passed = 0;
    frames_dropped = 0;
    host_done = 1'b0;
    host_abort = 1'b0;
    injection_pending = 1'b0;
    for (int i = 0; i <= PROBES; i++) begin
      anchor[i] = 0;
      anchor_valid[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      race_choice[i] = 0;
    end
    for (int i = 0; i < FRAME_IDS; i++) begin
      end_edge[i] = -1;
      verdict_edge[i] = -1;
    end
    for (int p = 0; p < 8; p++) begin
      presenting[p] = 1'b0;
      word_index[p] = 0;
      express_frame[p] = 0;
    end

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    mac_valid <= '0;
    mac_data <= '0;
    mac_sop <= '0;
    mac_eop <= '0;
    mac_odd <= '0;
    mac_smd <= '0;
    mac_frag <= '0;
    mac_handle <= '0;
    mac_err <= '0;
    out_ready <= 1'b1;
    gate_state <= '1;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    // scan_en opens the merge unit's clock gate for the power-on reset. A
    // random start can hold the gate shut with the reset already low, and the
    // simulator then never applies the reset to the flops behind it.
    scan_en = 1'b1;
    test_mode = 1'b0;
    scan_in = '0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    $display("test %s", test);
    $readmemh(path("lane"), lane_mem);
    $readmemh(path("ctl"), ctl_mem);
    $readmemh(path("reg"), reg_mem);
    $readmemh(path("exp"), exp_mem);
    $readmemh(path("data"), data_mem);
    $readmemh(path("evt"), evt_mem);
    for (int p = 0; p < 8; p++) begin
      lane_ptr[p] = int'(lane_mem[p][31:0]);
      lane_end[p] = int'(lane_mem[p + 1][31:0]);
      evt_ptr[p] = int'(evt_mem[p][31:0]);
      evt_end[p] = int'(evt_mem[p + 1][31:0]);
    end
    for (int c = 0; c < 16; c++) begin
      ctx_ptr[c] = int'(exp_mem[c][31:0]);
      ctx_end[c] = int'(exp_mem[c + 1][31:0]);
      ctx_state[c] = IDLE;
      ctx_offset[c] = 0;
      held[c] = 0;
    end
    ctl_count = int'(ctl_mem[0][31:0]);
    reg_count = int'(reg_mem[0][31:0]);
    for (int i = 1; i <= ctl_count; i++) begin
      if (int'(ctl_mem[i][51:48]) == CTL_PROBE && probe_count < PROBES) begin
        probe_meter[probe_count] = int'(ctl_mem[i][6:0]);
        probe_delta[probe_count] = int'($signed(ctl_mem[i][47:32]));
        probe_count++;
      end
      if (int'(ctl_mem[i][51:48]) == CTL_SWEEP && sweeps < 8) begin
        sweep_first[sweeps] = int'(ctl_mem[i][31:0]);
        sweep_count[sweeps] = int'(ctl_mem[i][47:32]);
        sweeps++;
      end
      if (int'(ctl_mem[i][51:48]) == CTL_END) begin
        watchdog = longint'($signed(ctl_mem[i][95:64])) + longint'(ctl_mem[i][47:32]) * 256;
      end
    end

    // marks, and entries counted from anchors, which carry the kind that
    // runs in bits 43:40
    for (int i = 1; i <= ctl_count; i++) begin
      if (int'(ctl_mem[i][51:48]) == CTL_MARK && mark_count < MARKS) begin
        mark_frame[mark_count] = int'(ctl_mem[i][31:0]);
        mark_anchor[mark_count] = int'(ctl_mem[i][35:32]);
        mark_last[mark_count] = ctl_mem[i][36];
        mark_quiet[mark_count] = ctl_mem[i][37];
        mark_count++;
      end else if (int'(ctl_mem[i][51:48]) == CTL_MARK) begin
        fail($sformatf("control entry %0d: more than %0d marks", i, MARKS));
        break;
      end
      if (int'(ctl_mem[i][51:48]) == CTL_AFTER && after_count < AFTERS) begin
        after_entry[after_count] = ctl_mem[i];
        after_entry[after_count][51:48] = ctl_mem[i][43:40];
        after_entry[after_count][47:32] = '0;
        after_anchor[after_count] = int'(ctl_mem[i][35:32]);
        after_done[after_count] = 1'b0;
        after_count++;
      end else if (int'(ctl_mem[i][51:48]) == CTL_AFTER) begin
        fail($sformatf("control entry %0d: more than %0d entries counted from anchors", i, AFTERS));
        break;
      end
    end

    // both resets at their minimum length from the start state
    #(120.0 + 7.3);
    scan_en = 1'b0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_in_reset = 1'b0;
    reg_in_reset = 1'b0;
    reset_seen = 1'b1;
  end

  // resets
  task automatic core_reset_begin(bit complete);
    if (complete) begin
      for (int c = 0; c < 16; c++) begin
        if (ctx_state[c] != IDLE ||
            (ctx_ptr[c] < ctx_end[c] && int'(exp_mem[ctx_ptr[c]][63:56]) <= phase)) begin
          fail($sformatf("core reset: port %0d %s has frames of the finished traffic left (frame %0d)",
                         c / 2, c % 2 ? "express" : "preemptable",
                         int'(exp_mem[ctx_ptr[c]][15:0])));
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (evt_ptr[p] < evt_end[p] && int'(evt_mem[evt_ptr[p]][39:32]) <= phase) begin
          fail($sformatf("core reset: port %0d has events of the finished traffic left (frame %0d)",
                         p, int'(evt_mem[evt_ptr[p]][63:48])));
        end
      end
    end
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_ready_seen = 1'b0;
    reset_count++;
    phase++;

    // the buffer writer drops unfinished frames and pending verdicts
    for (int c = 0; c < 16; c++) begin
      while (ctx_ptr[c] < ctx_end[c] && int'(exp_mem[ctx_ptr[c]][63:56]) < phase) begin
        ctx_ptr[c]++;
      end
      ctx_state[c] = IDLE;
      ctx_offset[c] = 0;
      held[c] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      while (evt_ptr[p] < evt_end[p] && int'(evt_mem[evt_ptr[p]][39:32]) < phase) begin
        evt_ptr[p]++;
      end
      while (lane_ptr[p] < lane_end[p] && int'(lane_mem[lane_ptr[p]][53:46]) < phase) begin
        lane_ptr[p] += 1 + (int'(lane_mem[lane_ptr[p]][86:76]) + 5) / 6;
      end
      presenting[p] = 1'b0;
      word_index[p] = 0;
    end
  endtask

  task automatic pulse_reset(int kind, int length, bit complete);
    #(period_ns * 0.37);
    if (trace) begin
      $display("%t edge %0d: reset %0d for %0d clk_reg cycles", $realtime, cycle - t0, kind, length);
    end
    if (kind == RESET_CORE || kind == RESET_BOTH) begin
      core_reset_begin(complete);
    end
    if (kind == RESET_REG || kind == RESET_BOTH) begin
      rst_reg_n = 1'b0;
      reg_in_reset = 1'b1;
      host_abort = 1'b1;
      reset_count++;
    end
    #(40.0 * length + 1.7);
    if (kind == RESET_CORE || kind == RESET_BOTH) begin
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
    end
    if (kind == RESET_REG || kind == RESET_BOTH) begin
      rst_reg_n = 1'b1;
      reg_in_reset = 1'b0;
    end
  endtask

  // checks of one verdict or read against an entry that may have a raced
  // alternative
  function automatic bit choose(bit has_alt, int race, bit first, bit second);
    if (!has_alt) begin
      return first;
    end
    if (race_choice[race] == 0) begin
      if (first && !second) begin
        race_choice[race] = 1;
      end else if (second && !first) begin
        race_choice[race] = 2;
      end
      return first || second;
    end
    return race_choice[race] == 1 ? first : second;
  endfunction

  task automatic take_verdict(int port, bit express, bit pass, bit yellow);
    int c;
    c = port * 2 + int'(express);
    if (!express && ctx_state[c] == BEATS && ctx_ptr[c] < ctx_end[c]) begin
      fail($sformatf("port %0d preemptable: second verdict outstanding, frame %0d has %0d of %0d bytes",
                     port, int'(exp_mem[ctx_ptr[c]][15:0]), ctx_offset[c], int'(exp_mem[ctx_ptr[c]][50:40])));
      // kept for the next frames, so that one early verdict fails once
      if (held[c] < 4) begin
        held_pass[c][held[c]] = pass;
        held_yellow[c][held[c]] = yellow;
        held_edge[c][held[c]] = cycle;
        held[c]++;
      end
      return;
    end
    apply_verdict(c, pass, yellow, cycle);
  endtask

  task automatic apply_verdict(int c, bit pass, bit yellow, longint seen);
    logic [127:0] entry;
    bit has_alt;
    bit ok;
    bit express;
    int port;
    int frame;
    longint latency;
    port = c / 2;
    express = c % 2 == 1;
    if (ctx_ptr[c] >= ctx_end[c]) begin
      fail($sformatf("port %0d %s: verdict pass %0d yellow %0d, no frame expected",
                     port, express ? "express" : "preemptable", pass, yellow));
      return;
    end
    entry = exp_mem[ctx_ptr[c]];
    frame = int'(entry[15:0]);
    if (express && ctx_state[c] == BEATS) begin
      fail($sformatf("port %0d express: verdict of frame %0d before its last beat", port, frame));
    end
    has_alt = entry[24];
    ok = choose(has_alt, int'(entry[39:32]), {yellow, pass} == entry[21:20],
                {yellow, pass} == entry[23:22]);
    if (!ok) begin
      fail($sformatf("port %0d %s frame %0d: verdict pass %0d yellow %0d, expected pass %0d yellow %0d%s",
                     port, express ? "express" : "preemptable", frame, pass, yellow,
                     entry[20], entry[21], has_alt ? $sformatf(" or pass %0d yellow %0d", entry[22], entry[23]) : ""));
    end
    if (end_edge[frame] >= 0) begin
      latency = seen - 1 - end_edge[frame];
      if (latency > max_verdict_latency) begin
        max_verdict_latency = int'(latency);
        worst_verdict_frame = frame;
      end
      if (latency_limit && latency > 13) begin
        fail($sformatf("port %0d frame %0d: verdict %0d edges after its last word", port, frame, latency));
      end
    end
    verdict_edge[frame] = seen;
    if (pass) begin
      frames_passed++;
    end else begin
      frames_dropped++;
    end
    if (express) begin
      if (ctx_state[c] == IDLE && pass) begin
        fail($sformatf("port %0d express frame %0d: passed without beats", port, frame));
      end
      if (ctx_state[c] == WAIT_VERDICT && pass && ctx_offset[c] != int'(entry[50:40])) begin
        fail($sformatf("port %0d express frame %0d: passed with %0d of %0d bytes",
                       port, frame, ctx_offset[c], int'(entry[50:40])));
      end
      ctx_state[c] = IDLE;
      ctx_offset[c] = 0;
      ctx_ptr[c]++;
    end else if (pass) begin
      ctx_state[c] = BEATS;
      ctx_offset[c] = 0;
    end else begin
      ctx_ptr[c]++;
    end
  endtask

  task automatic drain_held(int c);
    while (held[c] > 0 && ctx_state[c] == IDLE) begin
      bit pass;
      bit yellow;
      longint seen;
      pass = held_pass[c][0];
      yellow = held_yellow[c][0];
      seen = held_edge[c][0];
      for (int i = 1; i < held[c]; i++) begin
        held_pass[c][i - 1] = held_pass[c][i];
        held_yellow[c][i - 1] = held_yellow[c][i];
        held_edge[c][i - 1] = held_edge[c][i];
      end
      held[c]--;
      apply_verdict(c, pass, yellow, seen);
    end
  endtask

  // anchor at the first or last word of a frame's mPacket
  task automatic take_mark(int frame, bit first, bit last);
    for (int i = 0; i < mark_count; i++) begin
      if (!mark_quiet[i] && mark_frame[i] == frame && (mark_last[i] ? last : first) &&
          !anchor_valid[mark_anchor[i]]) begin
        anchor[mark_anchor[i]] = cycle;
        anchor_valid[mark_anchor[i]] = 1'b1;
        if (trace) begin
          $display("%t edge %0d: anchor %0d at the %s word of frame %0d", $realtime, cycle - t0, mark_anchor[i],
                   mark_last[i] ? "last" : "first", frame);
        end
      end
    end
  endtask

  // nothing left of the frames before `first`
  function automatic bit quiet(int first);
    for (int c = 0; c < 16; c++) begin
      if (ctx_state[c] != IDLE || held[c] != 0 ||
          (ctx_ptr[c] < ctx_end[c] && int'(exp_mem[ctx_ptr[c]][15:0]) < first)) begin
        return 1'b0;
      end
    end
    for (int p = 0; p < 8; p++) begin
      if ((evt_ptr[p] < evt_end[p] && int'(evt_mem[evt_ptr[p]][63:48]) < first) ||
          (lane_ptr[p] < lane_end[p] && int'(lane_mem[lane_ptr[p]][75:60]) < first)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // anchors at quiet points, and the entries counted from anchors
  task automatic run_after();
    for (int i = 0; i < mark_count; i++) begin
      if (mark_quiet[i] && !anchor_valid[mark_anchor[i]] && cycle >= t0 && quiet(mark_frame[i])) begin
        anchor[mark_anchor[i]] = cycle;
        anchor_valid[mark_anchor[i]] = 1'b1;
        $display("anchor %0d at edge %0d: frames before %0d are out", mark_anchor[i], cycle - t0, mark_frame[i]);
      end
    end
    for (int i = 0; i < after_count; i++) begin
      if (!after_done[i] && anchor_valid[after_anchor[i]] &&
          cycle >= anchor[after_anchor[i]] + longint'($signed(after_entry[i][95:64]))) begin
        run_control(after_entry[i]);
        after_done[i] = 1'b1;
      end
    end
  endtask

  // from this edge on, the beat on offer goes first and then every express
  // beat that waits, the ports in turn, before any other beat. The case
  // holds out_ready low here and has every word of those beats inside.
  task automatic order_begin();
    int c;
    int left;
    order_skip = out_valid && !out_ready;
    order_express = 0;
    order_early = 0;
    order_turns = 0;
    left = 0;
    for (int p = 0; p < 8; p++) begin
      c = p * 2 + 1;
      order_left[p] = 0;
      order_waiting[p] = '0;
      if (ctx_ptr[c] < ctx_end[c] && ctx_state[c] != WAIT_VERDICT) begin
        order_left[p] = (int'(exp_mem[ctx_ptr[c]][50:40]) - (ctx_state[c] == BEATS ? ctx_offset[c] : 0) + 15) / 16;
      end
      left += order_left[p];
    end
    $display("bus order from edge %0d: %0d express beats wait%s", cycle - t0, left,
             order_skip ? $sformatf(" behind a %s beat of port %0d", out_express ? "express" : "preemptable",
                                    out_port) : "");
    order_active = left > 0;
  endtask

  task automatic order_beat(int port, bit express);
    int left;
    bit offered;
    if (!order_active) begin
      return;
    end
    offered = order_skip;
    order_skip = 1'b0;
    left = 0;
    for (int p = 0; p < 8; p++) begin
      left += order_left[p];
    end
    if (!express && !offered) begin
      order_early++;
      if (order_early == 1) begin
        fail($sformatf("bus order: preemptable beat of port %0d while %0d express beats wait", port, left));
      end
      return;
    end
    if (!express || order_left[port] == 0) begin
      return;
    end
    if (order_waiting[port] != 0 && !offered) begin
      order_turns++;
      if (order_turns == 1) begin
        fail($sformatf("bus order: express beat of port %0d before ports %08b had their turn", port,
                       order_waiting[port]));
      end
    end
    order_left[port]--;
    order_express++;
    for (int p = 0; p < 8; p++) begin
      order_waiting[p][port] = 1'b0;
      order_waiting[port][p] = p != port && order_left[p] > 0;
    end
    if (left == 1) begin
      order_active = 1'b0;
      $display("bus order: %0d express beats, %0d other beats among them, %0d out of turn", order_express,
               order_early, order_turns);
      if (order_early > 0 || order_turns > 0) begin
        fail($sformatf("bus order: %0d preemptable beats went before express beats, %0d express beats out of turn",
                       order_early, order_turns));
      end
    end
  endtask

  task automatic take_beat(int port, bit express, bit sof, bit eof, int bytes, logic [127:0] data);
    int c;
    logic [127:0] entry;
    logic [127:0] expected;
    logic [127:0] mask;
    int length;
    int count;
    int frame;
    int stored;
    int limit;
    int checked;
    bit may_drop;
    c = port * 2 + int'(express);
    beats_seen++;
    order_beat(port, express);
    if (!eof && bytes != 0) begin
      fail($sformatf("port %0d: out_bytes %0d on a beat without out_eof", port, bytes));
    end
    if (ctx_ptr[c] >= ctx_end[c]) begin
      fail($sformatf("port %0d %s: beat with no frame expected", port, express ? "express" : "preemptable"));
      return;
    end
    entry = exp_mem[ctx_ptr[c]];
    frame = int'(entry[15:0]);
    length = int'(entry[50:40]);
    if (!express && ctx_state[c] != BEATS) begin
      fail($sformatf("port %0d preemptable frame %0d: beat before its verdict", port, frame));
      return;
    end
    if (express) begin
      if (ctx_state[c] == WAIT_VERDICT) begin
        fail($sformatf("port %0d express frame %0d: next frame's beat before its verdict", port, frame));
        return;
      end
      if (ctx_state[c] == IDLE) begin
        ctx_state[c] = BEATS;
        ctx_offset[c] = 0;
      end
    end
    if (sof != (ctx_offset[c] == 0)) begin
      fail($sformatf("port %0d %s frame %0d: out_sof %0d at byte %0d", port,
                     express ? "express" : "preemptable", frame, sof, ctx_offset[c]));
    end
    count = eof ? (bytes == 0 ? 16 : bytes) : 16;
    may_drop = express && !(entry[20] || (entry[24] && entry[22]));

    // a dropped express frame carries its stored bytes (at most 1,536) and
    // up to four undefined bytes more
    stored = may_drop && length > 1536 ? 1536 : length;
    limit = may_drop ? stored + 4 : length;
    if (ctx_offset[c] + count > limit) begin
      fail($sformatf("port %0d %s frame %0d: beat of %0d bytes at byte %0d, past the frame's %0d bytes%s", port,
                     express ? "express" : "preemptable", frame, count, ctx_offset[c], length,
                     may_drop ? $sformatf(" (%0d stored, dropped)", stored) : ""));
    end else if (ctx_offset[c] < stored) begin
      checked = stored - ctx_offset[c] < count ? stored - ctx_offset[c] : count;
      expected = data_mem[int'(entry[87:64]) + ctx_offset[c] / 16];
      mask = ~('1 >> (8 * checked));
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("port %0d %s frame %0d: data at byte %0d is %h, expected %h", port,
                       express ? "express" : "preemptable", frame, ctx_offset[c], data & mask,
                       expected & mask));
      end
    end
    ctx_offset[c] += count;
    if (eof) begin
      if (!may_drop && ctx_offset[c] != length) begin
        fail($sformatf("port %0d %s frame %0d: out_eof after %0d of %0d bytes", port,
                       express ? "express" : "preemptable", frame, ctx_offset[c], length));
      end
      if (may_drop && ctx_offset[c] < stored) begin
        fail($sformatf("port %0d express frame %0d: dropped frame ends after %0d of its %0d stored bytes", port,
                       frame, ctx_offset[c], stored));
      end
      if (express) begin
        ctx_state[c] = WAIT_VERDICT;
      end else begin
        ctx_state[c] = IDLE;
        ctx_offset[c] = 0;
        ctx_ptr[c]++;
        drain_held(c);
      end
    end
  endtask

  task automatic take_event(int port, int code, int handle);
    logic [63:0] entry;
    bit ok;
    events_seen++;
    if (cycle - last_event < 4) begin
      fail($sformatf("events %0d edges apart", cycle - last_event));
    end
    last_event = cycle;
    if (evt_ptr[port] >= evt_end[port]) begin
      fail($sformatf("port %0d: event code %0d handle %02h, none expected", port, code, handle));
      return;
    end
    entry = evt_mem[evt_ptr[port]];
    ok = choose(entry[8], int'(entry[31:24]), code == int'(entry[3:0]), code == int'(entry[7:4]));
    if (!ok || handle != int'(entry[23:16])) begin
      fail($sformatf("port %0d frame %0d: event code %0d handle %02h, expected code %0d%s handle %02h",
                     port, int'(entry[63:48]), code, handle, int'(entry[3:0]),
                     entry[8] ? $sformatf(" or %0d", int'(entry[7:4])) : "", int'(entry[23:16])));
    end
    evt_ptr[port]++;
  endtask

  // express beat latency: the last input word of the beat's data
  task automatic express_latency(int port);
    int c;
    int frame;
    int last_byte;
    int count;
    longint latency;
    c = port * 2 + 1;
    if (ctx_ptr[c] >= ctx_end[c]) begin
      return;
    end
    frame = int'(exp_mem[ctx_ptr[c]][15:0]);
    if (express_frame[port] != frame) begin
      return;
    end
    count = out_eof ? (out_bytes == 0 ? 16 : int'(out_bytes)) : 16;
    last_byte = (ctx_state[c] == BEATS ? ctx_offset[c] : 0) + count - 1;
    if (last_byte / 2 >= 1024) begin
      return;
    end
    latency = cycle - 1 - express_accept[port][last_byte / 2];
    if (latency > max_express_latency) begin
      max_express_latency = int'(latency);
      worst_express_frame = frame;
    end
    if (latency_limit && latency > 8) begin
      fail($sformatf("port %0d express frame %0d: beat at byte %0d valid %0d edges after its last word",
                     port, frame, last_byte, latency));
    end
  endtask

  // edge from which word `index` of the lane's mPacket may be presented
  function automatic longint word_time(logic [95:0] header, int index);
    int base;
    longint start;
    base = int'(header[59:54]);
    if (base == 0) begin
      start = t0;
    end else if (anchor_valid[base]) begin
      start = anchor[base];
    end else begin
      return -1;
    end
    start += longint'($signed(header[31:0]));
    return start + (header[90] ? index * 6 / 5 : index);
  endfunction

  // control entries
  task automatic run_control(logic [95:0] entry);
    int kind;
    int value;
    int arg;
    kind = int'(entry[51:48]);
    value = int'(entry[31:0]);
    arg = int'(entry[47:32]);
    case (kind)
      CTL_GATE: gate_state <= entry[31:0];
      CTL_READY: begin
        ready_mode = value;
        ready_percent = arg;
      end
      CTL_CORE_RESET: fork
        pulse_reset(RESET_CORE, arg, value[0]);
      join_none
      CTL_REG_RESET: fork
        pulse_reset(RESET_REG, arg, 1'b0);
      join_none
      CTL_BOTH_RESETS: fork
        pulse_reset(RESET_BOTH, arg, value[0]);
      join_none
      CTL_WINDOW_START: window_start = cycle;
      CTL_WINDOW_END: window_end = cycle;
      CTL_READY_CHECK: begin
        ready_check = value[0];
        ready_lanes = value[15:8] == 0 ? 8'hFF : value[15:8];
      end
      CTL_END: end_seen = 1'b1;
      CTL_LATENCY_LIMIT: latency_limit = value[0];
      CTL_BUS_ORDER: order_begin();
      default: ;
    endcase
  endtask

  function automatic bit all_seen();
    for (int c = 0; c < 16; c++) begin
      if (ctx_ptr[c] < ctx_end[c] || ctx_state[c] != IDLE) begin
        return 1'b0;
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (evt_ptr[p] < evt_end[p] || lane_ptr[p] < lane_end[p] || presenting[p]) begin
        return 1'b0;
      end
    end
    return host_done;
  endfunction

  task automatic report_pending();
    for (int c = 0; c < 16; c++) begin
      if (ctx_ptr[c] < ctx_end[c]) begin
        fail($sformatf("port %0d %s: %0d frames never finished, first is frame %0d (state %0d, %0d bytes seen)",
                       c / 2, c % 2 ? "express" : "preemptable", ctx_end[c] - ctx_ptr[c],
                       int'(exp_mem[ctx_ptr[c]][15:0]), ctx_state[c], ctx_offset[c]));
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (evt_ptr[p] < evt_end[p]) begin
        fail($sformatf("port %0d: %0d events never seen, first of frame %0d code %0d", p,
                       evt_end[p] - evt_ptr[p], int'(evt_mem[evt_ptr[p]][63:48]), int'(evt_mem[evt_ptr[p]][3:0])));
      end
      if (lane_ptr[p] < lane_end[p]) begin
        fail($sformatf("lane %0d: frame %0d stopped at word %0d", p, int'(lane_mem[lane_ptr[p]][75:60]),
                       word_index[p]));
      end
    end
    if (!host_done) begin
      fail($sformatf("register access %0d of %0d never finished", reg_ptr, reg_count));
    end
  endtask

  task automatic finish_run();
    real window_us;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    for (int i = 0; i < sweeps; i++) begin
      longint low;
      longint high;
      low = 1 << 30;
      high = -1;
      for (int f = sweep_first[i]; f < sweep_first[i] + sweep_count[i]; f++) begin
        if (verdict_edge[f] >= 0 && end_edge[f] >= 0) begin
          low = verdict_edge[f] - end_edge[f] < low ? verdict_edge[f] - end_edge[f] : low;
          high = verdict_edge[f] - end_edge[f] > high ? verdict_edge[f] - end_edge[f] : high;
        end
      end
      $display("sweep of frames %0d to %0d: verdict latency %0d to %0d", sweep_first[i],
               sweep_first[i] + sweep_count[i] - 1, low - 1, high - 1);
      if (high <= low) begin
        fail($sformatf("no frame of %0d to %0d waited behind another slot", sweep_first[i],
                       sweep_first[i] + sweep_count[i] - 1));
      end
    end
    $display("frames passed %0d, dropped %0d, beats %0d, events %0d, reads checked %0d",
             frames_passed, frames_dropped, beats_seen, events_seen, reads_checked);
    $display("worst verdict latency %0d (frame %0d), worst express beat latency %0d (frame %0d)",
             max_verdict_latency, worst_verdict_frame, max_express_latency, worst_express_frame);
    if (test == "latency") begin
      $display("FIGURE express_latency_cycles %0d", max_express_latency);
      $display("FIGURE verdict_latency_cycles %0d", max_verdict_latency);
    end
    if (test == "workload") begin
      // frames that ended in the window and got their verdict in time
      window_frames = 0;
      for (int i = 0; i < FRAME_IDS; i++) begin
        if (end_edge[i] >= window_start && end_edge[i] < window_end &&
            verdict_edge[i] >= 0 && verdict_edge[i] - end_edge[i] < 256) begin
          window_frames++;
        end
      end
      window_us = real'(window_end - window_start) * period_ns / 1000.0;
      $display("FIGURE frames_per_us %0.3f", real'(window_frames) / window_us);
      $display("%0d frames ended in a window of %0d edges", window_frames, window_end - window_start);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // core clock: pins, lanes, buffer bus, events and control
  always @(posedge clk_core) begin
    cycle = cycle + 1;

    if (reset_seen && !finished) begin
      if ($isunknown({mac_ready, out_valid, out_verdict_valid, evt_valid})) begin
        fail("control output unknown after reset");
      end
      if (core_in_reset && (mac_ready != 0 || out_valid || out_verdict_valid || evt_valid)) begin
        fail($sformatf("output active during core reset: mac_ready %02h out_valid %0d verdict %0d event %0d",
                       mac_ready, out_valid, out_verdict_valid, evt_valid));
      end
      if (!core_in_reset && mac_ready == 8'hFF) begin
        core_ready_seen = 1'b1;
      end
      if (core_in_reset) begin
        released = cycle;
      end else if (!core_ready_seen && cycle - released > 600) begin
        fail($sformatf("mac_ready %02h %0d edges after the core reset ended", mac_ready, cycle - released));
        core_ready_seen = 1'b1;
      end
      if (ready_check && core_ready_seen && !core_in_reset && t0_valid && (~mac_ready & ready_lanes) != 0) begin
        fail($sformatf("mac_ready %02h with out_ready high", mac_ready));
      end
    end

    // lanes: words accepted at this edge
    for (int p = 0; p < 8; p++) begin
      if (presenting[p] && mac_valid[p] && mac_ready[p] && !core_in_reset) begin
        logic [95:0] header;
        int frame;
        int count;
        header = lane_mem[lane_ptr[p]];
        frame = int'(header[75:60]);
        count = int'(header[86:76]);
        if (word_index[p] == 0) begin
          express_frame[p] = int'(header[35:32]) == SMD_E ? frame : 0;
        end
        if (word_index[p] < 1024) begin
          express_accept[p][word_index[p]] = cycle;
        end
        take_mark(frame, word_index[p] == 0, word_index[p] == count - 1);
        word_index[p]++;
        if (word_index[p] == count) begin
          if (!header[89]) begin
            end_edge[frame] = cycle;
          end
          lane_ptr[p] += 1 + (count + 5) / 6;
          word_index[p] = 0;
        end
        presenting[p] = 1'b0;
      end
    end

    if (trace && t0_valid) begin
      if (mac_ready != last_ready) begin
        $display("%t edge %0d: mac_ready %02h", $realtime, cycle - t0, mac_ready);
      end
      if (out_verdict_valid) begin
        $display("%t edge %0d: verdict port %0d express %0d pass %0d yellow %0d", $realtime, cycle - t0,
                 out_verdict_port, out_verdict_express, out_verdict_pass, out_verdict_yellow);
      end
      if (out_valid && out_ready) begin
        $display("%t edge %0d: beat port %0d express %0d sof %0d eof %0d bytes %0d %h", $realtime, cycle - t0,
                 out_port, out_express, out_sof, out_eof, out_bytes, out_data);
      end
      if (evt_valid) begin
        $display("%t edge %0d: event port %0d code %0d handle %02h", $realtime, cycle - t0, evt_port, evt_code,
                 evt_handle);
      end
    end
    last_ready = mac_ready;

    // buffer bus
    if (reset_seen && !core_in_reset && t0_valid) begin
      if (out_verdict_valid) begin
        take_verdict(int'(out_verdict_port), out_verdict_express, out_verdict_pass, out_verdict_yellow);
      end
      if (out_valid && beat_new && out_express) begin
        express_latency(int'(out_port));
      end
      if (out_valid && out_ready) begin
        take_beat(int'(out_port), out_express, out_sof, out_eof, int'(out_bytes), out_data);
      end
      beat_new = !out_valid || out_ready;
      if (evt_valid) begin
        if (evt_code == 0 || evt_code > 10) begin
          fail($sformatf("event code %0d", evt_code));
        end
        take_event(int'(evt_port), int'(evt_code), int'(evt_handle));
      end
    end

    // control
    if (t0_valid) begin
      while (ctl_ptr <= ctl_count && t0 + longint'($signed(ctl_mem[ctl_ptr][95:64])) <= cycle) begin
        run_control(ctl_mem[ctl_ptr]);
        ctl_ptr++;
      end
    end
    if (t0_valid) begin
      run_after();
    end

    // lanes: next words
    for (int p = 0; p < 8; p++) begin
      if (!presenting[p] && t0_valid && !core_in_reset && lane_ptr[p] < lane_end[p]) begin
        logic [95:0] header;
        logic [95:0] row;
        logic [15:0] data;
        longint due;
        bit last;
        header = lane_mem[lane_ptr[p]];
        due = word_time(header, word_index[p]);
        if (int'(header[53:46]) == phase && due >= 0 && due <= cycle) begin
          row = lane_mem[lane_ptr[p] + 1 + word_index[p] / 6];
          data = row[95 - 16 * (word_index[p] % 6) -: 16];
          last = word_index[p] == int'(header[86:76]) - 1;
          presenting[p] = 1'b1;
          mac_data[16 * p +: 16] <= data;
          mac_sop[p] <= word_index[p] == 0;
          mac_eop[p] <= last && !header[89];
          mac_odd[p] <= last && !header[89] ? header[87] : 1'($urandom);
          mac_err[p] <= last && !header[89] ? header[88] : 1'($urandom);
          mac_smd[4 * p +: 4] <= word_index[p] == 0 ? header[35:32] : 4'($urandom);
          mac_frag[2 * p +: 2] <= word_index[p] == 0 ? header[37:36] : 2'($urandom);
          mac_handle[8 * p +: 8] <= word_index[p] == 0 ? header[45:38] : 8'($urandom);
          mac_valid[p] <= 1'b1;
        end
      end
      if (!presenting[p]) begin
        mac_valid[p] <= 1'b0;
        mac_data[16 * p +: 16] <= 16'($urandom);
        mac_sop[p] <= 1'($urandom);
        mac_eop[p] <= 1'($urandom);
        mac_odd[p] <= 1'($urandom);
        mac_err[p] <= 1'($urandom);
        mac_smd[4 * p +: 4] <= 4'($urandom);
        mac_frag[2 * p +: 2] <= 2'($urandom);
        mac_handle[8 * p +: 8] <= 8'($urandom);
      end
    end

    // buffer writer readiness
    case (ready_mode)
      0: out_ready <= 1'b0;
      2: out_ready <= ($urandom % 100) < ready_percent;
      default: out_ready <= 1'b1;
    endcase

    // end of the run
    if (t0_valid && !finished) begin
      if (end_seen && all_seen()) begin
        finish_run();
      end else if (cycle - t0 > watchdog) begin
        $display("watchdog at edge %0d", cycle - t0);
        report_pending();
        finish_run();
      end
    end
  end

  // register host, on clk_reg
  task automatic inject(int kind, int reference, int delay, int length);
    longint start;
    start = cycle;
    case (reference)
      REF_REQ_RISE: wait (reg_req === 1'b1);
      REF_ACK_RISE: wait (reg_ack === 1'b1);
      default: begin
        wait (reg_req === 1'b1);
        wait (reg_req === 1'b0);
      end
    endcase
    repeat (delay) @(posedge clk_core);
    pulse_reset(kind, length, 1'b0);
    injection_pending = 1'b0;
  endtask

  task automatic access(input logic [255:0] entry, output logic [31:0] data, output bit done);
    int kind;
    int hold;
    int resets_before;
    bit core_open;
    realtime requested;
    done = 1'b0;
    data = '0;
    kind = int'(entry[153:152]);
    hold = int'(entry[180:173]);
    host_abort = 1'b0;
    if (kind != 0) begin
      injection_pending = 1'b1;
      fork
        inject(kind, int'(entry[155:154]), int'(entry[163:156]), int'(entry[171:164]));
      join_none
    end
    if (trace) begin
      $display("%t edge %0d: access %s %03h %08h", $realtime, cycle - t0, entry[140] ? "write" : "read",
               entry[139:128], entry[31:0]);
    end
    reg_req <= 1'b1;
    reg_write <= entry[140];
    reg_addr <= entry[139:128];
    reg_wdata <= entry[31:0];
    resets_before = reset_count;
    core_open = core_ready_seen && !core_in_reset;
    requested = $realtime;
    @(posedge clk_reg);
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      if (host_abort) begin
        reg_req <= 1'b0;
        return;
      end
    end
    data = reg_rdata;
    if (core_open && reset_count == resets_before && $realtime - requested > 2000.0) begin
      fail($sformatf("access to %03h acknowledged %0.1f ns after its request", entry[139:128],
                     $realtime - requested));
    end
    repeat (hold) begin
      @(posedge clk_reg);
      if (host_abort) begin
        reg_req <= 1'b0;
        return;
      end
    end
    reg_req <= 1'b0;
    @(posedge clk_reg);
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      if (host_abort) begin
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic check_read(logic [255:0] entry, logic [31:0] data);
    logic [31:0] mask;
    bit ok;
    mask = entry[127:96];
    reads_checked++;
    ok = choose(entry[142], int'(entry[151:144]), (data & mask) == (entry[63:32] & mask),
                (data & mask) == (entry[95:64] & mask));
    if (!ok) begin
      fail($sformatf("read of %03h gave %08h, expected %08h%s under mask %08h", entry[139:128], data,
                     entry[63:32], entry[142] ? $sformatf(" or %08h", entry[95:64]) : "", mask));
    end
  endtask

  task automatic probe_step(logic [255:0] entry, logic [31:0] data);
    int step;
    step = int'(entry[187:184]);
    if (step == 1) begin
      int frame;
      int offset;
      frame = int'(entry[15:0]);
      if (end_edge[frame] < 0) begin
        fail($sformatf("probe: reference frame %0d has no end", frame));
        return;
      end
      offset = int'((longint'(data[15:0]) - end_edge[frame]) & 64'hFFFF);
      // a refresh of the reference meter after its frame would move its
      // timestamp later, so the smaller offset is kept
      if (!probe_offset_valid || ((offset - probe_offset) & 16'hFFFF) >= 32768) begin
        probe_offset = offset;
      end
      probe_offset_valid = 1'b1;
    end else if (step == 2) begin
      longint now;
      longint age;
      longint refreshed;
      longint next;
      longint earliest;
      int meter;
      now = cycle;
      meter = int'(entry[6:0]);
      age = ((now + probe_offset) - longint'(data[15:0])) & 64'hFFFF;
      refreshed = now - age;
      earliest = now + 4100;
      for (int i = 0; i < probe_count; i++) begin
        next = refreshed + longint'(((probe_meter[i] - meter) & 127) * 256);
        while (next + probe_delta[i] < earliest) begin
          next += 32768;
        end
        anchor[i + 1] = next + probe_delta[i];
        anchor_valid[i + 1] = 1'b1;
        earliest = anchor[i + 1] + 200;
        $display("probe %0d: meter %0d refresh due at edge %0d, frame ends at edge %0d",
                 i, probe_meter[i], next - t0, anchor[i + 1] - t0);
      end
      $display("probe: meter %0d refreshed at edge %0d", meter, refreshed - t0);
      grid_meter = meter;
      grid_time = int'(data[15:0]);
      grid_valid = 1'b1;
    end else if (step == 3) begin
      int meter;
      int drift;
      meter = int'(entry[6:0]);

      // meter m is refreshed 256 cycles after meter m - 1, and the whole
      // table every 32,768 cycles; a refresh may wait a few slots behind frames
      drift = (int'(data[15:0]) - grid_time - (meter - grid_meter) * 256) & 32'h7FFF;
      if (drift >= 16384) begin
        drift -= 32768;
      end
      if (!grid_valid) begin
        fail($sformatf("refresh grid: meter %0d read before the reference meter", meter));
      end else if (drift > 32 || drift < -32) begin
        fail($sformatf("refresh grid: meter %0d has ts %04h, %0d cycles off the grid of meter %0d (ts %04h)",
                       meter, data[15:0], drift, grid_meter, grid_time));
      end
    end else if (step == 4) begin
      time_reference = int'(data[15:0]);
      time_reference_edge = cycle;
      time_reference_valid = 1'b1;
    end else if (step == 5) begin
      int meter;
      int age;
      meter = int'(entry[6:0]);

      // every meter is refreshed at least every 41,500 cycles; the time
      // register and the read data each lag their edge by a few cycles
      age = int'((longint'(time_reference) + (cycle - time_reference_edge) - longint'(data[15:0])) & 64'hFFFF);
      $display("meter %0d last updated %0d cycles before its read", meter, age);
      if (!time_reference_valid) begin
        fail($sformatf("meter %0d: ts read before the time register", meter));
      end else if (age > 41500 + 150) begin
        fail($sformatf("meter %0d: ts %04h is %0d cycles old, over the refresh interval of 41,500", meter,
                       data[15:0], age));
      end
    end
  endtask

  initial begin : host
    logic [255:0] entry;
    logic [31:0] data;
    bit done;
    longint due;
    int seen;
    reg_ptr = 1;
    wait (rst_reg_n === 1'b1 && rst_core_n === 1'b1);
    repeat (4) @(posedge clk_reg);

    // status until the meter pass is done
    entry = '0;
    entry[139:128] = 12'h101;
    data = '0;
    for (int i = 0; i < 100 && data[0] !== 1'b1; i++) begin
      access(entry, data, done);
    end
    if (data[0] !== 1'b1) begin
      fail("meter pass never done");
    end

    // tables
    while (reg_ptr <= reg_count && reg_mem[reg_ptr][141]) begin
      access(reg_mem[reg_ptr], data, done);
      if (!done) begin
        fail($sformatf("setup access %0d aborted", reg_ptr));
      end
      if (!reg_mem[reg_ptr][140] && reg_mem[reg_ptr][172]) begin
        check_read(reg_mem[reg_ptr], data);
      end
      reg_ptr++;
    end
    t0 = cycle + 2;
    t0_valid = 1'b1;
    $display("traffic starts at %t", $realtime);

    // timed accesses
    while (reg_ptr <= reg_count) begin
      entry = reg_mem[reg_ptr];
      if (entry[143]) begin
        // in the first clk_reg cycle after a reset: the one that the
        // previous access set off, or else the next one to come
        if (int'(reg_mem[reg_ptr - 1][153:152]) == 0) begin
          due = t0 + longint'($signed(entry[223:192]));
          wait (cycle >= due);
          seen = reset_count;
          wait (reset_count != seen);
        end
        wait (injection_pending == 1'b0);
        wait (rst_core_n === 1'b1 && rst_reg_n === 1'b1);
        @(posedge clk_reg);
      end else begin
        if (int'(entry[227:224]) != 0) begin
          wait (anchor_valid[int'(entry[227:224])]);
          due = anchor[int'(entry[227:224])] + longint'($signed(entry[223:192]));
        end else begin
          due = t0 + longint'($signed(entry[223:192]));
        end
        wait (cycle >= due && injection_pending == 1'b0);
        wait (rst_reg_n === 1'b1);
        @(posedge clk_reg);
      end
      access(entry, data, done);
      if (done && !entry[140] && entry[172]) begin
        check_read(entry, data);
      end
      if (done && !entry[140]) begin
        probe_step(entry, data);
      end
      if (!done && !entry[181]) begin
        fail($sformatf("access %0d to %03h cut off", reg_ptr, entry[139:128]));
      end
      wait (injection_pending == 1'b0);
      reg_ptr++;
    end
    host_done = 1'b1;
  end

  // register port during its reset
  always @(posedge clk_reg) begin
    if (reg_in_reset && reset_seen && reg_ack !== 1'b0) begin
      fail("reg_ack high during register reset");
    end
  end

  // a run that never reaches its traffic
  initial begin
    #5ms;
    if (!t0_valid) begin
      fail("table set-up never finished");
      finish_run();
    end
  end

endmodule
