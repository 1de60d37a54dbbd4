// Unit bench of the query path against the reference model.
module tb_rotate;
  import attn_pkg::*;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_STEPS = 64;
  localparam int TIMEOUT   = 400000;
  localparam int ROT_LIMIT = 1024;
  localparam int LOAD_BITS = 2 * BEAT_BITS;
  localparam int LOADS     = QLOAD_BEATS;
  localparam int HELD_WAIT = 1500;    // longer than a rotation, so a spurious one shows
  localparam int QUIET     = 2000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = !clk;

  // DUT PORTS
  logic                           q_tvalid;
  logic                           q_tready;
  logic [255:0]                   q_tdata;
  logic                           q_tlast;
  logic                           kwb_valid;
  logic                           kwb_ready;
  logic [63:0]                    kwb_data;
  logic                           kwb_last;
  logic                           qrd_req;
  logic [2:0]                     qrd_head;
  logic [$clog2(QLOAD_BEATS)-1:0] qrd_beat;
  logic [2*BEAT_BITS-1:0]         qrd_data;
  logic [31:0]                    qrd_qf;
  logic                           q_ready;
  logic                           q_release;
  logic                           st_q_misplaced_last;
  logic                           st_q_nonfinite;
  logic                           st_scale_sat;
  logic [31:0]                    rot_cycles;

  attn_rotate dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .q_tvalid            (q_tvalid),
    .q_tready            (q_tready),
    .q_tdata             (q_tdata),
    .q_tlast             (q_tlast),
    .kwb_valid           (kwb_valid),
    .kwb_ready           (kwb_ready),
    .kwb_data            (kwb_data),
    .kwb_last            (kwb_last),
    .qrd_req             (qrd_req),
    .qrd_head            (qrd_head),
    .qrd_beat            (qrd_beat),
    .qrd_data            (qrd_data),
    .qrd_qf              (qrd_qf),
    .q_ready             (q_ready),
    .q_release           (q_release),
    .st_q_misplaced_last (st_q_misplaced_last),
    .st_q_nonfinite      (st_q_nonfinite),
    .st_scale_sat        (st_scale_sat),
    .rot_cycles          (rot_cycles)
  );

  // CASE FILES
  logic [256:0] q_mem    [MAX_BEATS];
  logic [255:0] load_mem [MAX_STEPS * 32];
  logic [31:0]  qf_mem   [MAX_STEPS * 8];
  logic [64:0]  kwb_mem  [MAX_STEPS * 9];
  logic [31:0]  meta     [3];
  int           n_beats;
  int           n_steps;
  string        case_dir;
  string        mode;
  int           corrupt;
  int           errors;

  // RANDOM NUMBERS
  // A bench-owned xorshift keeps runs identical in both simulators.
  logic [31:0] rand_state;

  function automatic int unsigned next_rand();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_rand() % 100) < percent;
  endfunction

  // CYCLE COUNT AND STEP EVENTS
  int cycle;
  int rotated;
  int released;
  int stream_step;     // accepted steps whose first beat has been sent (clean modes)
  int stream_done;     // accepted steps whose last beat has been taken
  int accept_cycle [MAX_BEATS];
  int beat_index;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STREAM DRIVER
  logic driving;

  always @(posedge clk) begin
    if (!rst_n) begin
      q_tvalid   <= 1'b0;
      beat_index <= 0;
    end else begin
      if (q_tvalid && q_tready) begin
        accept_cycle[beat_index] <= cycle;
        beat_index <= beat_index + 1;
      end
      if (!(q_tvalid && !q_tready)) begin
        automatic int next = beat_index + int'(q_tvalid && q_tready);
        automatic bit go;
        go = next < n_beats;
        if (go && mode == "stress") begin
          go = chance(80);
        end
        if (go && next % 72 == 0 && next != 0 && (mode == "isolated" || mode == "loaded")) begin
          go = (mode == "isolated") ? released == next / 72 : rotated == next / 72;
        end
        q_tvalid <= go;
        q_tdata  <= q_mem[next][255:0];
        q_tlast  <= q_mem[next][256];
      end
    end
  end

  // FEEDER MODEL
  // Loads the oldest quantized step with 32 requests, checks the data two cycles
  // after each request and while it is held, then releases the step.
  int          load_step;
  int          load_count;
  int          load_wait;
  logic        loading;
  logic [1:0]  req_valid;
  logic [2:0]  req_head [2];
  logic [$clog2(LOADS)-1:0] req_beat [2];
  logic [LOAD_BITS-1:0] held_data;
  logic [31:0] held_qf;
  logic        held_valid;
  int          held_step;

  // Load beat j of a head carries bytes LOAD_BITS / 8 x j on; the case files hold
  // 32 bytes a line.
  function automatic logic [LOAD_BITS-1:0] expected_load(int step, int head, int beat);
    logic [255:0]         line;
    logic [LOAD_BITS-1:0] word;
    line = load_mem[32 * step + 4 * head + beat * LOAD_BITS / 256];
    word = line[(beat * LOAD_BITS) % 256 +: LOAD_BITS];
    if (corrupt != 0 && step == 0 && head == 3 && beat == 1) begin
      word[77] = !word[77];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      qrd_req    <= 1'b0;
      q_release  <= 1'b0;
      loading    <= 1'b0;
      load_step  <= 0;
      load_count <= 0;
      load_wait  <= 0;
      req_valid  <= '0;
      held_valid <= 1'b0;
      released   <= 0;
    end else begin
      qrd_req   <= 1'b0;
      q_release <= 1'b0;
      req_valid <= {req_valid[0], qrd_req};
      req_head[0] <= qrd_head;
      req_beat[0] <= qrd_beat;
      req_head[1] <= req_head[0];
      req_beat[1] <= req_beat[0];

      // CHECK THE DATA OF A REQUEST
      if (req_valid[1]) begin
        held_data  <= expected_load(load_step, req_head[1], req_beat[1]);
        held_qf    <= qf_mem[8 * load_step + req_head[1]];
        held_valid <= 1'b1;
        if (qrd_data !== expected_load(load_step, req_head[1], req_beat[1])) begin
          $display("MISMATCH step %0d head %0d beat %0d: codes %h, expected %h", load_step,
                 req_head[1], req_beat[1], qrd_data, expected_load(load_step, req_head[1], req_beat[1]));
          errors <= errors + 1;
        end
        if (qrd_qf !== qf_mem[8 * load_step + req_head[1]]) begin
          $display("MISMATCH step %0d head %0d: qf %h, expected %h", load_step, req_head[1], qrd_qf,
                 qf_mem[8 * load_step + req_head[1]]);
          errors <= errors + 1;
        end
      end else if (held_valid && !req_valid[1] && (qrd_data !== held_data || qrd_qf !== held_qf)) begin
        $display("MISMATCH step %0d: query read data not held", load_step);
        errors <= errors + 1;
      end

      // ISSUE REQUESTS
      if (!loading) begin
        if (load_wait > 0) begin
          load_wait <= load_wait - 1;
        end else if (q_ready && load_step < n_steps && (mode != "loaded" || load_step + 1 >= n_steps
                                               || stream_step > load_step + 1)
                     && (mode != "held" || rotated >= load_step + 2 || rotated == n_steps)) begin
          loading    <= 1'b1;
          load_count <= 0;
          load_wait  <= (mode == "isolated") ? 0 : (mode == "held") ? HELD_WAIT : int'(next_rand() % 200);
        end
      end else if (load_wait > 0) begin
        load_wait <= load_wait - 1;
      end else if (load_count < 8 * LOADS) begin
        if (mode == "isolated" || chance(60)) begin
          qrd_req    <= 1'b1;
          qrd_head   <= 3'(load_count / LOADS);
          qrd_beat   <= $bits(qrd_beat)'(load_count % LOADS);
          load_count <= load_count + 1;
        end
      end else if (!qrd_req && req_valid == 2'b00) begin
        q_release  <= 1'b1;
        loading    <= 1'b0;
        load_wait  <= 2;
        load_step  <= load_step + 1;
        released   <= released + 1;
        held_valid <= 1'b0;
      end
    end
  end

  // KEY WRITEBACK SINK
  int kwb_index;
  logic [64:0] kwb_prev;
  logic        kwb_stuck;

  always @(posedge clk) begin
    if (!rst_n) begin
      kwb_ready <= 1'b0;
      kwb_index <= 0;
      kwb_stuck <= 1'b0;
    end else begin
      if (kwb_stuck && (!kwb_valid || {kwb_last, kwb_data} !== kwb_prev)) begin
        $display("MISMATCH writeback beat %0d changed while waiting", kwb_index);
        errors <= errors + 1;
      end
      kwb_stuck <= kwb_valid && !kwb_ready;
      kwb_prev  <= {kwb_last, kwb_data};
      if (kwb_valid && kwb_ready) begin
        if (kwb_index >= 9 * n_steps) begin
          $display("MISMATCH writeback beat %0d beyond the %0d expected", kwb_index, 9 * n_steps);
          errors <= errors + 1;
        end else if ({kwb_last, kwb_data} !== kwb_mem[kwb_index]) begin
          $display("MISMATCH writeback beat %0d: %h, expected %h", kwb_index, {kwb_last, kwb_data},
                 kwb_mem[kwb_index]);
          errors <= errors + 1;
        end
        kwb_index <= kwb_index + 1;
      end
      if (mode == "held") begin
        kwb_ready <= kwb_valid && !kwb_ready && chance(50);
      end else begin
        kwb_ready <= (mode == "stress") ? ((cycle / 500) % 3 == 2 ? 1'b0 : chance(50)) : 1'b1;
      end
    end
  end

  // ROTATION TIME
  // The bench measures each accepted step from its first beat's handshake, or
  // from the end of the previous rotation if later, to the cycle before the
  // step-done strobe, and compares that with ROT_CYCLES.
  int step_start [MAX_STEPS];
  int prev_end;
  int step_first [MAX_STEPS];
  int rot_max;
  int rot_seen;
  logic done_d1;

  always @(posedge clk) begin
    if (!rst_n) begin
      rotated  <= 0;
      prev_end <= -1;
      done_d1  <= 1'b0;
      rot_max  <= 0;
      rot_seen <= 0;
    end else begin
      done_d1 <= dut.step_done;
      if (dut.step_done && rotated >= stream_done) begin
        $display("MISMATCH step-done strobe %0d with %0d steps received", rotated, stream_done);
        errors <= errors + 1;
      end
      if (dut.step_done) begin
        step_start[rotated] <= (accept_cycle[step_first[rotated]] > prev_end)
                             ? accept_cycle[step_first[rotated]] : prev_end;
        prev_end <= cycle - 1;
        rotated  <= rotated + 1;
      end
      if (done_d1) begin
        if (rot_cycles != 32'(cycle - 2 - step_start[rotated - 1])) begin
          $display("MISMATCH step %0d: ROT_CYCLES %0d, bench measured %0d", rotated - 1, rot_cycles,
                 cycle - 2 - step_start[rotated - 1]);
          errors <= errors + 1;
        end
        if (mode != "stress" && rot_cycles >= ROT_LIMIT) begin
          $display("MISS step %0d: rotation took %0d cycles, at least %0d", rotated - 1, rot_cycles,
                 ROT_LIMIT);
          errors <= errors + 1;
        end
        rot_seen <= rot_seen + 1;
        if (int'(rot_cycles) > rot_max) begin
          rot_max <= int'(rot_cycles);
        end
      end
    end
  end

  // The first beat of each accepted step, from the same framing as the model.
  initial begin : find_starts
    int  count;
    int  steps;
    bit  dropping;
    wait (n_beats > 0);
    count    = 0;
    steps    = 0;
    dropping = 0;
    for (int i = 0; i < n_beats; i++) begin
      if (dropping) begin
        dropping = !q_mem[i][256];
        continue;
      end
      if (count == 0) begin
        step_first[steps] = i;
      end
      count++;
      if (count == 72 && q_mem[i][256]) begin
        steps++;
        count = 0;
      end else if (q_mem[i][256] || count == 72) begin
        dropping = !q_mem[i][256];
        count    = 0;
      end
    end
  end

  always @(posedge clk) begin
    stream_step <= 0;
    stream_done <= 0;
    for (int s = 0; s < MAX_STEPS; s++) begin
      if (s < n_steps && beat_index > step_first[s]) begin
        stream_step <= s + 1;
      end
      if (s < n_steps && beat_index > step_first[s] + 71) begin
        stream_done <= s + 1;
      end
    end
  end

  // FACTOR STORE
  // An entry of the factor store may be written only at scale_done of its own
  // rotation. The query read takes an entry after the last write, so an early
  // write is invisible at the ports.
  factor_after_scale: assert property (@(posedge clk) disable iff (!rst_n)
                                       dut.factor_we |-> dut.u_quant.scale_done)
    else begin
      $display("MISMATCH factor entry %0d written before scale_done", dut.factor_head);
      errors = errors + 1;
    end

  // STATUS
  logic [7:0] status;

  always @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= status | {st_scale_sat, st_q_nonfinite, st_q_misplaced_last, 5'd0};
    end
  end

  // RESET PORT CHECK
  // After one edge in reset, ready must be low for as long as reset lasts.
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= !rst_n;
    if (!rst_n && rst_seen && q_tready) begin
      $display("MISMATCH q_tready is 1 in reset");
      errors <= errors + 1;
    end
  end

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/rotate_rtl/unit/plain";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "stress";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    rand_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
    errors     = 0;
    cycle      = 0;

    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/q.hex"}, q_mem);
    $readmemh({case_dir, "/load.hex"}, load_mem);
    $readmemh({case_dir, "/qf.hex"}, qf_mem);
    $readmemh({case_dir, "/kwb.hex"}, kwb_mem);
    n_beats = meta[0];
    n_steps = meta[1];

    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    while (cycle < TIMEOUT && !(load_step == n_steps && kwb_index == 9 * n_steps
                                && beat_index == n_beats)) begin
      @(posedge clk);
    end
    // A step buffer that is rotated twice shows up after the last load, so the
    // bench waits longer than a rotation before the final counts.
    repeat (QUIET) @(posedge clk);

    if (q_ready || kwb_valid) begin
      $display("MISMATCH q_ready %0b and kwb_valid %0b after the last step", q_ready, kwb_valid);
      errors = errors + 1;
    end
    if (load_step != n_steps || kwb_index != 9 * n_steps || beat_index != n_beats) begin
      $error("FAIL timeout: %0d of %0d beats sent, %0d of %0d steps loaded, %0d of %0d writeback beats",
             beat_index, n_beats, load_step, n_steps, kwb_index, 9 * n_steps);
      errors = errors + 1;
    end
    if (status != meta[2][7:0]) begin
      $display("MISMATCH status %02h, expected %02h", status, meta[2][7:0]);
      errors = errors + 1;
    end
    if (rot_seen != n_steps) begin
      $display("MISMATCH %0d step-done strobes for %0d steps", rot_seen, n_steps);
      errors = errors + 1;
    end

    $display("FIGURE rotation_cycles_max %0d mode %s", rot_max, mode);
    if (errors == 0) begin
      $display("PASS %s seed %0d: %0d steps, %0d beats, %0d cycles", mode, seed, n_steps, n_beats, cycle);
    end else begin
      $error("FAIL %s seed %0d: %0d errors", mode, seed, errors);
    end
    $finish;
  end

endmodule
