module tile_tb;
  import attn_pkg::*;

  localparam int MAX_STEPS    = 64;
  localparam int MAX_TOKENS   = 4096;
  localparam int RESULT_BEATS = 2 + DIM;
  localparam int MAX_WORDS    = MAX_STEPS * RESULT_BEATS;
  localparam int TILE_SLOT    = HEADS - 1;       // this tile loads last of the eight
  localparam int LOAD_CYCLES  = HEADS * QLOAD_BEATS;

  // VECTORS
  logic [31:0]   meta        [MAX_STEPS + 1];
  logic [1055:0] query       [MAX_STEPS];
  logic [1055:0] kv          [MAX_TOKENS];
  logic [31:0]   expected    [MAX_WORDS];
  string         vector_dir;

  int steps;
  int step_tokens [MAX_STEPS];
  int first_token [MAX_STEPS];
  int load_start  [MAX_STEPS];
  int k_start     [MAX_STEPS];
  int schedule_end;
  int stall_percent;
  int extra_gap;
  int late_load;
  int garbage;
  int verbose;
  int v_lag;
  int load_beats;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "tests/unit/tile/vectors";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("gap=%d", extra_gap)) extra_gap = 0;
    if (!$value$plusargs("late_load=%d", late_load)) late_load = 0;
    if (!$value$plusargs("garbage=%d", garbage)) garbage = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("vlag=%d", v_lag)) v_lag = V_LAG;
    if (!$value$plusargs("load_beats=%d", load_beats)) load_beats = QLOAD_BEATS;

    $readmemh({vector_dir, "/meta.hex"}, meta);
    $readmemh({vector_dir, "/query.hex"}, query);
    $readmemh({vector_dir, "/kv.hex"}, kv);
    $readmemh({vector_dir, "/expect.hex"}, expected);
    steps = int'(meta[0]);

    // Steps follow each other with the least gaps of the schedule. The query
    // load starts right after the previous step's last V beat, or ends just
    // before the first K beat under +late_load.
    for (int s = 0; s < steps; s++) begin
      step_tokens[s] = int'(meta[s + 1]);
      first_token[s] = (s == 0) ? 0 : first_token[s - 1] + step_tokens[s - 1];
      if (s == 0) begin
        k_start[s] = 4 + LOAD_CYCLES + 4;
      end else begin
        k_start[s] = k_start[s - 1] + v_lag + TOKEN_BEATS * step_tokens[s - 1] - 1
                   + NEXT_K_GAP + extra_gap;
      end
      if (late_load != 0 || s == 0) begin
        load_start[s] = k_start[s] - LOAD_CYCLES;
      end else begin
        load_start[s] = k_start[s] - NEXT_K_GAP - extra_gap + 1;
      end
    end
    schedule_end = k_start[steps - 1] + v_lag + TOKEN_BEATS * step_tokens[steps - 1];
    $display("tile_tb: %0d steps, LANES %0d, stall %0d%%, gap %0d, late load %0d, V lag %0d",
             steps, LANES, stall_percent, extra_gap, late_load, v_lag);
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) rst_n <= 1'b1;
  end

  // SCHEDULE
  // The broadcast stage of the top is modelled: it moves only at edges where
  // the stall flop is 0, and tick counts those edges.
  typedef struct packed {
    logic [BEAT_BITS-1:0] k;
    logic [BEAT_BITS-1:0] v;
    logic [15:0]          kscale;
    logic [15:0]          vscale;
    logic                 kvalid;
    logic                 kfirst;
    logic                 klast;
    logic                 vvalid;
    logic                 vlast;
    logic                 qload;
  } beat_t;

  function automatic beat_t schedule(int tick);
    beat_t beat;
    beat = '0;
    for (int s = 0; s < steps; s++) begin
      int offset;
      int token;
      int part;

      offset = tick - load_start[s] - TILE_SLOT * QLOAD_BEATS;
      if (offset >= 0 && offset < load_beats) begin
        beat.qload  = 1'b1;
        beat.k      = query[s][8 * LANES * offset +: BEAT_BITS];
        beat.v      = query[s][8 * LANES * offset + BEAT_BITS +: BEAT_BITS];
        beat.kscale = query[s][1024 +: 16];
        beat.vscale = query[s][1040 +: 16];
      end

      offset = tick - k_start[s];
      if (offset >= 0 && offset < TOKEN_BEATS * step_tokens[s]) begin
        token       = first_token[s] + offset / TOKEN_BEATS;
        part        = offset % TOKEN_BEATS;
        beat.kvalid = 1'b1;
        beat.kfirst = (offset == 0);
        beat.klast  = (offset / TOKEN_BEATS == step_tokens[s] - 1);
        beat.k      = kv[token][BEAT_BITS * part +: BEAT_BITS];
        if (part == 0) begin
          beat.kscale = kv[token][1024 +: 16];
          beat.vscale = kv[token][1040 +: 16];
        end
      end

      offset = tick - k_start[s] - v_lag;
      if (offset >= 0 && offset < TOKEN_BEATS * step_tokens[s]) begin
        token       = first_token[s] + offset / TOKEN_BEATS;
        part        = offset % TOKEN_BEATS;
        beat.vvalid = 1'b1;
        beat.vlast  = (offset / TOKEN_BEATS == step_tokens[s] - 1);
        beat.v      = kv[token][512 + BEAT_BITS * part +: BEAT_BITS];
      end
    end
    return beat;
  endfunction

  // BROADCAST STAGE AND STALL
  int    tick = 0;
  int    stall_left = 0;
  logic  stall = 1'b0;
  logic  stall_d = 1'b0;
  beat_t bc;
  beat_t noise;

  always @(posedge clk) begin
    stall_d <= stall;
    noise   <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom};
    if (!rst_n) begin
      bc    <= '0;
      stall <= 1'b0;
    end else begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        stall      <= 1'b1;
      end else if (int'($urandom % 100) < stall_percent) begin
        stall_left <= int'($urandom % 6);
        stall      <= 1'b1;
      end else begin
        stall <= 1'b0;
      end
      if (!stall) begin
        bc   <= schedule(tick);
        tick <= tick + 1;
      end
    end
  end

  // The tile samples its pins only after an unstalled cycle, so in the other
  // cycles the pins carry noise to show that it ignores them.
  beat_t pins;

  assign pins = (garbage != 0 && stall_d) ? noise : bc;

  // TILE
  logic                   res_valid;
  logic [31:0]            res_data;
  logic                   res_last;
  logic [TILE_CHAINS-1:0] scan_out;

  attn_tile u_tile (
    .clk       (clk),
    .rst_n     (rst_n),
    .stall     (stall),
    .bc_k      (pins.k),
    .bc_v      (pins.v),
    .bc_kscale (pins.kscale),
    .bc_vscale (pins.vscale),
    .bc_kvalid (pins.kvalid),
    .bc_kfirst (pins.kfirst),
    .bc_klast  (pins.klast),
    .bc_vvalid (pins.vvalid),
    .bc_vlast  (pins.vlast),
    .bc_qload  (pins.qload),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_last  (res_last),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // RESULT CHECK
  // As at the top, a result beat is taken at every edge where the stall pin
  // is low, and res_* must hold while it is high.
  int words = 0;
  int word_errors = 0;
  int step_errors [MAX_STEPS];

  initial begin
    for (int s = 0; s < MAX_STEPS; s++) step_errors[s] = 0;
  end

  always @(posedge clk) begin
    if (rst_n && !stall && res_valid) begin
      int s;
      int beat;
      s    = words / RESULT_BEATS;
      beat = words % RESULT_BEATS;
      if (beat == 0 && verbose != 0) $display("tile_tb: step %0d results start in cycle %0d", s, cycle);
      if (s >= steps) begin
        $display("tile_tb: MISMATCH extra result beat %08x", res_data);
        word_errors <= word_errors + 1;
      end else if (res_data !== expected[words] || res_last !== (beat == RESULT_BEATS - 1)) begin
        if (word_errors < 20) begin
          $display("tile_tb: MISMATCH step %0d beat %0d: got %08x last %b, expected %08x last %b",
                   s, beat, res_data, res_last, expected[words], beat == RESULT_BEATS - 1);
        end
        word_errors    <= word_errors + 1;
        step_errors[s] <= step_errors[s] + 1;
      end
      words <= words + 1;
    end
  end

  // END OF RUN
  always @(posedge clk) begin
    if (steps > 0 && words == steps * RESULT_BEATS) begin
      int failed;
      failed = 0;
      for (int s = 0; s < steps; s++) begin
        if (step_errors[s] != 0) failed++;
      end
      $display("tile_tb: %0d result beats checked, %0d wrong, %0d cycles", words, word_errors, cycle);
      $display("%0d passed, %0d failed", steps - failed, failed);
      if (failed != 0 || word_errors != 0) $fatal(1, "tile_tb: result mismatch");
      $finish;
    end
    if (tick > schedule_end + 4000) begin
      $display("tile_tb: %0d of %0d result beats by the time limit", words, steps * RESULT_BEATS);
      $display("0 passed, %0d failed", steps);
      $fatal(1, "tile_tb: timeout");
    end
  end

endmodule
