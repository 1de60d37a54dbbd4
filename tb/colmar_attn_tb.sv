// Self-checking testbench of colmar_attn, run against the reference model's test cases.
`ifdef ATTN_L32
`define ATTN_TOP colmar_attn_l32
`else
`define ATTN_TOP colmar_attn
`endif
`timescale 1ns / 1ps

module colmar_attn_tb;

  import attn_pkg::*;

  // CASE STORAGE
  localparam int MAX_Q_BEATS   = 1 << 14;
  localparam int MAX_KV_BEATS  = 1 << 16;
  localparam int MAX_OUT_BEATS = 1 << 14;
  localparam int MAX_KWB_BEATS = 1 << 12;
  localparam int MAX_STEPS     = 1 << 8;
  localparam int META_HEADER   = 6;

  // STREAM FRAMING
  localparam int Q_STEP_BEATS   = 72;
  localparam int OUT_STEP_BEATS = 64;
  localparam int KWB_STEP_BEATS = 9;
  localparam int KV_LAST_BIT    = 530;
  localparam int KV_END_BIT     = 529;
  localparam int KV_V_BIT       = 528;

  // SCHEDULE
  localparam int STEP_OVERHEAD  = V_LAG - 1 + NEXT_K_GAP;   // cycles between first K beats beyond the tokens
  localparam int ROT_LIMIT      = 1024;
  localparam int ROT_WINDOW     = 16;     // ROT_CYCLES against the rotation seen at the ports
  localparam int DRAIN_MARGIN   = 128;
  localparam int SNAPSHOT_BEATS = 40;     // leading output beats of a step that are never refused

  // REGISTER MAP
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CFG_STATUS   = 16'h0004;
  localparam logic [15:0] REG_CFG_SCRATCH  = 16'h0008;
  localparam logic [15:0] REG_SCRATCH      = 16'h0100;
  localparam logic [15:0] REG_STATUS       = 16'h0104;
  localparam logic [15:0] REG_LANES        = 16'h0108;
  localparam logic [15:0] REG_STEPS        = 16'h0110;
  localparam logic [15:0] REG_TOKENS       = 16'h0114;
  localparam logic [15:0] REG_STALL_CYCLES = 16'h0118;
  localparam logic [15:0] REG_ROT_CYCLES   = 16'h011C;

  localparam logic [31:0] ID_VALUE        = 32'hC0A7_0001;
  localparam int          ABORTED_BIT     = 0;
  localparam int          OVERRUN_BIT     = 1;
  localparam int          IN_RESET_BIT    = 8;
  localparam int          Q_MISPLACED_BIT = 5;

  // REGISTER PORT TIMING
  localparam int CFG_LOCAL_CYCLES = 2;
  localparam int CFG_CROSS_CYCLES = 12;
  localparam int CFG_TIMEOUT      = 64;

  // RESETS
  localparam int RESET_EDGES     = 4;     // the internal reset acts from this edge after the pin
  localparam int RST_MIN_CLK     = 64;
  localparam int RST_MIN_CFG     = 4;
  localparam int CFG_RST_MIN_CFG = 8;
  localparam int CFG_RST_MIN_CLK = 8;

  typedef enum int {
    SINK_ALWAYS,
    SINK_RANDOM,
    SINK_WAIT_VALID,
    SINK_HOLD
  } sink_mode_t;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   cfg_clk = 1'b0;
  logic                   cfg_rst_n = 1'b0;
  logic                   kv_tvalid = 1'b0;
  logic                   kv_tready;
  logic [511:0]           kv_tdata = '0;
  logic [17:0]            kv_tuser = '0;
  logic                   kv_tlast = 1'b0;
  logic                   q_tvalid = 1'b0;
  logic                   q_tready;
  logic [255:0]           q_tdata = '0;
  logic                   q_tlast = 1'b0;
  logic                   out_tvalid;
  logic                   out_tready = 1'b0;
  logic [255:0]           out_tdata;
  logic                   out_tlast;
  logic                   kwb_valid;
  logic                   kwb_ready = 1'b0;
  logic [63:0]            kwb_data;
  logic                   kwb_last;
  logic                   cfg_req = 1'b0;
  logic                   cfg_we = 1'b0;
  logic [15:0]            cfg_addr = '0;
  logic [31:0]            cfg_wdata = '0;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  `ATTN_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .kv_tvalid  (kv_tvalid),
    .kv_tready  (kv_tready),
    .kv_tdata   (kv_tdata),
    .kv_tuser   (kv_tuser),
    .kv_tlast   (kv_tlast),
    .q_tvalid   (q_tvalid),
    .q_tready   (q_tready),
    .q_tdata    (q_tdata),
    .q_tlast    (q_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .kwb_valid  (kwb_valid),
    .kwb_ready  (kwb_ready),
    .kwb_data   (kwb_data),
    .kwb_last   (kwb_last),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RESET WINDOWS
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int rst_last_low = 0;
  bit clk_quiet = 1'b0;
  bit clk_judge = 1'b0;
  bit clk_reset_done = 1'b0;

  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  int cfg_last_low = 0;
  bit cfg_quiet = 1'b0;
  bit cfg_judge = 1'b0;
  bit cfg_reset_done = 1'b0;

  // Edges are counted where the pin is stable and published half a cycle later, so
  // that every monitor sees the window that belongs to the values it samples.
  always @(posedge clk) begin : clk_reset_edges
    if (rst_n === 1'b1) begin
      if (rst_high_edges == 0)
        rst_last_low = rst_low_edges;
      rst_low_edges = 0;
      if (rst_high_edges < 1000000)
        rst_high_edges++;
    end else begin
      rst_high_edges = 0;
      rst_low_edges++;
    end
  end

  always @(negedge clk) begin : clk_reset_window
    if (rst_low_edges >= RESET_EDGES)
      clk_reset_done = 1'b1;
    clk_quiet = (rst_low_edges >= RESET_EDGES)
             || (rst_high_edges > 0 && rst_high_edges < RESET_EDGES && rst_last_low >= RESET_EDGES);
    clk_judge = clk_reset_done && rst_high_edges >= RESET_EDGES;
  end

  always @(posedge cfg_clk) begin : cfg_reset_edges
    if (cfg_rst_n === 1'b1) begin
      if (cfg_high_edges == 0)
        cfg_last_low = cfg_low_edges;
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000000)
        cfg_high_edges++;
    end else begin
      cfg_high_edges = 0;
      cfg_low_edges++;
    end
  end

  always @(negedge cfg_clk) begin : cfg_reset_window
    if (cfg_low_edges >= RESET_EDGES)
      cfg_reset_done = 1'b1;
    cfg_quiet = (cfg_low_edges >= RESET_EDGES)
             || (cfg_high_edges > 0 && cfg_high_edges < RESET_EDGES && cfg_last_low >= RESET_EDGES);
    cfg_judge = cfg_reset_done && cfg_high_edges >= RESET_EDGES;
  end

  // STREAM RULES
  int kv_rule_errors;
  int q_rule_errors;
  int out_rule_errors;
  int kwb_rule_errors;

  attn_stream_check #(.WIDTH(531), .DUT_SOURCE(1'b0), .NAME("kv")) u_kv_check (
    .clk    (clk),
    .judge  (clk_judge),
    .quiet  (clk_quiet),
    .valid  (kv_tvalid),
    .ready  (kv_tready),
    .data   ({kv_tlast, kv_tuser, kv_tdata}),
    .errors (kv_rule_errors)
  );

  attn_stream_check #(.WIDTH(257), .DUT_SOURCE(1'b0), .NAME("q")) u_q_check (
    .clk    (clk),
    .judge  (clk_judge),
    .quiet  (clk_quiet),
    .valid  (q_tvalid),
    .ready  (q_tready),
    .data   ({q_tlast, q_tdata}),
    .errors (q_rule_errors)
  );

  attn_stream_check #(.WIDTH(257), .DUT_SOURCE(1'b1), .NAME("out")) u_out_check (
    .clk    (clk),
    .judge  (clk_judge),
    .quiet  (clk_quiet),
    .valid  (out_tvalid),
    .ready  (out_tready),
    .data   ({out_tlast, out_tdata}),
    .errors (out_rule_errors)
  );

  attn_stream_check #(.WIDTH(65), .DUT_SOURCE(1'b1), .NAME("kwb")) u_kwb_check (
    .clk    (clk),
    .judge  (clk_judge),
    .quiet  (clk_quiet),
    .valid  (kwb_valid),
    .ready  (kwb_ready),
    .data   ({kwb_last, kwb_data}),
    .errors (kwb_rule_errors)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;
  real   period_ns = 0.7407;
  int    clk_period_ps = 741;
  int    cfg_period_ps = 10000;
  int    cfg_phase_ps = 0;

  // FAILURES
  int fail_count = 0;

  function automatic void fail(input string message);
    if (fail_count < 40)
      $display("BENCH FAIL %s (at %0t)", message, $time);
    fail_count++;
  endfunction

  function automatic int total_failures();
    return fail_count + kv_rule_errors + q_rule_errors + out_rule_errors + kwb_rule_errors;
  endfunction

  task automatic finish_run();
    if (total_failures() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test %s: %0d failed checks", test_name, total_failures());
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // RANDOM NUMBERS
  logic [31:0] test_random = 32'h1;
  logic [31:0] kv_random = 32'h2;
  logic [31:0] q_random = 32'h3;
  logic [31:0] out_random = 32'h4;
  logic [31:0] kwb_random = 32'h5;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seeded(input int salt);
    logic [31:0] value;
    value = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (salt * 32'hC2B2_AE35);
    if (value == 0)
      value = 32'h1;
    return next_random(next_random(value));
  endfunction

  function automatic int draw(input int span);
    test_random = next_random(test_random);
    return int'(test_random[30:0]) % span;
  endfunction

  function automatic int random_gap(inout logic [31:0] state, input int long_permille,
                                    input int long_base, input int long_span);
    state = next_random(state);
    if (state[9:0] < long_permille)
      return long_base + int'(state[31:16]) % long_span;
    if (state[9:0] < 100)
      return 1 + int'(state[14:12]);
    return 0;
  endfunction

  // Gives -1 for a ready cycle, or the number of low cycles that follow this low one.
  // The caller keeps the low run itself: Verilator made a block's own variable that
  // was passed here as inout local to the block, and every low run ended at once.
  function automatic int random_low_run(inout logic [31:0] state, input int long_permille);
    state = next_random(state);
    if (state[9:0] < long_permille)
      return 100 + int'(state[31:16]) % 600;
    if (state[9:0] < 200)
      return int'(state[13:11]);
    return -1;
  endfunction

  // CASE DATA
  logic [31:0]  meta_mem [0:META_HEADER + MAX_STEPS - 1];
  logic [256:0] q_mem    [0:MAX_Q_BEATS - 1];
  logic [531:0] kv_mem   [0:MAX_KV_BEATS - 1];
  logic [256:0] out_mem  [0:MAX_OUT_BEATS - 1];
  logic [64:0]  kwb_mem  [0:MAX_KWB_BEATS - 1];
  int           kv_step  [0:MAX_KV_BEATS - 1];
  int           step_length [0:MAX_STEPS - 1];

  string        case_name = "";
  int           q_total = 0;
  int           kv_total = 0;
  int           out_total = 0;
  int           kwb_total = 0;
  int           step_total = 0;
  int           token_total = 0;
  logic [31:0]  status_expected = '0;

  task automatic load_case(input string name);
    string folder;
    int    step;

    folder = {case_root, "/", name};
    case_name = name;
    $readmemh({folder, "/meta.hex"}, meta_mem);
    q_total = meta_mem[0];
    kv_total = meta_mem[1];
    out_total = meta_mem[2];
    kwb_total = meta_mem[3];
    step_total = meta_mem[4];
    status_expected = meta_mem[5];

    if (q_total > MAX_Q_BEATS || kv_total > MAX_KV_BEATS || out_total > MAX_OUT_BEATS
        || kwb_total > MAX_KWB_BEATS || step_total > MAX_STEPS || step_total < 1) begin
      fail($sformatf("case %s does not fit the bench: %0d query, %0d KV, %0d output, %0d writeback beats, %0d steps",
                     name, q_total, kv_total, out_total, kwb_total, step_total));
      finish_run();
    end
    if (out_total != OUT_STEP_BEATS * step_total || kwb_total != KWB_STEP_BEATS * step_total)
      fail($sformatf("case %s: %0d output and %0d writeback beats for %0d steps",
                     name, out_total, kwb_total, step_total));

    $readmemh({folder, "/q.hex"}, q_mem, 0, q_total - 1);
    $readmemh({folder, "/kv.hex"}, kv_mem, 0, kv_total - 1);
    $readmemh({folder, "/out.hex"}, out_mem, 0, out_total - 1);
    $readmemh({folder, "/kwb.hex"}, kwb_mem, 0, kwb_total - 1);

    token_total = 0;
    for (int s = 0; s < step_total; s++) begin
      step_length[s] = meta_mem[META_HEADER + s];
      token_total += step_length[s];
    end

    step = 0;
    for (int i = 0; i < kv_total; i++) begin
      kv_step[i] = step;
      if (kv_mem[i][KV_LAST_BIT] && kv_mem[i][KV_END_BIT] && step < MAX_STEPS - 1)
        step++;
    end

    $display("case %s: %0d steps, %0d tokens, %0d query beats, %0d KV beats, STATUS %h",
             name, step_total, token_total, q_total, kv_total, status_expected);
  endtask

  // Unstalled cycles of the case plus a rotation and a drain for every step.
  function automatic int case_cycles();
    int cycles;
    cycles = 4000;
    for (int s = 0; s < step_total; s++)
      cycles += TOKEN_BEATS * step_length[s] + STEP_OVERHEAD + ROT_LIMIT + 200;
    return cycles;
  endfunction

  // TRAFFIC CONTROL
  bit         traffic_on = 1'b0;
  int         epoch = 0;              // a new value restarts every stream at its first beat
  bit         stall_mix = 1'b0;
  bit         injection = 1'b0;       // stall_mix with queries at full rate and short KV gaps
  sink_mode_t out_mode = SINK_ALWAYS;
  sink_mode_t kwb_mode = SINK_ALWAYS;
  bit         step_clean   [0:MAX_STEPS - 1];
  bit         step_q_wait  [0:MAX_STEPS - 1];
  bit         step_kv_wait [0:MAX_STEPS - 1];
  int         cycle = 0;
  int         out_count = 0;          // output beats taken
  int         kwb_count = 0;          // writeback beats taken

  always @(negedge clk)
    cycle++;

  // STREAM ACTIVITY
  int kv_idle_cycles = 0;             // KV beats left to send and none presented
  int kv_refused_cycles = 0;
  int out_refused_cycles = 0;
  int kwb_refused_cycles = 0;
  int out_refused_run = 0;
  int kwb_refused_run = 0;
  int out_longest_refusal = 0;
  int kwb_longest_refusal = 0;

  always @(posedge clk)
    if (traffic_on && clk_judge) begin
      if (kv_tvalid !== 1'b1 && kv_index < kv_total)
        kv_idle_cycles++;
      if (kv_tvalid === 1'b1 && kv_tready !== 1'b1)
        kv_refused_cycles++;
      if (out_tvalid === 1'b1 && out_tready !== 1'b1) begin
        out_refused_cycles++;
        out_refused_run++;
        if (out_refused_run > out_longest_refusal)
          out_longest_refusal = out_refused_run;
      end else
        out_refused_run = 0;
      if (kwb_valid === 1'b1 && kwb_ready !== 1'b1) begin
        kwb_refused_cycles++;
        kwb_refused_run++;
        if (kwb_refused_run > kwb_longest_refusal)
          kwb_longest_refusal = kwb_refused_run;
      end else
        kwb_refused_run = 0;
    end

  // KV SOURCE
  int           kv_index = 0;
  int           kv_gap = 0;
  int           kv_epoch = 0;
  bit           kv_valid_next = 1'b0;
  logic [531:0] kv_word_next = '0;
  int           kv_half_cycle [0:MAX_STEPS - 1];   // first closing beat of each step taken
  int           kv_tokens_in [0:MAX_STEPS - 1];    // K beats of each step taken

  function automatic bit kv_may_start();
    int step;
    if (!stall_mix || kv_index == 0)
      return 1'b1;
    step = kv_step[kv_index];
    if (step == kv_step[kv_index - 1] || !step_kv_wait[step])
      return 1'b1;
    return out_count >= OUT_STEP_BEATS * step;
  endfunction

  // Under injection the gaps are at most 127 cycles, so that a step's first half is
  // normally filled before the previous step ends and the step runs on its schedule.
  // The gaps were drawn for 8 beats a token and scale with TOKEN_BEATS, rounded up, so
  // that 32 lanes still get more than the 0.5 beats a cycle their tiles take. The draw
  // itself is the same at every lane count, and at 16 lanes so is every gap.
  localparam int INJECTION_TOKEN_BEATS = 8;

  function automatic int kv_next_gap();
    int gap;
    if (!stall_mix || kv_index >= kv_total || step_clean[kv_step[kv_index]])
      return 0;
    if (injection) begin
      gap = random_gap(kv_random, 16, 16, 112);
      return (gap * TOKEN_BEATS + INJECTION_TOKEN_BEATS - 1) / INJECTION_TOKEN_BEATS;
    end
    return random_gap(kv_random, 4, 128, 1024);
  endfunction

  always @(posedge clk) begin : kv_source
    if (kv_epoch != epoch) begin
      kv_epoch = epoch;
      kv_index = 0;
      kv_valid_next = 1'b0;
      for (int s = 0; s < MAX_STEPS; s++) begin
        kv_half_cycle[s] = -1;
        kv_tokens_in[s] = 0;
      end
      kv_gap = kv_next_gap();
    end else if (kv_tvalid === 1'b1 && kv_tready === 1'b1) begin
      if (!kv_mem[kv_index][KV_V_BIT])
        kv_tokens_in[kv_step[kv_index]]++;
      if (kv_mem[kv_index][KV_LAST_BIT] && kv_half_cycle[kv_step[kv_index]] < 0)
        kv_half_cycle[kv_step[kv_index]] = cycle;
      kv_index++;
      kv_valid_next = 1'b0;
      kv_gap = kv_next_gap();
    end

    if (rst_n !== 1'b1)
      kv_valid_next = 1'b0;
    else if (!kv_valid_next && traffic_on && kv_index < kv_total && kv_may_start()) begin
      if (kv_gap > 0)
        kv_gap--;
      else
        kv_valid_next = 1'b1;
    end

    if (kv_index >= kv_total)
      kv_word_next = '0;
    else if (kv_valid_next)
      kv_word_next = kv_mem[kv_index];
    else
      kv_word_next = ~kv_mem[kv_index];
  end

  always @(negedge clk) begin : kv_drive
    kv_tvalid = kv_valid_next;
    {kv_tlast, kv_tuser, kv_tdata} = kv_word_next[530:0];
  end

  // QUERY SOURCE
  int           q_index = 0;
  int           q_gap = 0;
  int           q_epoch = 0;
  bit           q_valid_next = 1'b0;
  logic [256:0] q_word_next = '0;
  int           q_first_cycle [0:MAX_STEPS - 1];
  int           q_last_cycle [0:MAX_STEPS - 1];

  function automatic bit q_may_start();
    int step;
    step = q_index / Q_STEP_BEATS;
    if (!stall_mix || q_index % Q_STEP_BEATS != 0 || step == 0 || !step_q_wait[step])
      return 1'b1;
    return out_count >= OUT_STEP_BEATS * step;
  endfunction

  function automatic int q_next_gap();
    if (!stall_mix || injection || q_index >= q_total || step_clean[q_index / Q_STEP_BEATS])
      return 0;
    return random_gap(q_random, 10, 32, 224);
  endfunction

  always @(posedge clk) begin : q_source
    if (q_epoch != epoch) begin
      q_epoch = epoch;
      q_index = 0;
      q_valid_next = 1'b0;
      for (int s = 0; s < MAX_STEPS; s++)
        q_first_cycle[s] = -1;
      q_gap = q_next_gap();
    end else if (q_tvalid === 1'b1 && q_tready === 1'b1) begin
      if (q_index % Q_STEP_BEATS == 0 && q_index / Q_STEP_BEATS < MAX_STEPS)
        q_first_cycle[q_index / Q_STEP_BEATS] = cycle;
      if (q_index % Q_STEP_BEATS == Q_STEP_BEATS - 1 && q_index / Q_STEP_BEATS < MAX_STEPS)
        q_last_cycle[q_index / Q_STEP_BEATS] = cycle;
      q_index++;
      q_valid_next = 1'b0;
      q_gap = q_next_gap();
    end

    if (rst_n !== 1'b1)
      q_valid_next = 1'b0;
    else if (!q_valid_next && traffic_on && q_index < q_total && q_may_start()) begin
      if (q_gap > 0)
        q_gap--;
      else
        q_valid_next = 1'b1;
    end

    if (q_index >= q_total)
      q_word_next = '0;
    else if (q_valid_next)
      q_word_next = q_mem[q_index];
    else
      q_word_next = ~q_mem[q_index];
  end

  always @(negedge clk) begin : q_drive
    q_tvalid = q_valid_next;
    {q_tlast, q_tdata} = q_word_next;
  end

  // SINK TIMING
  function automatic int sink_wait_cycles(input int beat, input int step_beats);
    if (beat == 0)
      return 600;
    if (beat % step_beats == 0)
      return 100 + draw(200);
    return draw(4);
  endfunction

  // OUTPUT SINK
  int          out_epoch = 0;
  int          out_low_run = 0;
  int          out_wait = 0;
  bit          out_ready_next = 1'b0;
  int          out_mismatches = 0;
  int          out_first_cycle [0:MAX_STEPS - 1];
  int          out_last_cycle = 0;

  function automatic void check_out(input int index, input logic [256:0] got);
    logic [256:0] want;
    int           beat;

    if (index >= out_total) begin
      fail($sformatf("case %s: output beat %0d beyond the %0d expected, got %h", case_name, index, out_total, got));
      return;
    end
    want = out_mem[index];
    if (got === want)
      return;

    beat = index % OUT_STEP_BEATS;
    out_mismatches++;
    fail_count++;
    if (out_mismatches > 4)
      return;
    $display("BENCH FAIL case %s output beat %0d (step %0d, beat %0d): expected %h got %h",
             case_name, index, index / OUT_STEP_BEATS, beat, want, got);
    for (int e = 0; e < 16; e++)
      if (got[16*e +: 16] !== want[16*e +: 16]) begin
        $display("  first difference at head %0d, dimension %0d: expected %h got %h",
                 e / 2, 2 * beat + e % 2, want[16*e +: 16], got[16*e +: 16]);
        break;
      end
    if (got[256] !== want[256])
      $display("  out_tlast expected %b got %b", want[256], got[256]);
  endfunction

  always @(posedge clk) begin : out_sink
    bit moved;
    int low;

    if (out_epoch != epoch) begin
      out_epoch = epoch;
      out_count = 0;
      for (int s = 0; s < MAX_STEPS; s++)
        out_first_cycle[s] = -1;
      out_low_run = 0;
      out_wait = sink_wait_cycles(0, OUT_STEP_BEATS);
      out_ready_next = 1'b0;
    end

    moved = clk_reset_done && out_tvalid === 1'b1 && out_tready === 1'b1;
    if (moved) begin
      check_out(out_count, {out_tlast, out_tdata});
      if (out_count < out_total && out_count % OUT_STEP_BEATS == 0)
        out_first_cycle[out_count / OUT_STEP_BEATS] = cycle;
      out_count++;
      out_last_cycle = cycle;
    end

    case (out_mode)
      SINK_ALWAYS:
        out_ready_next = 1'b1;
      SINK_HOLD:
        out_ready_next = 1'b0;
      SINK_RANDOM:
        if (out_count % OUT_STEP_BEATS < SNAPSHOT_BEATS) begin
          out_ready_next = 1'b1;
          out_low_run = 0;
        end else if (out_low_run > 0) begin
          out_low_run--;
          out_ready_next = 1'b0;
        end else begin
          low = random_low_run(out_random, 20);
          out_ready_next = low < 0;
          out_low_run = (low < 0) ? 0 : low;
        end
      SINK_WAIT_VALID:
        if (moved) begin
          out_ready_next = 1'b0;
          out_wait = sink_wait_cycles(out_count, OUT_STEP_BEATS);
        end else if (out_tvalid === 1'b1 && out_tready !== 1'b1) begin
          if (out_wait > 0)
            out_wait--;
          else
            out_ready_next = 1'b1;
        end
      default:
        out_ready_next = 1'b1;
    endcase
  end

  always @(negedge clk)
    out_tready = out_ready_next;

  // WRITEBACK SINK
  int          kwb_epoch = 0;
  int          kwb_low_run = 0;
  int          kwb_wait = 0;
  bit          kwb_ready_next = 1'b0;
  int          kwb_mismatches = 0;
  int          kwb_first_cycle [0:MAX_STEPS - 1];
  int          kwb_valid_cycles = 0;

  function automatic void check_kwb(input int index, input logic [64:0] got);
    logic [64:0] want;
    int          beat;

    if (index >= kwb_total) begin
      fail($sformatf("case %s: writeback beat %0d beyond the %0d expected, got %h", case_name, index, kwb_total, got));
      return;
    end
    want = kwb_mem[index];
    if (got === want)
      return;

    beat = index % KWB_STEP_BEATS;
    kwb_mismatches++;
    fail_count++;
    if (kwb_mismatches > 4)
      return;
    $display("BENCH FAIL case %s writeback beat %0d (step %0d, beat %0d): expected %h got %h",
             case_name, index, index / KWB_STEP_BEATS, beat + 1, want, got);
    if (beat < KWB_STEP_BEATS - 1) begin
      for (int e = 0; e < 16; e++)
        if (got[4*e +: 4] !== want[4*e +: 4]) begin
          $display("  first difference at element %0d: expected %h got %h",
                   16 * beat + e, want[4*e +: 4], got[4*e +: 4]);
          break;
        end
    end
  endfunction

  function automatic bit kwb_free();
    int step;
    step = kwb_count / KWB_STEP_BEATS;
    if (step >= MAX_STEPS - 1)
      return 1'b1;
    return step_clean[step] || step_clean[step + 1];
  endfunction

  always @(posedge clk) begin : kwb_sink
    bit moved;
    int low;

    if (kwb_epoch != epoch) begin
      kwb_epoch = epoch;
      kwb_count = 0;
      for (int s = 0; s < MAX_STEPS; s++)
        kwb_first_cycle[s] = -1;
      kwb_low_run = 0;
      kwb_wait = sink_wait_cycles(0, KWB_STEP_BEATS);
      kwb_ready_next = 1'b0;
    end

    if (kwb_valid === 1'b1 && kwb_ready !== 1'b1)
      kwb_valid_cycles++;
    else
      kwb_valid_cycles = 0;

    moved = clk_reset_done && kwb_valid === 1'b1 && kwb_ready === 1'b1;
    if (moved) begin
      check_kwb(kwb_count, {kwb_last, kwb_data});
      if (kwb_count < kwb_total && kwb_count % KWB_STEP_BEATS == 0)
        kwb_first_cycle[kwb_count / KWB_STEP_BEATS] = cycle;
      kwb_count++;
    end

    case (kwb_mode)
      SINK_ALWAYS:
        kwb_ready_next = 1'b1;
      SINK_HOLD:
        kwb_ready_next = 1'b0;
      SINK_RANDOM:
        if (kwb_free()) begin
          kwb_ready_next = 1'b1;
          kwb_low_run = 0;
        end else if (kwb_low_run > 0) begin
          kwb_low_run--;
          kwb_ready_next = 1'b0;
        end else begin
          low = random_low_run(kwb_random, 8);
          kwb_ready_next = low < 0;
          kwb_low_run = (low < 0) ? 0 : low;
        end
      SINK_WAIT_VALID:
        if (moved) begin
          kwb_ready_next = 1'b0;
          kwb_wait = sink_wait_cycles(kwb_count, KWB_STEP_BEATS);
        end else if (kwb_valid === 1'b1 && kwb_ready !== 1'b1) begin
          if (kwb_wait > 0)
            kwb_wait--;
          else
            kwb_ready_next = 1'b1;
        end
      default:
        kwb_ready_next = 1'b1;
    endcase
  end

  always @(negedge clk)
    kwb_ready = kwb_ready_next;

  // REGISTER PORT MONITOR
  int          cfg_cycle = 0;
  int          cfg_requests = 0;
  int          cfg_abandoned = 0;      // requests that end without an acknowledge
  int          cfg_acks = 0;
  int          cfg_ack_cycle = 0;
  logic [31:0] cfg_ack_data = '0;
  bit          cfg_busy = 1'b0;        // an access is in progress

  always @(posedge cfg_clk) begin : cfg_monitor
    if (cfg_quiet && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack is not 0 while the register port is in reset (cycle %0d)", cfg_cycle));
    else if (cfg_judge && cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
      fail("cfg_ack is unknown");
    else if (cfg_reset_done && !cfg_quiet && cfg_ack === 1'b1) begin
      cfg_acks++;
      cfg_ack_cycle = cfg_cycle;
      cfg_ack_data = cfg_rdata;
      if (cfg_acks > cfg_requests - cfg_abandoned)
        fail($sformatf("acknowledge without a request in cycle %0d", cfg_cycle));
      if (^cfg_rdata === 1'bx)
        fail($sformatf("cfg_rdata is unknown with the acknowledge in cycle %0d", cfg_cycle));
    end
    cfg_cycle++;
  end

  // REGISTER ACCESSES
  // Every task below returns at a cfg_clk falling edge. With now set, the request goes
  // out at once, which must be the cycle after the previous acknowledge or later.
  // Threads that read registers side by side take turns through cfg_busy.
  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            input bit now, input int timeout,
                            output bit acked, output logic [31:0] rdata, output int cycles);
    int acks_before;
    int request_cycle;

    if (!now)
      @(negedge cfg_clk);
    while (cfg_busy)
      @(negedge cfg_clk);
    cfg_busy = 1'b1;
    acks_before = cfg_acks;
    request_cycle = cfg_cycle;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_requests++;

    // Other inputs keep changing after the pulse to show that the request is captured.
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = ~write;
    cfg_addr = ~addr;
    cfg_wdata = ~data;

    acked = 1'b0;
    rdata = '0;
    cycles = 0;
    for (int waited = 1; waited <= timeout; waited++) begin
      @(negedge cfg_clk);
      if (cfg_acks != acks_before) begin
        acked = 1'b1;
        break;
      end
    end
    if (acked) begin
      rdata = cfg_ack_data;
      cycles = cfg_ack_cycle - request_cycle;
    end else
      cfg_abandoned++;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_busy = 1'b0;
  endtask

  // The bound of 12 cycles holds at the nominal clocks. A slower clk adds four of
  // its cycles for the two synchronizers of the crossing.
  function automatic int cross_limit();
    if (clk_period_ps <= 750)
      return CFG_CROSS_CYCLES;
    return CFG_CROSS_CYCLES + (4 * clk_period_ps + cfg_period_ps - 1) / cfg_period_ps;
  endfunction

  function automatic bit cfg_local(input logic [15:0] addr);
    return addr[15:2] <= REG_CFG_SCRATCH[15:2];
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    bit acked;
    int cycles;

    cfg_access(write, addr, data, 1'b0, CFG_TIMEOUT, acked, rdata, cycles);
    if (!acked) begin
      fail($sformatf("no acknowledge for the %0s of %h", write ? "write" : "read", addr));
      return;
    end
    if (cfg_local(addr) && cycles != CFG_LOCAL_CYCLES)
      fail($sformatf("%h answered in cycle %0d, not %0d", addr, cycles, CFG_LOCAL_CYCLES));
    else if (cycles > cross_limit())
      fail($sformatf("%h answered in cycle %0d, later than %0d", addr, cycles, cross_limit()));
    if (write && rdata !== '0)
      fail($sformatf("write of %h answered with cfg_rdata %h", addr, rdata));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  // Poll CFG_STATUS until the clk side is seen out of reset.
  task automatic wait_clk_side(input string what);
    logic [31:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      reg_read(REG_CFG_STATUS, status);
      if (status[IN_RESET_BIT] === 1'b0)
        return;
    end
    fail($sformatf("%s: CFG_STATUS.clk_in_reset stays set", what));
  endtask

  // RESET PULSES
  function automatic int rst_min_cycles();
    int cfg_part;
    cfg_part = (RST_MIN_CFG * cfg_period_ps + clk_period_ps - 1) / clk_period_ps;
    return (cfg_part > RST_MIN_CLK) ? cfg_part : RST_MIN_CLK;
  endfunction

  function automatic int cfg_rst_min_cycles();
    int clk_part;
    clk_part = (CFG_RST_MIN_CLK * clk_period_ps + cfg_period_ps - 1) / cfg_period_ps;
    return (clk_part > CFG_RST_MIN_CFG) ? clk_part : CFG_RST_MIN_CFG;
  endfunction

  task automatic pulse_rst(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      repeat (2 * rst_min_cycles()) @(negedge clk);
      repeat (2 * cfg_rst_min_cycles()) @(negedge cfg_clk);
    join
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait (clk_judge && cfg_judge);
    @(negedge cfg_clk);
  endtask

  // WATCHDOG
  int    watchdog_limit = 400000;
  string watchdog_phase = "power-on";

  task automatic arm_watchdog(input int cycles, input string phase);
    watchdog_limit = cycle + cycles;
    watchdog_phase = phase;
  endtask

  always @(negedge clk)
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog in %s: beats moved: query %0d/%0d, KV %0d/%0d, output %0d/%0d, writeback %0d/%0d",
                     watchdog_phase, q_index, q_total, kv_index, kv_total, out_count, out_total,
                     kwb_count, kwb_total));
      finish_run();
    end

  // TRAFFIC
  task automatic start_traffic();
    epoch++;
    traffic_on = 1'b1;
    wait (kv_epoch == epoch && q_epoch == epoch && out_epoch == epoch && kwb_epoch == epoch);
  endtask

  task automatic wait_traffic_done(input string what);
    wait (q_index >= q_total && kv_index >= kv_total && out_count >= out_total && kwb_count >= kwb_total);
    repeat (400) @(negedge clk);
    if (out_count != out_total || kwb_count != kwb_total)
      fail($sformatf("%s: %0d output and %0d writeback beats, expected %0d and %0d",
                     what, out_count, kwb_count, out_total, kwb_total));
    $display("%s: %0d output beats (%0d differ), %0d writeback beats (%0d differ), last output in cycle %0d",
             what, out_count, out_mismatches, kwb_count, kwb_mismatches, out_last_cycle);
  endtask

  task automatic check_case_registers(input string what);
    reg_expect(REG_STATUS, status_expected, {what, ": STATUS"});
    reg_expect(REG_STEPS, step_total, {what, ": STEPS"});
    reg_expect(REG_TOKENS, token_total, {what, ": TOKENS"});
  endtask

  // STEP PERIODS
  int stall_snapshot [0:MAX_STEPS - 1];
  int token_snapshot [0:MAX_STEPS - 1];
  bit snapshots_done = 1'b0;

  // The snapshot is taken early in the drain, where no output beat is refused and the
  // next step cannot stall yet, so it counts exactly the stalls before the first beat.
  task automatic take_stall_snapshots();
    logic [31:0] value;
    snapshots_done = 1'b0;
    for (int s = 0; s < step_total; s++) begin
      wait (out_count > OUT_STEP_BEATS * s);
      reg_read(REG_STALL_CYCLES, value);
      stall_snapshot[s] = value;
      reg_read(REG_TOKENS, value);
      token_snapshot[s] = value;
    end
    snapshots_done = 1'b1;
  endtask

  // TOKENS counts the tokens that left the feeder. Every token of a step must have left
  // by the step's first output beat. The reading lands about 130 cycles after that beat,
  // when the next step's first token may just have left too, so one more is allowed
  // there, and the count after the last step must be exact.
  task automatic check_step_tokens(input string what);
    logic [31:0] value;
    int          taken;
    int          tokens;
    int          fed;

    taken = 0;
    tokens = 0;
    for (int s = 0; s < step_total; s++) begin
      taken += kv_tokens_in[s];
      tokens += step_length[s];
      $display("step %0d: L %0d, tokens in %0d, TOKENS %0d at the first output beat, expected %0d",
               s, step_length[s], kv_tokens_in[s], token_snapshot[s], tokens);
      if (kv_tokens_in[s] != step_length[s])
        fail($sformatf("%s: step %0d of %0d tokens took %0d K beats at the fill port",
                       what, s, step_length[s], kv_tokens_in[s]));
      if (token_snapshot[s] < tokens || token_snapshot[s] > tokens + (s + 1 < step_total))
        fail($sformatf("%s: TOKENS read %0d at the first output beat of step %0d, expected %0d",
                       what, token_snapshot[s], s, tokens));
    end

    reg_read(REG_TOKENS, value);
    fed = value;
    $display("%s: tokens in %0d, fed %0d, expected %0d", what, taken, fed, token_total);
    if (taken != token_total || fed != taken)
      fail($sformatf("%s: %0d tokens in and %0d fed, expected %0d", what, taken, fed, token_total));
    $display("%s: KV source idle %0d cycles, KV refused %0d, output refused %0d (at most %0d in a row), writeback refused %0d (at most %0d in a row), stalled %0d",
             what, kv_idle_cycles, kv_refused_cycles, out_refused_cycles, out_longest_refusal,
             kwb_refused_cycles, kwb_longest_refusal, stall_snapshot[step_total - 1]);
  endtask

  // A step runs on its schedule when its rotation and its first half are ready at the
  // end of the previous step. Fill gaps later in the step only add stall cycles.
  // The first writeback beat marks the end of the rotation, because the rotation of
  // a step may wait for that of the previous one.
  function automatic bit step_on_time(input int s);
    if (s < 2)
      return 1'b0;
    if (kwb_first_cycle[s] < 0 || kwb_first_cycle[s] + DRAIN_MARGIN > out_first_cycle[s - 1])
      return 1'b0;
    return kv_half_cycle[s] >= 0 && kv_half_cycle[s] <= out_first_cycle[s - 1];
  endfunction

  task automatic check_step_periods(input bit figures);
    int  period [0:MAX_STEPS - 1];
    int  stalled;
    int  unstalled;
    int  measured [0:MAX_STEPS - 1];
    int  schedule;
    int  long_step;
    int  short_step;
    int  on_time_steps;
    real token_cycles;

    long_step = -1;
    short_step = -1;
    on_time_steps = 0;
    for (int s = 1; s < step_total; s++) begin
      period[s] = out_first_cycle[s] - out_first_cycle[s - 1];
      stalled = stall_snapshot[s] - stall_snapshot[s - 1];
      unstalled = period[s] - stalled;
      measured[s] = stall_mix ? unstalled : period[s];
      schedule = TOKEN_BEATS * step_length[s] + STEP_OVERHEAD;
      $display("step %0d: L %0d, period %0d, stalled %0d, unstalled %0d, schedule %0d, %0s",
               s, step_length[s], period[s], stalled, unstalled, schedule,
               step_on_time(s) ? "on time" : s < 2 ? "one of the first two steps" : "inputs late or with gaps");
      if (unstalled < schedule)
        fail($sformatf("step %0d took %0d unstalled cycles, fewer than its schedule of %0d",
                       s, unstalled, schedule));
      if (step_on_time(s)) begin
        on_time_steps++;
        if (unstalled != schedule)
          fail($sformatf("step %0d (L %0d) took %0d unstalled cycles, expected %0d",
                         s, step_length[s], unstalled, schedule));
        if (long_step < 0 || step_length[s] > step_length[long_step])
          long_step = s;
        if (short_step < 0 || step_length[s] < step_length[short_step])
          short_step = s;
      end
    end

    if (on_time_steps == 0) begin
      fail("no step ran on its schedule, so the cost of a token was not measured");
      return;
    end
    if (step_length[long_step] == step_length[short_step]) begin
      if (figures)
        fail("no two steps of different lengths ran on their schedule, token_cycles not measured");
      return;
    end

    token_cycles = real'(measured[long_step] - measured[short_step])
                 / real'(step_length[long_step] - step_length[short_step]);
    $display("token cost from steps %0d and %0d: %0.3f cycles", long_step, short_step, token_cycles);
    if (figures && stall_mix) begin
      $display("FIGURE unstalled_token_cycles %0.3f", token_cycles);
      $display("FIGURE unstalled_step_overhead_cycles %0d", measured[long_step] - TOKEN_BEATS * step_length[long_step]);
    end else if (figures) begin
      $display("FIGURE token_cycles %0.3f", token_cycles);
      $display("FIGURE step_overhead_cycles %0d", measured[long_step] - TOKEN_BEATS * step_length[long_step]);
    end
    if (token_cycles != real'(TOKEN_BEATS))
      fail($sformatf("a token costs %0.3f cycles, expected %0d", token_cycles, TOKEN_BEATS));
  endtask

  // ROTATION TIMES
  int rotation_reading [0:MAX_STEPS - 1];
  bit readings_done = 1'b0;

  // ROT_CYCLES is read once the step's writeback has left and long before the next
  // rotation can end, so every reading belongs to its own step.
  task automatic take_rotation_readings();
    logic [31:0] value;
    readings_done = 1'b0;
    for (int s = 0; s < step_total; s++) begin
      wait (kwb_count >= KWB_STEP_BEATS * (s + 1));
      reg_read(REG_ROT_CYCLES, value);
      rotation_reading[s] = value;
    end
    readings_done = 1'b1;
  endtask

  // The first writeback beat is taken as the end of its step's rotation. A rotation
  // starts with its first query beat, or with the end of the previous rotation if later.
  task automatic check_rotation_times(output int longest);
    int start;
    int interval;

    longest = 0;
    for (int s = 0; s < step_total; s++) begin
      start = q_first_cycle[s];
      if (s > 0 && kwb_first_cycle[s - 1] > start)
        start = kwb_first_cycle[s - 1];
      interval = kwb_first_cycle[s] - start;
      $display("step %0d: query beats in cycles %0d to %0d, first writeback beat %0d, first output beat %0d, rotation from cycle %0d, %0d cycles, ROT_CYCLES %0d",
               s, q_first_cycle[s], q_last_cycle[s], kwb_first_cycle[s], out_first_cycle[s],
               start, interval, rotation_reading[s]);
      if (rotation_reading[s] == 0 || rotation_reading[s] > ROT_LIMIT)
        fail($sformatf("step %0d: ROT_CYCLES is %0d, the limit is %0d", s, rotation_reading[s], ROT_LIMIT));
      if (interval > rotation_reading[s] + ROT_WINDOW || interval + ROT_WINDOW < rotation_reading[s])
        fail($sformatf("step %0d: ROT_CYCLES is %0d but the first writeback beat came %0d cycles after cycle %0d",
                       s, rotation_reading[s], interval, start));
      if (rotation_reading[s] > longest)
        longest = rotation_reading[s];
    end
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [31:0] lanes;
    int          longest;
    int          start_cycle;

    load_case("workload");
    power_on();
    wait_clk_side("workload");
    arm_watchdog(2 * case_cycles(), "workload");

    start_cycle = cycle;
    start_traffic();
    fork
      take_stall_snapshots();
      take_rotation_readings();
    join_none
    wait_traffic_done("workload");
    wait (snapshots_done && readings_done);

    check_case_registers("workload");
    check_step_periods(1'b1);

    reg_read(REG_LANES, lanes);
    $display("FIGURE lanes %0d", lanes);
    if (lanes !== LANES)
      fail($sformatf("LANES reads %0d, the build has %0d", lanes, LANES));

    check_rotation_times(longest);
    $display("FIGURE rotation_cycles %0d", longest);
    reg_expect(REG_ROT_CYCLES, rotation_reading[step_total - 1], "ROT_CYCLES after the last step");

    $display("FIGURE cycles %0d", out_last_cycle - start_cycle);
  endtask

  // TEST: STALLS
  task automatic choose_stall_steps();
    int clean_step;
    int wait_step;

    for (int s = 0; s < MAX_STEPS; s++) begin
      step_clean[s] = 1'b0;
      step_q_wait[s] = 1'b0;
      step_kv_wait[s] = 1'b0;
    end
    for (int s = 0; s < step_total; s++) begin
      step_clean[s] = draw(100) < 30;
      step_q_wait[s] = !step_clean[s] && s > 0 && draw(100) < 40;
      step_kv_wait[s] = step_q_wait[s] && draw(100) < 50;
    end

    // at least one step on its schedule and one that waits for the previous output
    if (seed % 2 == 1) begin
      clean_step = step_total - 1;
      wait_step = 1;
    end else begin
      clean_step = 2;
      wait_step = (step_total - 1 == 2) ? 1 : step_total - 1;
    end
    if (clean_step >= 2 && clean_step < step_total) begin
      step_clean[clean_step] = 1'b1;
      step_q_wait[clean_step] = 1'b0;
      step_kv_wait[clean_step] = 1'b0;
    end
    if (wait_step >= 1 && wait_step < step_total && wait_step != clean_step) begin
      step_clean[wait_step] = 1'b0;
      step_q_wait[wait_step] = 1'b1;
      step_kv_wait[wait_step] = (seed % 2 == 0);
    end

    for (int s = 0; s < step_total; s++) begin
      string plan;
      if (step_clean[s])
        plan = "inputs without gaps";
      else if (step_kv_wait[s])
        plan = "queries and KV wait for the previous output";
      else if (step_q_wait[s])
        plan = "queries wait for the previous output";
      else
        plan = "random gaps";
      $display("step %0d: L %0d, %0s", s, step_length[s], plan);
    end
  endtask

  task automatic test_stalls();
    load_case("workload");
    choose_stall_steps();
    stall_mix = 1'b1;
    out_mode = SINK_RANDOM;
    kwb_mode = SINK_RANDOM;
    power_on();
    wait_clk_side("stalls");
    arm_watchdog(8 * case_cycles(), "stalls");

    start_traffic();
    fork
      take_stall_snapshots();
    join_none
    wait_traffic_done("stalls");
    wait (snapshots_done);

    check_case_registers("stalls");
    check_step_periods(1'b0);
    check_step_tokens("stalls");
  endtask

  // TEST: STALL INJECTION
  // Every step's KV fill has random gaps and both sinks refuse at random, while the
  // queries come at full rate and no step waits for the previous output.
  task automatic test_stall_injection();
    load_case("workload");
    for (int s = 0; s < MAX_STEPS; s++) begin
      step_clean[s] = 1'b0;
      step_q_wait[s] = 1'b0;
      step_kv_wait[s] = 1'b0;
    end
    stall_mix = 1'b1;
    injection = 1'b1;
    out_mode = SINK_RANDOM;
    kwb_mode = SINK_RANDOM;
    power_on();
    wait_clk_side("stall_injection");
    arm_watchdog(8 * case_cycles(), "stall_injection");

    start_traffic();
    fork
      take_stall_snapshots();
    join_none
    wait_traffic_done("stall_injection");
    wait (snapshots_done);

    check_case_registers("stall_injection");
    check_step_periods(1'b1);
    check_step_tokens("stall_injection");

    // A sink low for 100 cycles fills the skid buffer and stalls the block.
    if (kv_idle_cycles == 0 || out_longest_refusal < 100 || kwb_longest_refusal < 100)
      fail($sformatf("stall_injection: too little injected, KV source idle %0d cycles, output and writeback refused at most %0d and %0d cycles in a row",
                     kv_idle_cycles, out_longest_refusal, kwb_longest_refusal));
  endtask

  // TEST: SINKS THAT WAIT FOR VALID
  task automatic test_sink_waits();
    load_case("workload");
    out_mode = SINK_WAIT_VALID;
    kwb_mode = SINK_WAIT_VALID;
    power_on();
    wait_clk_side("sink_waits");
    arm_watchdog(4 * case_cycles(), "sink_waits");

    start_traffic();
    wait_traffic_done("sink_waits");
    check_case_registers("sink_waits");
  endtask

  // STATUS CLEARING
  task automatic clear_status_bits(input string what);
    logic [31:0] remaining;

    remaining = status_expected;
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, remaining, {what, ": STATUS after writing 0"});
    for (int b = 0; b < 32; b++)
      if (remaining[b]) begin
        remaining[b] = 1'b0;
        reg_write(REG_STATUS, 32'h1 << b);
        reg_expect(REG_STATUS, remaining, $sformatf("%s: STATUS after clearing bit %0d", what, b));
      end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, {what, ": STATUS after clearing all"});
  endtask

  // TEST: LIMITS AND ERRORS
  task automatic test_case_plain(input string name);
    load_case(name);
    power_on();
    wait_clk_side(name);
    arm_watchdog(2 * case_cycles(), name);

    start_traffic();
    wait_traffic_done(name);
    check_case_registers(name);
    clear_status_bits(name);
  endtask

  // TEST: REGISTERS
  task automatic check_scratch_pair(input logic [31:0] pattern);
    reg_write(REG_CFG_SCRATCH, pattern);
    reg_write(REG_SCRATCH, ~pattern);
    reg_expect(REG_CFG_SCRATCH, pattern, "CFG_SCRATCH");
    reg_expect(REG_SCRATCH, ~pattern, "SCRATCH");
  endtask

  // A second request one cycle after the first must be ignored and set overrun.
  task automatic check_overrun(input logic [15:0] first_addr, input logic [31:0] first_value,
                               input logic [15:0] second_addr, input logic [31:0] second_value);
    int          acks_before;
    logic [31:0] status;

    @(negedge cfg_clk);
    acks_before = cfg_acks;
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = first_addr;
    cfg_requests++;
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = second_addr;
    cfg_wdata = ~second_value;
    cfg_requests++;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    repeat (CFG_CROSS_CYCLES + 12) @(negedge cfg_clk);
    cfg_abandoned++;
    if (cfg_acks - acks_before != 1)
      fail($sformatf("overrun of %h by %h: %0d acknowledges", first_addr, second_addr, cfg_acks - acks_before));
    else if (cfg_ack_data !== first_value)
      fail($sformatf("overrun of %h: the first request read %h, expected %h", first_addr, cfg_ack_data, first_value));
    reg_expect(second_addr, second_value, "register written by an ignored request");

    reg_read(REG_CFG_STATUS, status);
    if (status[OVERRUN_BIT] !== 1'b1)
      fail($sformatf("CFG_STATUS.overrun not set by a request before the acknowledge (%h)", status));
    reg_write(REG_CFG_STATUS, 32'h1 << ABORTED_BIT);
    reg_read(REG_CFG_STATUS, status);
    if (status[OVERRUN_BIT] !== 1'b1)
      fail("CFG_STATUS.overrun cleared by writing the aborted bit");
    reg_write(REG_CFG_STATUS, 32'h1 << OVERRUN_BIT);
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS after clearing overrun");
  endtask

  task automatic test_regs();
    logic [15:0] unmapped [0:11];
    logic [31:0] data;
    logic [31:0] previous_steps;
    logic [31:0] previous_tokens;
    logic [31:0] stall_cycles;
    logic [31:0] rotation;
    logic [31:0] value;
    bit          acked;
    int          cycles;
    int          nominal_ps;
    int          slowest;

    load_case("short");
    power_on();
    wait_clk_side("regs");
    arm_watchdog(400000, "regs");

    // RESET VALUES
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS after reset");
    reg_expect(REG_CFG_SCRATCH, 32'h0, "CFG_SCRATCH after reset");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_LANES, LANES, "LANES");
    reg_expect(REG_STEPS, 32'h0, "STEPS after reset");
    reg_expect(REG_TOKENS, 32'h0, "TOKENS after reset");
    reg_expect(REG_ROT_CYCLES, 32'h0, "ROT_CYCLES after reset");

    // SCRATCH REGISTERS
    check_scratch_pair(32'hFFFF_FFFF);
    check_scratch_pair(32'h0000_0000);
    check_scratch_pair(32'hA5A5_5A5A);
    check_scratch_pair(32'h5A5A_A5A5);
    for (int b = 0; b < 32; b++)
      check_scratch_pair(32'h1 << b);

    // READ-ONLY REGISTERS
    reg_write(REG_ID, 32'h0);
    reg_write(REG_LANES, 32'hFFFF_FFFF);
    reg_write(REG_STEPS, 32'hFFFF_FFFF);
    reg_write(REG_TOKENS, 32'hFFFF_FFFF);
    reg_write(REG_ROT_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CFG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_LANES, LANES, "LANES after a write");
    reg_expect(REG_STEPS, 32'h0, "STEPS after a write");
    reg_expect(REG_TOKENS, 32'h0, "TOKENS after a write");
    reg_expect(REG_ROT_CYCLES, 32'h0, "ROT_CYCLES after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after writing ones");
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS after writing ones");

    // BYTE OFFSETS
    reg_expect(REG_ID | 16'h3, ID_VALUE, "ID at byte offset 3");
    reg_write(REG_SCRATCH | 16'h2, 32'h1357_2468);
    reg_expect(REG_SCRATCH, 32'h1357_2468, "SCRATCH written at byte offset 2");
    reg_write(REG_CFG_SCRATCH | 16'h1, 32'h0BAD_F00D);
    reg_expect(REG_CFG_SCRATCH | 16'h3, 32'h0BAD_F00D, "CFG_SCRATCH at byte offsets");

    // UNMAPPED ADDRESSES
    unmapped[0] = 16'h000C;
    unmapped[1] = 16'h0010;
    unmapped[2] = 16'h00FC;
    unmapped[3] = 16'h010C;
    unmapped[4] = 16'h0120;
    unmapped[5] = 16'h01FC;
    unmapped[6] = 16'h0200;
    unmapped[7] = 16'h1100;
    unmapped[8] = 16'h8000;
    unmapped[9] = 16'h8008;
    unmapped[10] = 16'h8100;
    unmapped[11] = 16'hFFFC;
    for (int a = 0; a < 12; a++) begin
      reg_write(unmapped[a], 32'hFFFF_FFFF);
      reg_expect(unmapped[a], 32'h0, $sformatf("unmapped address %h", unmapped[a]));
    end
    reg_expect(REG_SCRATCH, 32'h1357_2468, "SCRATCH after writes to unmapped addresses");
    reg_expect(REG_CFG_SCRATCH, 32'h0BAD_F00D, "CFG_SCRATCH after writes to unmapped addresses");
    reg_expect(REG_STATUS, 32'h0, "STATUS after writes to unmapped addresses");
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS after writes to unmapped addresses");

    // BACK-TO-BACK REQUESTS
    reg_write(REG_CFG_SCRATCH, 32'h2468_ACE0);
    cfg_access(1'b0, REG_CFG_SCRATCH, '0, 1'b1, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || data !== 32'h2468_ACE0 || cycles != CFG_LOCAL_CYCLES)
      fail($sformatf("read in the cycle after an acknowledge: acked %b, data %h, cycle %0d", acked, data, cycles));
    cfg_access(1'b1, REG_SCRATCH, 32'h369C_0000, 1'b1, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || cycles > cross_limit())
      fail($sformatf("write in the cycle after an acknowledge: acked %b, cycle %0d", acked, cycles));
    cfg_access(1'b0, REG_SCRATCH, '0, 1'b1, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || data !== 32'h369C_0000 || cycles > cross_limit())
      fail($sformatf("read in the cycle after an acknowledge: acked %b, data %h, cycle %0d", acked, data, cycles));
    cfg_access(1'b0, REG_ID, '0, 1'b1, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || data !== ID_VALUE || cycles != CFG_LOCAL_CYCLES)
      fail($sformatf("ID read in the cycle after an acknowledge: acked %b, data %h, cycle %0d", acked, data, cycles));
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS after back-to-back requests");

    // OVERRUN
    check_overrun(REG_SCRATCH, 32'h369C_0000, REG_CFG_SCRATCH, 32'h2468_ACE0);
    check_overrun(REG_CFG_SCRATCH, 32'h2468_ACE0, REG_SCRATCH, 32'h369C_0000);

    // COUNTERS AFTER CASE SHORT
    arm_watchdog(4 * case_cycles() + 100000, "regs with case short");
    start_traffic();
    previous_steps = 0;
    previous_tokens = 0;
    while (out_count < out_total) begin
      reg_read(REG_STEPS, data);
      if (data < previous_steps || data > step_total)
        fail($sformatf("STEPS reads %0d after %0d", data, previous_steps));
      previous_steps = data;
      reg_read(REG_TOKENS, data);
      if (data < previous_tokens || data > token_total)
        fail($sformatf("TOKENS reads %0d after %0d", data, previous_tokens));
      previous_tokens = data;
    end
    wait_traffic_done("regs");
    check_case_registers("regs");
    reg_read(REG_ROT_CYCLES, rotation);
    if (rotation == 0 || rotation > ROT_LIMIT)
      fail($sformatf("ROT_CYCLES is %0d after case short", rotation));
    reg_read(REG_STALL_CYCLES, stall_cycles);
    reg_read(REG_STALL_CYCLES, data);
    if (data < stall_cycles)
      fail($sformatf("STALL_CYCLES went back from %0d to %0d", stall_cycles, data));
    $display("after case short: ROT_CYCLES %0d, STALL_CYCLES %0d", rotation, data);
    reg_expect(REG_SCRATCH, 32'h369C_0000, "SCRATCH after case short");

    // STATUS WRITE-ONE-TO-CLEAR
    // A lone query beat with q_tlast is a misplaced last and is dropped.
    q_mem[q_total] = {1'b1, 256'h0};
    q_total++;
    wait (q_index >= q_total);
    repeat (200) @(negedge clk);
    reg_expect(REG_STATUS, 32'h1 << Q_MISPLACED_BIT, "STATUS after a misplaced q_tlast");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1 << Q_MISPLACED_BIT, "STATUS after writing 0");
    reg_write(REG_STATUS, ~(32'h1 << Q_MISPLACED_BIT));
    reg_expect(REG_STATUS, 32'h1 << Q_MISPLACED_BIT, "STATUS after writing the other bits");
    reg_write(REG_STATUS, 32'h1 << Q_MISPLACED_BIT);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing q_misplaced_last");
    reg_expect(REG_STEPS, step_total, "STEPS after a dropped query beat");
    reg_expect(REG_TOKENS, token_total, "TOKENS after a dropped query beat");

    // DROP AFTER A BEAT 72 WITHOUT Q_TLAST
    // The q_tlast that ends the drop belongs to the dropped step and sets nothing,
    // so STATUS is cleared while the drop is still open and must stay clear.
    for (int b = 0; b < Q_STEP_BEATS; b++)
      q_mem[q_total + b] = {1'b0, q_mem[b][255:0]};
    q_total += Q_STEP_BEATS;
    wait (q_index >= q_total);
    repeat (200) @(negedge clk);
    reg_expect(REG_STATUS, 32'h1 << Q_MISPLACED_BIT, "STATUS after a beat 72 without q_tlast");
    reg_write(REG_STATUS, 32'h1 << Q_MISPLACED_BIT);
    reg_expect(REG_STATUS, 32'h0, "STATUS cleared during a drop");
    for (int b = 0; b < 3; b++)
      q_mem[q_total + b] = {b == 2, q_mem[b][255:0]};
    q_total += 3;
    wait (q_index >= q_total);
    repeat (200) @(negedge clk);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the q_tlast that ends a drop");
    reg_expect(REG_STEPS, step_total, "STEPS after a dropped step");
    reg_expect(REG_TOKENS, token_total, "TOKENS after a dropped step");

    // CROSSING WITH A SLOW CLK
    // The four-phase handshake holds at any clock ratio. With clk four times slower
    // than cfg_clk, a request or acknowledge shorter than the other side's period
    // would be missed, and the access would never be answered.
    nominal_ps = clk_period_ps;
    clk_period_ps = 4 * cfg_period_ps;
    repeat (4) @(negedge clk);
    slowest = 0;
    for (int i = 0; i < 8; i++) begin
      value = 32'h5100_0000 | (i << 16) | draw(65536);
      cfg_access(1'b1, REG_SCRATCH, value, 1'b0, CFG_TIMEOUT, acked, data, cycles);
      if (!acked || data !== '0)
        fail($sformatf("SCRATCH write %0d with a slow clk: acked %b, data %h", i, acked, data));
      slowest = (cycles > slowest) ? cycles : slowest;
      cfg_access(1'b0, REG_SCRATCH, '0, 1'b1, CFG_TIMEOUT, acked, data, cycles);
      if (!acked || data !== value)
        fail($sformatf("SCRATCH read %0d with a slow clk: acked %b, data %h, expected %h", i, acked, data, value));
      slowest = (cycles > slowest) ? cycles : slowest;
    end
    $display("with clk at %0d ps: clk registers answered in %0d cfg_clk cycles at most", clk_period_ps, slowest);
    clk_period_ps = nominal_ps;
    repeat (4) @(negedge clk);
    reg_expect(REG_SCRATCH, value, "SCRATCH back at the nominal clk");
  endtask

  // TEST: RESET OF THE CLK DOMAIN
  // A request sent while rst_n is low must be aborted. A write so interrupted may
  // still be performed once, so SCRATCH ends as 0 or as the written value.
  task automatic access_during_rst(input string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value;
    bit          acked;
    int          cycles;

    value = 32'h5EED_0000 | draw(65536);
    wait (rst_n === 1'b0);
    cfg_access(1'b1, REG_SCRATCH, value, 1'b0, CFG_TIMEOUT, acked, data, cycles);
    if (!acked)
      fail($sformatf("%s: no acknowledge for a write during rst_n", what));
    else if (data !== '0)
      fail($sformatf("%s: write during rst_n answered with %h", what, data));
    reg_read(REG_CFG_STATUS, status);
    if (status[ABORTED_BIT] !== 1'b1)
      fail($sformatf("%s: write during rst_n not aborted (CFG_STATUS %h)", what, status));

    // right after the reset ends
    wait (rst_n === 1'b1);
    cfg_access(1'b0, REG_LANES, '0, 1'b0, CFG_TIMEOUT, acked, data, cycles);
    if (!acked)
      fail($sformatf("%s: no acknowledge for a read after rst_n", what));
    else if (!(data === '0 && cycles == CFG_LOCAL_CYCLES) && !(data === LANES && cycles <= cross_limit()))
      fail($sformatf("%s: LANES read right after rst_n gave %h in cycle %0d", what, data, cycles));

    wait_clk_side(what);
    reg_write(REG_CFG_STATUS, 32'h3);
    reg_expect(REG_CFG_STATUS, 32'h0, {what, ": CFG_STATUS after clearing"});
    reg_read(REG_SCRATCH, data);
    if (data !== '0 && data !== value)
      fail($sformatf("%s: SCRATCH reads %h after a write during rst_n of %h", what, data, value));
  endtask

  task automatic rst_in_traffic(input string what, input sink_mode_t next_kwb_mode);
    fork
      begin
        pulse_rst(rst_min_cycles());
      end
      begin
        wait (rst_n === 1'b0);
        repeat (RESET_EDGES + 2) @(negedge clk);
        kwb_mode = next_kwb_mode;
        start_traffic();
      end
      access_during_rst(what);
    join
  endtask

  task automatic test_reset_clk();
    logic [31:0] status;
    logic [31:0] data;
    bit          acked;
    int          cycles;

    load_case("short");
    power_on();
    wait_clk_side("reset_clk");
    arm_watchdog(12 * case_cycles() + 100000, "reset_clk");

    // DURING THE FILL
    start_traffic();
    wait (kv_index >= kv_total / 2);
    $display("rst_n during the fill: %0d of %0d KV beats taken, %0d output beats", kv_index, kv_total, out_count);
    rst_in_traffic("rst_n during the fill", SINK_ALWAYS);
    wait_traffic_done("case short after rst_n during the fill");

    // DURING A DRAIN
    start_traffic();
    wait (out_count >= OUT_STEP_BEATS / 3);
    $display("rst_n during a drain: %0d output beats taken", out_count);
    rst_in_traffic("rst_n during a drain", SINK_ALWAYS);
    wait_traffic_done("case short after rst_n during a drain");

    // WITH A WRITEBACK BEAT WAITING
    kwb_mode = SINK_HOLD;
    start_traffic();
    wait (kwb_valid_cycles >= 8);
    $display("rst_n with a writeback beat waiting for %0d cycles", kwb_valid_cycles);
    rst_in_traffic("rst_n with a writeback beat waiting", SINK_ALWAYS);
    wait_traffic_done("case short after rst_n with a writeback beat waiting");
    check_case_registers("case short after three resets");

    // ACCESSES DURING A LONG RESET
    @(negedge clk);
    rst_n = 1'b0;
    status = '0;
    for (int tries = 0; tries < 20 && status[IN_RESET_BIT] !== 1'b1; tries++)
      reg_read(REG_CFG_STATUS, status);
    if (status[IN_RESET_BIT] !== 1'b1)
      fail("CFG_STATUS.clk_in_reset not set while rst_n is low");
    reg_write(REG_CFG_STATUS, 32'h1 << ABORTED_BIT);
    cfg_access(1'b0, REG_SCRATCH, '0, 1'b0, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || data !== '0 || cycles != CFG_LOCAL_CYCLES)
      fail($sformatf("SCRATCH read in reset: acked %b, data %h, cycle %0d", acked, data, cycles));
    reg_expect(REG_CFG_STATUS, (32'h1 << IN_RESET_BIT) | (32'h1 << ABORTED_BIT), "CFG_STATUS after a read in reset");
    reg_write(REG_CFG_STATUS, 32'h1 << ABORTED_BIT);
    reg_expect(REG_CFG_STATUS, 32'h1 << IN_RESET_BIT, "CFG_STATUS after clearing aborted in reset");
    cfg_access(1'b1, REG_SCRATCH, 32'hDEAD_BEEF, 1'b0, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || data !== '0 || cycles != CFG_LOCAL_CYCLES)
      fail($sformatf("SCRATCH write in reset: acked %b, data %h, cycle %0d", acked, data, cycles));
    reg_expect(REG_CFG_STATUS, (32'h1 << IN_RESET_BIT) | (32'h1 << ABORTED_BIT), "CFG_STATUS after a write in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk_side("after a long reset");
    reg_write(REG_CFG_STATUS, 32'h1 << ABORTED_BIT);
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS after a long reset");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH written during reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_STEPS, 32'h0, "STEPS after reset");
    reg_expect(REG_TOKENS, 32'h0, "TOKENS after reset");
    reg_expect(REG_ROT_CYCLES, 32'h0, "ROT_CYCLES after reset");
    reg_expect(REG_LANES, LANES, "LANES after reset");
  endtask

  // TEST: RESET OF THE CFG DOMAIN
  int cfg_fall_cycle = 0;
  int cfg_release_cycle = 0;

  task automatic pulse_cfg_rst();
    cfg_rst_n = 1'b0;
    cfg_fall_cycle = cfg_cycle;
    repeat (cfg_rst_min_cycles()) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_release_cycle = cfg_cycle;
  endtask

  // Count the acknowledges of an interrupted access. Only one from before the reset
  // acts is allowed, and it must carry the right data.
  task automatic check_cfg_interrupted(input string what, input int acks_before, input logic [31:0] read_value,
                                       input bit write, input bit clk_reset_too, output bit completed);
    int acks;
    acks = cfg_acks - acks_before;
    completed = 1'b0;
    if (acks > 1)
      fail($sformatf("%s: %0d acknowledges for one request", what, acks));
    else if (acks == 1) begin
      completed = 1'b1;
      if (cfg_ack_cycle > cfg_fall_cycle + RESET_EDGES - 1)
        fail($sformatf("%s: acknowledge in cycle %0d from a register port in reset since cycle %0d",
                       what, cfg_ack_cycle, cfg_fall_cycle));
      else if (cfg_ack_data !== (write ? 32'h0 : read_value) && !(clk_reset_too && cfg_ack_data === 32'h0))
        fail($sformatf("%s: completed with %h, expected %h", what, cfg_ack_data, write ? 32'h0 : read_value));
    end else
      cfg_abandoned++;
  endtask

  task automatic cfg_rst_mid_access(input string what, input bit write, input logic [15:0] addr,
                                    input logic [31:0] old_value, input logic [31:0] new_value,
                                    input int offset, output bit completed);
    int acks_before;

    @(negedge cfg_clk);
    acks_before = cfg_acks;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = new_value;
    cfg_requests++;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    repeat (offset - 1) @(negedge cfg_clk);
    pulse_cfg_rst();
    check_cfg_interrupted(what, acks_before, old_value, write, 1'b0, completed);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    bit          acked;
    bit          completed;
    int          cycles;

    load_case("short");
    power_on();
    wait_clk_side("reset_cfg");
    arm_watchdog(4 * case_cycles() + 100000, "reset_cfg");

    start_traffic();
    reg_write(REG_CFG_SCRATCH, 32'h1357_9BDF);
    reg_write(REG_SCRATCH, 32'h0F0F_1234);
    reg_expect(REG_SCRATCH, 32'h0F0F_1234, "SCRATCH before cfg_rst_n");
    reg_read(REG_TOKENS, data);

    // WRITE OF A CLK REGISTER
    cfg_rst_mid_access("cfg_rst_n during a SCRATCH write", 1'b1, REG_SCRATCH, 32'h0F0F_1234, 32'hABCD_0001,
                       3, completed);
    repeat (RESET_EDGES - 1) @(negedge cfg_clk);
    cfg_access(1'b0, REG_ID, '0, 1'b1, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || data !== ID_VALUE || cycles != CFG_LOCAL_CYCLES)
      fail($sformatf("ID read in the first cycle after cfg_rst_n: acked %b, data %h, cycle %0d", acked, data, cycles));
    reg_read(REG_SCRATCH, data);
    if (data !== 32'h0F0F_1234 && data !== 32'hABCD_0001)
      fail($sformatf("SCRATCH reads %h after a write cut by cfg_rst_n", data));
    reg_expect(REG_CFG_SCRATCH, 32'h0, "CFG_SCRATCH after cfg_rst_n");
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS after cfg_rst_n");

    // READ OF A CLK REGISTER, THEN A CLK REGISTER IN THE FIRST CYCLE
    reg_write(REG_SCRATCH, 32'h7777_0002);
    cfg_rst_mid_access("cfg_rst_n during a SCRATCH read", 1'b0, REG_SCRATCH, 32'h7777_0002, '0, 1, completed);
    repeat (RESET_EDGES - 1) @(negedge cfg_clk);
    cfg_access(1'b0, REG_SCRATCH, '0, 1'b1, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || data !== 32'h7777_0002 || cycles > 2 * cross_limit())
      fail($sformatf("SCRATCH read in the first cycle after cfg_rst_n: acked %b, data %h, cycle %0d",
                     acked, data, cycles));

    // WRITE OF A CFG REGISTER
    reg_write(REG_CFG_SCRATCH, 32'h2222_0003);
    cfg_rst_mid_access("cfg_rst_n during a CFG_SCRATCH write", 1'b1, REG_CFG_SCRATCH, 32'h2222_0003,
                       32'h4444_0004, 1, completed);
    repeat (RESET_EDGES - 1) @(negedge cfg_clk);
    cfg_access(1'b0, REG_CFG_SCRATCH, '0, 1'b1, CFG_TIMEOUT, acked, data, cycles);
    if (!acked || data !== 32'h0 || cycles != CFG_LOCAL_CYCLES)
      fail($sformatf("CFG_SCRATCH read in the first cycle after cfg_rst_n: acked %b, data %h, cycle %0d",
                     acked, data, cycles));

    wait_traffic_done("case short across cfg_rst_n");
    check_case_registers("case short across cfg_rst_n");
  endtask

  // TEST: RESETS ACROSS THE REGISTER CROSSING
  bit trial_busy = 1'b0;
  int trial_completed [0:2];
  int trial_aborted [0:2];
  int trial_unanswered [0:2];

  // variant 0: rst_n alone, 1: cfg_rst_n alone, 2: both
  task automatic apply_trial_reset(input int variant, input int phase);
    if (variant == 0) begin
      repeat (phase) @(negedge clk);
      rst_n = 1'b0;
      repeat (rst_min_cycles()) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b0;
      cfg_fall_cycle = cfg_cycle;
      if (variant == 2) begin
        @(negedge clk);
        rst_n = 1'b0;
      end
      repeat (cfg_rst_min_cycles()) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      cfg_release_cycle = cfg_cycle;
      if (variant == 2) begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    trial_busy = 1'b0;
  endtask

  task automatic cross_trial(input int variant, input bit write, input int offset);
    string       what;
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] cfg_value;
    logic [31:0] data;
    logic [31:0] status;
    int          acks_before;
    int          request_cycle;
    int          phase;
    bit          acked;
    bit          completed;
    int          cycles;

    what = $sformatf("%0s %0s, reset %0d cycles after the request",
                     variant == 0 ? "rst_n" : variant == 1 ? "cfg_rst_n" : "both resets",
                     write ? "during a write" : "during a read", offset);
    original = next_random(test_random) | 32'h1;
    test_random = original;
    value = original ^ 32'hFFFF_0000;
    cfg_value = original ^ 32'h00FF_FF00;
    phase = draw(13);

    reg_write(REG_SCRATCH, original);
    reg_write(REG_CFG_SCRATCH, cfg_value);
    reg_write(REG_CFG_STATUS, 32'h3);
    reg_expect(REG_CFG_STATUS, 32'h0, {what, ": CFG_STATUS before the trial"});

    @(negedge cfg_clk);
    acks_before = cfg_acks;
    request_cycle = cfg_cycle;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = REG_SCRATCH;
    cfg_wdata = value;
    cfg_requests++;
    for (int c = 0; c <= offset; c++) begin
      if (c == offset) begin
        trial_busy = 1'b1;
        fork
          apply_trial_reset(variant, phase);
        join_none
      end
      @(negedge cfg_clk);
      if (c == 0) begin
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
      end
    end
    wait (!trial_busy);

    if (variant == 0) begin
      // the access ends with an acknowledge, completed or aborted
      while (cfg_acks == acks_before && cfg_cycle < request_cycle + CFG_TIMEOUT)
        @(negedge cfg_clk);
      acked = cfg_acks != acks_before;
      data = cfg_ack_data;
      if (!acked) begin
        cfg_abandoned++;
        fail({what, ": no acknowledge"});
      end else if (cfg_acks - acks_before > 1)
        fail({what, ": more than one acknowledge"});
      reg_read(REG_CFG_STATUS, status);
      if (acked && status[ABORTED_BIT] === 1'b1)
        trial_aborted[variant]++;
      else if (acked)
        trial_completed[variant]++;
      if (acked && status[ABORTED_BIT] === 1'b0 && data !== (write ? 32'h0 : original))
        fail($sformatf("%s: completed with %h, expected %h", what, data, write ? 32'h0 : original));
      else if (acked && status[ABORTED_BIT] === 1'b1 && data !== 32'h0)
        fail($sformatf("%s: aborted with cfg_rdata %h", what, data));
      wait_clk_side(what);
      reg_read(REG_SCRATCH, data);
      if (data !== 32'h0 && !(write && data === value))
        fail($sformatf("%s: SCRATCH reads %h after the reset", what, data));
      reg_expect(REG_CFG_SCRATCH, cfg_value, {what, ": CFG_SCRATCH"});
    end else begin
      check_cfg_interrupted(what, acks_before, original, write, variant == 2, completed);
      if (completed)
        trial_completed[variant]++;
      else
        trial_unanswered[variant]++;

      // a request in the first cycle after the reset ends
      repeat (RESET_EDGES - 1) @(negedge cfg_clk);
      cfg_access(1'b0, variant == 1 ? REG_SCRATCH : REG_LANES, '0, 1'b1, CFG_TIMEOUT, acked, data, cycles);
      if (!acked)
        fail({what, ": no acknowledge for the first request after the reset"});
      else if (variant == 1) begin
        if (cycles > 2 * cross_limit())
          fail($sformatf("%s: first request answered in cycle %0d", what, cycles));
        if (completed && write && data !== value)
          fail($sformatf("%s: SCRATCH reads %h after a completed write of %h", what, data, value));
        else if (data !== original && !(write && data === value))
          fail($sformatf("%s: SCRATCH reads %h, expected %h", what, data, original));
      end else if (!(data === 32'h0 && cycles == CFG_LOCAL_CYCLES) && !(data === LANES && cycles <= cross_limit()))
        fail($sformatf("%s: LANES read as %h in cycle %0d after the resets", what, data, cycles));

      wait_clk_side(what);
      reg_read(REG_SCRATCH, data);
      if (variant == 1 && data !== original && !(write && data === value))
        fail($sformatf("%s: SCRATCH reads %h after cfg_rst_n", what, data));
      if (variant == 2 && data !== 32'h0 && !(write && data === value))
        fail($sformatf("%s: SCRATCH reads %h after both resets", what, data));
      reg_expect(REG_CFG_SCRATCH, 32'h0, {what, ": CFG_SCRATCH after cfg_rst_n"});
      if (variant == 1)
        reg_expect(REG_CFG_STATUS, 32'h0, {what, ": CFG_STATUS after cfg_rst_n"});
    end
  endtask

  task automatic test_reset_cross();
    power_on();
    wait_clk_side("reset_cross");
    arm_watchdog(200000, "reset_cross");

    reg_expect(REG_ID, ID_VALUE, "ID from a random start");
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS from a random start");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH from a random start");
    reg_expect(REG_STATUS, 32'h0, "STATUS from a random start");

    for (int variant = 0; variant < 3; variant++) begin
      trial_completed[variant] = 0;
      trial_aborted[variant] = 0;
      trial_unanswered[variant] = 0;
    end
    for (int offset = 0; offset <= 14; offset++)
      for (int variant = 0; variant < 3; variant++)
        for (int write = 0; write < 2; write++) begin
          arm_watchdog(20000, "reset_cross trial");
          cross_trial(variant, write[0], offset);
        end

    $display("rst_n alone: %0d accesses completed, %0d aborted", trial_completed[0], trial_aborted[0]);
    $display("cfg_rst_n alone: %0d completed before the reset acted, %0d ended without an acknowledge",
             trial_completed[1], trial_unanswered[1]);
    $display("both resets: %0d answered before the reset acted, %0d ended without an acknowledge",
             trial_completed[2], trial_unanswered[2]);

    reg_write(REG_SCRATCH, 32'h600D_0001);
    reg_write(REG_CFG_SCRATCH, 32'h600D_0002);
    reg_expect(REG_SCRATCH, 32'h600D_0001, "SCRATCH after the trials");
    reg_expect(REG_CFG_SCRATCH, 32'h600D_0002, "CFG_SCRATCH after the trials");
    reg_expect(REG_ID, ID_VALUE, "ID after the trials");
    reg_expect(REG_LANES, LANES, "LANES after the trials");
  endtask

  // CLOCKS
  task automatic run_clk();
    forever begin
      #(real'(clk_period_ps - clk_period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(clk_period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clk();
    #(real'(cfg_phase_ps) / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(real'(cfg_period_ps / 2) / 1000.0);
      cfg_clk = 1'b0;
      #(real'(cfg_period_ps - cfg_period_ps / 2) / 1000.0);
    end
  endtask

  // ARGUMENTS
  task automatic read_arguments();
    string period_text;
    int    salt;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    if (period_ns <= 0.0)
      period_ns = 0.7407;
    clk_period_ps = int'(period_ns * 1000.0);

    // cfg_clk gets its own phase and a period a few ps off 10 ns in every run, so the
    // two clocks drift against each other differently from run to run
    salt = seed * 7;
    for (int i = 0; i < test_name.len(); i++)
      salt = salt * 31 + test_name[i];
    if (salt < 0)
      salt = -salt;
    cfg_period_ps = 10000 + salt % 5;
    cfg_phase_ps = (salt / 5) % 10000;

    test_random = seeded(1);
    kv_random = seeded(2);
    q_random = seeded(3);
    out_random = seeded(4);
    kwb_random = seeded(5);

    $display("test %s, seed %0d, clk %0d ps, cfg_clk %0d ps from %0d ps", test_name, seed,
             clk_period_ps, cfg_period_ps, cfg_phase_ps);
  endtask

  // MAIN
  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    read_arguments();
    fork
      run_clk();
      run_cfg_clk();
    join_none

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "stall_injection": test_stall_injection();
      "sink_waits":  test_sink_waits();
      "limits":      test_case_plain("limits");
      "errors":      test_case_plain("errors");
      "regs":        test_regs();
      "reset_clk":   test_reset_clk();
      "reset_cfg":   test_reset_cfg();
      "reset_cross": test_reset_cross();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
