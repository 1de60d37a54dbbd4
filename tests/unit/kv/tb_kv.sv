// Unit bench of the KV path from the fill port to the tile pins.
module tb_kv;
  import attn_pkg::*;

  localparam int TILE     = 5;                // tile whose pins are checked against the tokens
  localparam int HALF     = 128;
  localparam int QLOAD_N  = HEADS * QLOAD_BEATS;
  localparam int STEP_ADD = V_LAG - 1 + NEXT_K_GAP;   // a step's cycles beyond its K beats
  localparam int BEAT_W   = 531;

  typedef logic [BEAT_W-1:0] beat_t;           // {tlast, tuser, tdata}

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // RUN SETTINGS
  int unsigned seed = 1;
  int          steps = 12;
  int          error_rate = 20;                // percent of halves preceded by a bad attempt
  int          hold_rate = 10;                 // percent of cycles with out_hold
  int          wrong_lag = 0;                  // added to the expected V lag, to prove the check
  int          ideal = 0;                      // no stall causes from outside or from the query side
  int          fill_bar = 750;                 // least fill rate of the ideal run, beats per 1,000 cycles

  // DESIGN SIGNALS
  logic                              kv_tvalid = 1'b0;
  logic                              kv_tready;
  logic [511:0]                      kv_tdata = '0;
  logic [17:0]                       kv_tuser = '0;
  logic                              kv_tlast = 1'b0;
  logic                              st_kv_empty;
  logic                              st_kv_misplaced_last;
  logic                              st_kv_framing;
  logic                              st_kv_short_half;
  logic                              st_kv_nonfinite;
  logic [1:0]                        k_full;
  logic [1:0]                        v_full;
  logic [1:0][7:0]                   half_n;
  logic [1:0]                        half_end;
  logic [1:0]                        k_release;
  logic [1:0]                        v_release;
  logic [3:0]                        k_read_bank;
  logic [7:0]                        k_read_addr;
  logic [3:0]                        v_read_bank;
  logic [7:0]                        v_read_addr;
  logic                              scale_read;
  logic [7:0]                        scale_read_addr;
  logic [3:0]                        k_merge_sel;
  logic [3:0]                        v_merge_sel;
  logic [127:0]                      k_read_data;
  logic [127:0]                      v_read_data;
  logic [31:0]                       scale_read_data;
  logic [3:0]                        k_write_valid;
  logic [3:0][7:0]                   k_write_addr;
  logic [3:0][127:0]                 k_write_data;
  logic [3:0]                        k_write_done;
  logic [3:0]                        v_write_valid;
  logic [3:0][7:0]                   v_write_addr;
  logic [3:0][127:0]                 v_write_data;
  logic [3:0]                        v_write_done;
  logic                              scale_write_valid;
  logic [7:0]                        scale_write_addr;
  logic [31:0]                       scale_write_data;
  logic                              scale_write_done;
  logic                              qrd_req;
  logic [$clog2(HEADS)-1:0]          qrd_head;
  logic [$clog2(QLOAD_BEATS)-1:0]    qrd_beat;
  logic [2*BEAT_BITS-1:0]            qrd_data = '0;
  logic [31:0]                       qrd_qf = '0;
  logic                              q_ready;
  logic                              q_release;
  logic                              kv_wait;
  logic                              next_wait;
  logic                              ev_token;
  logic                              step_fed;
  logic                              out_hold = 1'b0;
  logic                              prev_done = 1'b1;
  logic                              stall_next;
  logic [BEAT_BITS-1:0]              feed_k;
  logic [BEAT_BITS-1:0]              feed_v;
  logic [15:0]                       feed_kscale;
  logic [15:0]                       feed_vscale;
  logic                              feed_kvalid;
  logic                              feed_kfirst;
  logic                              feed_klast;
  logic                              feed_vvalid;
  logic                              feed_vlast;
  logic [HEADS-1:0]                  feed_qload;
  logic [HEADS-1:0][BEAT_BITS-1:0]   tile_bc_k;
  logic [HEADS-1:0][BEAT_BITS-1:0]   tile_bc_v;
  logic [HEADS-1:0][15:0]            tile_bc_kscale;
  logic [HEADS-1:0][15:0]            tile_bc_vscale;
  logic [HEADS-1:0]                  tile_bc_kvalid;
  logic [HEADS-1:0]                  tile_bc_kfirst;
  logic [HEADS-1:0]                  tile_bc_klast;
  logic [HEADS-1:0]                  tile_bc_vvalid;
  logic [HEADS-1:0]                  tile_bc_vlast;
  logic [HEADS-1:0]                  tile_bc_qload;
  logic [HEADS-1:0]                  tile_stall;
  logic [HEADS-1:0]                  tile_rst_n;

  // DESIGN
  attn_fill u_fill (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .kv_tvalid            (kv_tvalid),
    .kv_tready            (kv_tready),
    .kv_tdata             (kv_tdata),
    .kv_tuser             (kv_tuser),
    .kv_tlast             (kv_tlast),
    .st_kv_empty          (st_kv_empty),
    .st_kv_misplaced_last (st_kv_misplaced_last),
    .st_kv_framing        (st_kv_framing),
    .st_kv_short_half     (st_kv_short_half),
    .st_kv_nonfinite      (st_kv_nonfinite),
    .k_full               (k_full),
    .v_full               (v_full),
    .half_n               (half_n),
    .half_end             (half_end),
    .k_release            (k_release),
    .v_release            (v_release),
    .k_read_bank          (k_read_bank),
    .v_read_bank          (v_read_bank),
    .k_write_valid        (k_write_valid),
    .k_write_addr         (k_write_addr),
    .k_write_data         (k_write_data),
    .k_write_done         (k_write_done),
    .v_write_valid        (v_write_valid),
    .v_write_addr         (v_write_addr),
    .v_write_data         (v_write_data),
    .v_write_done         (v_write_done),
    .scale_write_valid    (scale_write_valid),
    .scale_write_addr     (scale_write_addr),
    .scale_write_data     (scale_write_data),
    .scale_write_done     (scale_write_done)
  );

  attn_kv_store u_kv_store (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stall_next           (stall_next),
    .scan_en              (1'b0),
    .k_read_bank          (k_read_bank),
    .k_read_addr          (k_read_addr),
    .v_read_bank          (v_read_bank),
    .v_read_addr          (v_read_addr),
    .scale_read           (scale_read),
    .scale_read_addr      (scale_read_addr),
    .k_merge_sel          (k_merge_sel),
    .v_merge_sel          (v_merge_sel),
    .k_read_data          (k_read_data),
    .v_read_data          (v_read_data),
    .scale_read_data      (scale_read_data),
    .k_write_valid        (k_write_valid),
    .k_write_addr         (k_write_addr),
    .k_write_data         (k_write_data),
    .k_write_done         (k_write_done),
    .v_write_valid        (v_write_valid),
    .v_write_addr         (v_write_addr),
    .v_write_data         (v_write_data),
    .v_write_done         (v_write_done),
    .scale_write_valid    (scale_write_valid),
    .scale_write_addr     (scale_write_addr),
    .scale_write_data     (scale_write_data),
    .scale_write_done     (scale_write_done)
  );

  attn_feeder u_feeder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stall_next           (stall_next),
    .scan_en              (1'b0),
    .qrd_req              (qrd_req),
    .qrd_head             (qrd_head),
    .qrd_beat             (qrd_beat),
    .qrd_data             (qrd_data),
    .qrd_qf               (qrd_qf),
    .q_ready              (q_ready),
    .q_release            (q_release),
    .k_full               (k_full),
    .v_full               (v_full),
    .half_n               (half_n),
    .half_end             (half_end),
    .k_release            (k_release),
    .v_release            (v_release),
    .k_read_bank          (k_read_bank),
    .k_read_addr          (k_read_addr),
    .v_read_bank          (v_read_bank),
    .v_read_addr          (v_read_addr),
    .scale_read           (scale_read),
    .scale_read_addr      (scale_read_addr),
    .k_merge_sel          (k_merge_sel),
    .v_merge_sel          (v_merge_sel),
    .k_read_data          (k_read_data),
    .v_read_data          (v_read_data),
    .scale_read_data      (scale_read_data),
    .kv_wait              (kv_wait),
    .next_wait            (next_wait),
    .ev_token             (ev_token),
    .step_fed             (step_fed),
    .feed_k               (feed_k),
    .feed_v               (feed_v),
    .feed_kscale          (feed_kscale),
    .feed_vscale          (feed_vscale),
    .feed_kvalid          (feed_kvalid),
    .feed_kfirst          (feed_kfirst),
    .feed_klast           (feed_klast),
    .feed_vvalid          (feed_vvalid),
    .feed_vlast           (feed_vlast),
    .feed_qload           (feed_qload)
  );

  attn_stall u_stall (
    .out_hold             (out_hold),
    .kv_wait              (kv_wait),
    .next_wait            (next_wait),
    .prev_done            (prev_done),
    .stall_next           (stall_next)
  );

  attn_bcast u_bcast (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stall_next           (stall_next),
    .feed_k               (feed_k),
    .feed_v               (feed_v),
    .feed_kscale          (feed_kscale),
    .feed_vscale          (feed_vscale),
    .feed_kvalid          (feed_kvalid),
    .feed_kfirst          (feed_kfirst),
    .feed_klast           (feed_klast),
    .feed_vvalid          (feed_vvalid),
    .feed_vlast           (feed_vlast),
    .feed_qload           (feed_qload),
    .tile_bc_k            (tile_bc_k),
    .tile_bc_v            (tile_bc_v),
    .tile_bc_kscale       (tile_bc_kscale),
    .tile_bc_vscale       (tile_bc_vscale),
    .tile_bc_kvalid       (tile_bc_kvalid),
    .tile_bc_kfirst       (tile_bc_kfirst),
    .tile_bc_klast        (tile_bc_klast),
    .tile_bc_vvalid       (tile_bc_vvalid),
    .tile_bc_vlast        (tile_bc_vlast),
    .tile_bc_qload        (tile_bc_qload),
    .tile_stall           (tile_stall),
    .tile_rst_n           (tile_rst_n)
  );

  // STIMULUS AND EXPECTATIONS
  beat_t        beats [$];
  logic [511:0] exp_k [$];
  logic [15:0]  exp_kscale [$];
  logic [511:0] exp_v [$];
  logic [15:0]  exp_vscale [$];
  int           step_len [$];
  int           step_base [$];
  int           exp_empty = 0;
  int           exp_misplaced = 0;
  int           exp_framing = 0;
  int           exp_short = 0;
  int           exp_nonfinite = 0;
  int           total_tokens = 0;

  function automatic logic [511:0] random_codes();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Every fiftieth scale is an infinity or a NaN, which the fill must replace.
  function automatic logic [15:0] random_scale(bit allow_nonfinite);
    logic [15:0] value;
    value = 16'($urandom);
    if (allow_nonfinite && $urandom_range(0, 49) == 0) begin
      value[14:10] = 5'h1f;
    end else if (value[14:10] == 5'h1f) begin
      value[14:10] = 5'h1e;
    end
    return value;
  endfunction

  function automatic logic [15:0] replaced(logic [15:0] value);
    return (value[14:10] == 5'h1f) ? {value[15], 15'h7bff} : value;
  endfunction

  function automatic beat_t make_beat(bit last, bit end_flag, bit is_v, logic [15:0] scale, logic [511:0] data);
    return {last, end_flag, is_v, scale, data};
  endfunction

  function automatic beat_t junk_beat(bit last, bit is_v);
    return make_beat(last, 1'($urandom), is_v, random_scale(0), random_codes());
  endfunction

  // Dropped beats after an error, ending with a tlast.
  task automatic add_tail();
    int count = $urandom_range(0, 2);
    for (int i = 0; i < count; i++) begin
      beats.push_back(junk_beat(0, 1'($urandom)));
    end
    beats.push_back(junk_beat(1, 1'($urandom)));
  endtask

  // A bad half that the fill must discard, with exactly one error.
  task automatic add_bad_half();
    int kind = $urandom_range(0, 5);
    int n = $urandom_range(2, 6);
    int j = $urandom_range(1, n - 1);
    case (kind)
      0: begin
        exp_empty++;
        if ($urandom_range(0, 1) == 1) begin
          beats.push_back(junk_beat(1, 1));
        end else begin
          beats.push_back(junk_beat(0, 1));
          add_tail();
        end
      end
      1: begin
        exp_misplaced++;
        for (int i = 0; i < j - 1; i++) beats.push_back(junk_beat(0, 0));
        beats.push_back(junk_beat(1, 0));
      end
      2: begin
        exp_misplaced++;
        for (int i = 0; i < n; i++) beats.push_back(junk_beat(0, 0));
        for (int i = 0; i < j; i++) beats.push_back(junk_beat(i == j - 1, 1));
      end
      3: begin
        exp_framing++;
        for (int i = 0; i <= HALF; i++) beats.push_back(junk_beat(0, 0));
        add_tail();
      end
      4: begin
        exp_framing++;
        for (int i = 0; i < n; i++) beats.push_back(junk_beat(0, 0));
        for (int i = 0; i < j; i++) beats.push_back(junk_beat(0, 1));
        beats.push_back(junk_beat(0, 0));
        add_tail();
      end
      default: begin
        exp_framing++;
        for (int i = 0; i < n; i++) beats.push_back(junk_beat(0, 0));
        for (int i = 0; i < n; i++) beats.push_back(junk_beat(0, 1));
        add_tail();
      end
    endcase
  endtask

  task automatic add_step(int length);
    int base = exp_k.size();
    logic [15:0] kraw [$];
    logic [15:0] vraw [$];
    step_len.push_back(length);
    step_base.push_back(base);
    total_tokens += length;

    for (int t = 0; t < length; t++) begin
      logic [15:0] ks = random_scale(1);
      logic [15:0] vs = random_scale(1);
      kraw.push_back(ks);
      vraw.push_back(vs);
      exp_k.push_back(random_codes());
      exp_v.push_back(random_codes());
      exp_kscale.push_back(replaced(ks));
      exp_vscale.push_back(replaced(vs));
      exp_nonfinite += int'(ks[14:10] == 5'h1f) + int'(vs[14:10] == 5'h1f);
    end

    for (int first = 0; first < length; first += HALF) begin
      int  n = (length - first < HALF) ? length - first : HALF;
      bit  last_half = first + n == length;
      bit  end_flag = last_half;
      if ($urandom_range(0, 99) < error_rate) begin
        add_bad_half();
      end
      // A short last half may leave out its end flag and still ends the step.
      if (last_half && n < HALF && $urandom_range(0, 3) == 0) begin
        end_flag = 0;
        exp_short++;
      end
      for (int t = first; t < first + n; t++) begin
        beats.push_back(make_beat(0, 0, 0, kraw[t], exp_k[base + t]));
      end
      for (int t = first; t < first + n; t++) begin
        bit last = t == first + n - 1;
        bit flag = last ? end_flag : 1'($urandom);
        beats.push_back(make_beat(last, flag, 1, vraw[t], exp_v[base + t]));
      end
    end
  endtask

  function automatic logic [2*BEAT_BITS-1:0] query_pattern(int step, int head, int beat);
    logic [2*BEAT_BITS-1:0] value;
    for (int i = 0; i < 2 * BEAT_BITS / 32; i++) begin
      value[32*i +: 32] = {8'(step), 4'(head), 4'(beat), 8'(i), 8'h5a} ^ (32'h9e3779b9 * (i + 1));
    end
    return value;
  endfunction

  function automatic logic [31:0] qf_pattern(int step, int head);
    return {8'(step), 8'(head), 16'h3f80} ^ 32'h00a50000;
  endfunction

  // FILL PORT DRIVER
  // The rate changes at random intervals so that both a starved and a
  // saturated fill are seen, unless a fixed rate is asked for.
  int fill_rate = 100;
  int fixed_rate = 0;
  int beat_index = 0;
  int rate_timer = 0;

  always @(posedge clk) begin
    int pick;
    if (!rst_n) begin
      kv_tvalid <= 1'b0;
    end else begin
      if (fixed_rate > 0) begin
        fill_rate = fixed_rate;
      end else if (rate_timer == 0) begin
        pick = $urandom_range(0, 3);
        rate_timer = $urandom_range(300, 4000);
        fill_rate = (pick == 0) ? 2 : (pick == 1) ? 15 : (pick == 2) ? 50 : 100;
      end else begin
        rate_timer--;
      end
      if (kv_tvalid && kv_tready) begin
        beat_index++;
      end
      if (!kv_tvalid || kv_tready) begin
        if (beat_index < beats.size() && $urandom_range(0, 99) < fill_rate) begin
          kv_tvalid <= 1'b1;
          {kv_tlast, kv_tuser, kv_tdata} <= beats[beat_index];
        end else begin
          kv_tvalid <= 1'b0;
        end
      end
    end
  end

  // QUERY READ RESPONDER
  int                          q_made = 0;
  int                          q_released = 0;
  int                          q_delay = 0;
  logic                        req_d = 1'b0;
  logic [$clog2(HEADS)-1:0]    head_d;
  logic [$clog2(QLOAD_BEATS)-1:0] beat_d;

  assign q_ready = q_made > q_released;

  always @(posedge clk) begin
    if (rst_n) begin
      req_d <= qrd_req;
      head_d <= qrd_head;
      beat_d <= qrd_beat;
      if (req_d) begin
        qrd_data <= query_pattern(q_released, int'(head_d), int'(beat_d));
        qrd_qf <= qf_pattern(q_released, int'(head_d));
      end
      if (q_release) begin
        q_released++;
      end
      if (q_delay > 0) begin
        q_delay--;
      end else if (q_made < steps && q_made < q_released + 2) begin
        q_made++;
        q_delay = (ideal != 0) ? 0 : ($urandom_range(0, 3) == 0) ? $urandom_range(0, 900) : $urandom_range(0, 40);
      end
    end
  end

  // STALL CAUSES FROM OUTSIDE
  int hold_burst = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_hold <= 1'b0;
      prev_done <= 1'b1;
    end else begin
      if (hold_burst > 0) begin
        hold_burst--;
        out_hold <= 1'b1;
      end else if (ideal == 0 && $urandom_range(0, 999) < 3) begin
        hold_burst = $urandom_range(10, 200);
        out_hold <= 1'b1;
      end else begin
        out_hold <= $urandom_range(0, 99) < hold_rate;
      end
      if (ideal == 0 && $urandom_range(0, 299) == 0) begin
        prev_done <= !prev_done;
      end
    end
  end

  // MONITOR
  int unstalled = 0;
  int errors = 0;
  int k_step = 0;
  int k_tok = 0;
  int k_beat = 0;
  int v_step = 0;
  int v_tok = 0;
  int v_beat = 0;
  int q_index = 0;
  int last_k_time = 0;
  int step_start = 0;
  int load_gap = 0;
  int load_seen = 0;
  int exact_steps = 0;
  int last_v_time = -1000000;
  int k_times [$];
  int tokens_seen = 0;
  int steps_fed = 0;
  int seen_empty = 0;
  int seen_misplaced = 0;
  int seen_framing = 0;
  int seen_short = 0;
  int seen_nonfinite = 0;
  int stall_cycles = 0;
  int kv_wait_cycles = 0;
  int next_wait_cycles = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at unstalled cycle %0d: %s", unstalled, what);
    end
  endfunction

  // QUERY LOAD START
  // The feeder's gap count at its first query read tells whether the
  // following step can start at the earliest cycle.
  always @(posedge clk) begin
    if (rst_n && qrd_req) begin
      if (load_seen == 0) begin
        load_gap = int'(u_feeder.gap);
      end
      load_seen = (load_seen + 1) % QLOAD_N;
    end
  end

  // Locals of a static block are declared here, because an initializer in
  // the block body would run only once.
  always @(posedge clk) begin
    int                     head;
    int                     beat;
    int                     token;
    int                     lag;
    bit                     first;
    bit                     last;
    logic [2*BEAT_BITS-1:0] expected;
    if (rst_n) begin
      tokens_seen += int'(ev_token);
      steps_fed += int'(step_fed);
      seen_empty += int'(st_kv_empty);
      seen_misplaced += int'(st_kv_misplaced_last);
      seen_framing += int'(st_kv_framing);
      seen_short += int'(st_kv_short_half);
      seen_nonfinite += int'(st_kv_nonfinite);
      stall_cycles += int'(tile_stall[TILE] === 1'b1);
      kv_wait_cycles += int'(kv_wait);
      next_wait_cycles += int'(next_wait && prev_done);

      // SAME SCHEDULE ON EVERY TILE
      for (int h = 0; h < HEADS; h++) begin
        if (tile_stall[h] !== tile_stall[TILE]
            || tile_bc_kvalid[h] !== tile_bc_kvalid[TILE] || tile_bc_vvalid[h] !== tile_bc_vvalid[TILE]
            || tile_bc_kfirst[h] !== tile_bc_kfirst[TILE] || tile_bc_klast[h] !== tile_bc_klast[TILE]
            || tile_bc_vlast[h] !== tile_bc_vlast[TILE]) begin
          fail($sformatf("tile %0d framing or stall differs from tile %0d", h, TILE));
        end
        if (tile_bc_kvalid[TILE] && (tile_bc_k[h] !== tile_bc_k[TILE] || tile_bc_kscale[h] !== tile_bc_kscale[TILE]
                                     || tile_bc_vscale[h] !== tile_bc_vscale[TILE])) begin
          fail($sformatf("tile %0d K beat differs from tile %0d", h, TILE));
        end
        if (tile_bc_vvalid[TILE] && tile_bc_v[h] !== tile_bc_v[TILE]) begin
          fail($sformatf("tile %0d V beat differs from tile %0d", h, TILE));
        end
      end

      if (tile_stall[TILE] === 1'b0) begin
        unstalled++;

        // QUERY LOAD
        if (tile_bc_qload !== '0) begin
          head = q_index / QLOAD_BEATS;
          beat = q_index % QLOAD_BEATS;
          expected = query_pattern(k_step, head, beat);
          if (tile_bc_qload !== HEADS'(1) << head) begin
            fail($sformatf("step %0d load beat %0d on tiles %b, expected head %0d", k_step, q_index, tile_bc_qload, head));
          end else if (tile_bc_qload[TILE] && ({tile_bc_v[TILE], tile_bc_k[TILE]} !== expected
                                               || {tile_bc_vscale[TILE], tile_bc_kscale[TILE]} !== qf_pattern(k_step, head))) begin
            fail($sformatf("step %0d load beat %0d of head %0d carries the wrong query", k_step, beat, head));
          end
          if (tile_bc_kvalid[TILE] || tile_bc_vvalid[TILE]) begin
            fail("K or V beat during a query load");
          end
          if (v_step != k_step || k_tok != 0 || k_beat != 0) begin
            fail($sformatf("query load of step %0d before the previous step's last V beat", k_step));
          end
          q_index++;
        end

        // K BEATS
        if (tile_bc_kvalid[TILE] === 1'b1) begin
          if (k_step >= steps) begin
            fail("K beat after the last step");
          end else begin
            token = step_base[k_step] + k_tok;
            first = k_tok == 0 && k_beat == 0;
            last = k_tok == step_len[k_step] - 1;
            if (tile_bc_k[TILE] !== exp_k[token][BEAT_BITS*k_beat +: BEAT_BITS]) begin
              fail($sformatf("step %0d token %0d K beat %0d data", k_step, k_tok, k_beat));
            end
            if (k_beat == 0 && (tile_bc_kscale[TILE] !== exp_kscale[token] || tile_bc_vscale[TILE] !== exp_vscale[token])) begin
              fail($sformatf("step %0d token %0d scales %h %h, expected %h %h", k_step, k_tok,
                             tile_bc_kscale[TILE], tile_bc_vscale[TILE], exp_kscale[token], exp_vscale[token]));
            end
            if (tile_bc_kfirst[TILE] !== first || tile_bc_klast[TILE] !== last) begin
              fail($sformatf("step %0d token %0d beat %0d kfirst %b klast %b", k_step, k_tok, k_beat,
                             tile_bc_kfirst[TILE], tile_bc_klast[TILE]));
            end
            if (first) begin
              if (q_index != QLOAD_N) begin
                fail($sformatf("step %0d started after %0d query load beats", k_step, q_index));
              end
              if (unstalled - last_v_time < NEXT_K_GAP) begin
                fail($sformatf("step %0d first K beat %0d cycles after the last V beat", k_step, unstalled - last_v_time));
              end
              // A step whose successor could load its queries in time takes
              // exactly TL + STEP_ADD cycles at T beats a token. A later load
              // makes it longer.
              if (k_step > 0 && load_gap <= NEXT_K_GAP - TOKEN_BEATS - QLOAD_N) begin
                exact_steps++;
                if (unstalled - step_start != TOKEN_BEATS * step_len[k_step - 1] + STEP_ADD) begin
                  fail($sformatf("step %0d of %0d tokens took %0d cycles, expected %0d", k_step - 1,
                                 step_len[k_step - 1], unstalled - step_start,
                                 TOKEN_BEATS * step_len[k_step - 1] + STEP_ADD));
                end
              end
              step_start = unstalled;
              q_index = 0;
            end else if (unstalled != last_k_time + 1) begin
              fail($sformatf("step %0d token %0d beat %0d not back to back", k_step, k_tok, k_beat));
            end
            last_k_time = unstalled;
            k_times.push_back(unstalled);
            k_beat++;
            if (k_beat == TOKEN_BEATS) begin
              k_beat = 0;
              k_tok++;
              if (k_tok == step_len[k_step]) begin
                k_tok = 0;
                k_step++;
              end
            end
          end
        end else if (tile_bc_kfirst[TILE] !== 1'b0 || tile_bc_klast[TILE] !== 1'b0) begin
          fail("K framing without kvalid");
        end

        // V BEATS
        if (tile_bc_vvalid[TILE] === 1'b1) begin
          if (v_step >= steps || k_times.size() == 0) begin
            fail("V beat without a K beat before it");
          end else begin
            token = step_base[v_step] + v_tok;
            last = v_tok == step_len[v_step] - 1;
            lag = unstalled - k_times.pop_front();
            if (tile_bc_v[TILE] !== exp_v[token][BEAT_BITS*v_beat +: BEAT_BITS]) begin
              fail($sformatf("step %0d token %0d V beat %0d data", v_step, v_tok, v_beat));
            end
            if (tile_bc_vlast[TILE] !== last) begin
              fail($sformatf("step %0d token %0d V beat %0d vlast %b", v_step, v_tok, v_beat, tile_bc_vlast[TILE]));
            end
            if (lag != V_LAG + wrong_lag) begin
              fail($sformatf("step %0d token %0d V beat %0d lag %0d", v_step, v_tok, v_beat, lag));
            end
            v_beat++;
            if (v_beat == TOKEN_BEATS) begin
              v_beat = 0;
              v_tok++;
              if (v_tok == step_len[v_step]) begin
                v_tok = 0;
                v_step++;
                last_v_time = unstalled;
              end
            end
          end
        end else if (tile_bc_vlast[TILE] !== 1'b0) begin
          fail("vlast without vvalid");
        end
      end
    end
  end

  // FILL RATE
  // Beats taken while the source presents a beat, both halves' parts are
  // free and the K and V banks both read, after 16 such cycles in a row so
  // that the buffers have filled up.
  localparam int RATE_SETTLE = 16;
  int rate_run = 0;
  int rate_cycles = 0;
  int rate_beats = 0;

  always @(posedge clk) begin
    if (rst_n && kv_tvalid && u_fill.k_part_free && u_fill.v_part_free && !stall_next
        && k_read_bank != '0 && v_read_bank != '0) begin
      rate_run++;
      if (rate_run > RATE_SETTLE) begin
        rate_cycles++;
        rate_beats += int'(kv_tready);
      end
    end else begin
      rate_run = 0;
    end
  end

  // RUN
  initial begin
    int lengths [$];
    int limit;

    lengths = '{1, 1, 2, 3, 5, 64, 127, 128, 129, 130, 255, 256, 257, 300, 384};

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("error_rate=%d", error_rate));
    void'($value$plusargs("hold_rate=%d", hold_rate));
    void'($value$plusargs("wrong_lag=%d", wrong_lag));
    void'($value$plusargs("fill_rate=%d", fixed_rate));
    void'($value$plusargs("ideal=%d", ideal));
    void'($value$plusargs("fill_bar=%d", fill_bar));
    if (ideal != 0) begin
      error_rate = 0;
      hold_rate = 0;
      fixed_rate = 100;
    end
    void'($urandom(seed));

    for (int s = 0; s < steps; s++) begin
      add_step(lengths[$urandom_range(0, lengths.size() - 1)]);
    end
    $display("seed %0d: %0d steps, %0d tokens, %0d fill beats", seed, steps, total_tokens, beats.size());

    repeat (12) @(posedge clk);
    if (kv_tready !== 1'b0 || tile_rst_n !== '0) begin
      fail("kv_tready or a tile reset flop high in reset");
    end
    rst_n <= 1'b1;

    limit = 400 * beats.size() + 3000 * steps;
    for (int cycle = 0; cycle < limit && v_step < steps; cycle++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // TOTALS
    if (k_step != steps || v_step != steps) begin
      fail($sformatf("only %0d K and %0d V steps of %0d arrived", k_step, v_step, steps));
    end
    if (tokens_seen != total_tokens || steps_fed != steps) begin
      fail($sformatf("ev_token %0d of %0d tokens, step_fed %0d of %0d steps", tokens_seen, total_tokens, steps_fed, steps));
    end
    if (seen_empty != exp_empty || seen_misplaced != exp_misplaced || seen_framing != exp_framing
        || seen_short != exp_short || seen_nonfinite != exp_nonfinite) begin
      fail($sformatf("status pulses empty %0d/%0d misplaced %0d/%0d framing %0d/%0d short %0d/%0d nonfinite %0d/%0d",
                     seen_empty, exp_empty, seen_misplaced, exp_misplaced, seen_framing, exp_framing,
                     seen_short, exp_short, seen_nonfinite, exp_nonfinite));
    end
    if (q_released != steps) begin
      fail($sformatf("%0d query releases for %0d steps", q_released, steps));
    end

    $display("seed %0d: %0d unstalled of %0d cycles, %0d with kv_wait, %0d with the next-step cause",
             seed, unstalled, unstalled + stall_cycles, kv_wait_cycles, next_wait_cycles);
    $display("seed %0d: %0d steps checked for the exact period of TL + %0d cycles", seed, exact_steps, STEP_ADD);
    $display("seed %0d: errors empty %0d misplaced %0d framing %0d short %0d nonfinite %0d",
             seed, exp_empty, exp_misplaced, exp_framing, exp_short, exp_nonfinite);
    if (rate_cycles > 0) begin
      $display("seed %0d: fill rate %0.3f beats a cycle over %0d cycles with both banks reading (%0d beats)",
               seed, real'(rate_beats) / real'(rate_cycles), rate_cycles, rate_beats);
    end
    // The fill takes three beats in every four cycles, and a measured window may end
    // inside that pattern, so the count may fall two beats short of the bar.
    if (ideal != 0 && (rate_cycles < 1000 || 1000 * rate_beats < fill_bar * rate_cycles - 2000)) begin
      fail($sformatf("fill rate %0d beats in %0d cycles, expected at least %0.3f a cycle",
                     rate_beats, rate_cycles, real'(fill_bar) / 1000.0));
    end
    if (errors == 0) begin
      $display("PASS seed %0d", seed);
      $finish;
    end else begin
      $fatal(1, "FAIL seed %0d: %0d mismatches", seed, errors);
    end
  end

endmodule
