// Step sequencing, KV read schedule and query load of the broadcast.
module attn_feeder
  import attn_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           stall_next,
  input  logic                           scan_en,

  // QUERY READ PORT
  output logic                           qrd_req,
  output logic [$clog2(HEADS)-1:0]       qrd_head,
  output logic [$clog2(QLOAD_BEATS)-1:0] qrd_beat,
  input  logic [2*BEAT_BITS-1:0]         qrd_data,
  input  logic [31:0]                    qrd_qf,
  input  logic                           q_ready,
  output logic                           q_release,

  // HALVES
  input  logic [1:0]                     k_full,
  input  logic [1:0]                     v_full,
  input  logic [1:0][7:0]                half_n,
  input  logic [1:0]                     half_end,
  output logic [1:0]                     k_release,
  output logic [1:0]                     v_release,

  // KV STORE
  output logic [3:0]                     k_read_bank,     // planned, before the stall
  output logic [7:0]                     k_read_addr,
  output logic [3:0]                     v_read_bank,
  output logic [7:0]                     v_read_addr,
  output logic                           scale_read,
  output logic [7:0]                     scale_read_addr,
  output logic [3:0]                     k_merge_sel,
  output logic [3:0]                     v_merge_sel,
  input  logic [127:0]                   k_read_data,
  input  logic [127:0]                   v_read_data,
  input  logic [31:0]                    scale_read_data,

  // STALL CAUSES AND EVENTS
  output logic                           kv_wait,
  output logic                           next_wait,
  output logic                           ev_token,
  output logic                           step_fed,

  // BROADCAST
  output logic [BEAT_BITS-1:0]           feed_k,
  output logic [BEAT_BITS-1:0]           feed_v,
  output logic [15:0]                    feed_kscale,
  output logic [15:0]                    feed_vscale,
  output logic                           feed_kvalid,
  output logic                           feed_kfirst,
  output logic                           feed_klast,
  output logic                           feed_vvalid,
  output logic                           feed_vlast,
  output logic [HEADS-1:0]               feed_qload
);

  localparam int BEAT_W   = $clog2(TOKEN_BEATS);
  localparam int SLICES   = TOKEN_BEATS / 4;           // beats served by one bank word
  localparam int QLOAD_N  = HEADS * QLOAD_BEATS;
  localparam int QCOUNT_W = $clog2(QLOAD_N);
  localparam int QBEAT_W  = $clog2(QLOAD_BEATS);
  localparam int LAG_W    = $clog2(V_LAG);
  localparam int GAP_W    = $clog2(NEXT_K_GAP + 1);
  localparam int LEAD_GAP = NEXT_K_GAP - TOKEN_BEATS;   // first V scale word one token ahead of K

  localparam logic [BEAT_W-1:0]   BEAT_LAST  = BEAT_W'(TOKEN_BEATS - 1);
  localparam logic [QCOUNT_W-1:0] QLOAD_LAST = QCOUNT_W'(QLOAD_N - 1);
  localparam logic [LAG_W-1:0]    LAG_LAST   = LAG_W'(V_LAG - 1);
  localparam logic [GAP_W-1:0]    GAP_MAX    = '1;

  // STALL FLOP
  logic stall;
  logic advance;

  assign advance = !stall_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // HALF STATE
  logic [1:0] half_ready;

  assign half_ready = k_full & v_full;

  // STEP STATE
  typedef enum logic [1:0] {
    STEP_WAIT,
    STEP_QLOAD,
    STEP_LEAD,
    STEP_RUN
  } step_state_t;

  step_state_t         state;
  step_state_t         state_n;
  logic [QCOUNT_W-1:0] q_count;
  logic [QCOUNT_W-1:0] q_count_n;
  logic [GAP_W-1:0]    gap;          // advances since the last V read, saturating
  logic [GAP_W-1:0]    gap_n;
  logic                lead_fetched;
  logic                lead_fetched_n;
  logic [BEAT_W-1:0]   lead_count;
  logic [BEAT_W-1:0]   lead_count_n;

  logic                k_active;
  logic                k_active_n;
  logic                k_half;
  logic                k_half_n;
  logic [6:0]          k_token;
  logic [6:0]          k_token_n;
  logic [BEAT_W-1:0]   k_beat;
  logic [BEAT_W-1:0]   k_beat_n;
  logic                k_first;
  logic                k_first_n;
  logic                k_token_last;  // k_token is the last token of its half

  logic                v_active;
  logic                v_active_n;
  logic                v_half;
  logic                v_half_n;
  logic [6:0]          v_token;
  logic [6:0]          v_token_n;
  logic [BEAT_W-1:0]   v_beat;
  logic [BEAT_W-1:0]   v_beat_n;
  logic [LAG_W-1:0]    lag;
  logic [LAG_W-1:0]    lag_n;
  logic                v_token_last;

  // READ PLAN
  logic       run;
  logic       k_read;
  logic       v_read;
  logic       k_end;
  logic       k_beat_first;
  logic       k_beat_last;
  logic       v_end;
  logic       v_beat_last;
  logic       k_scale_read;
  logic       pair_read;
  logic       lead_read;
  logic       v_scale_read;
  logic [7:0] v_scale_addr;

  assign run = state == STEP_RUN;
  assign k_read = run && k_active;
  assign v_read = run && v_active;

  assign k_end = half_end[k_half];
  assign k_beat_first = k_beat == '0;
  assign k_beat_last = k_beat == BEAT_LAST;
  assign v_end = half_end[v_half];
  assign v_beat_last = v_beat == BEAT_LAST;

  // The K word of a pair is read with its even token's beat 0 and the V word
  // of the next pair with the odd token's beat 0, so the two never meet.
  assign k_scale_read = k_read && k_beat_first && !k_token[0];
  assign pair_read = k_read && k_beat_first && k_token[0] && !(k_token_last && k_end);
  assign lead_read = state == STEP_LEAD && !lead_fetched && gap >= GAP_W'(LEAD_GAP);
  assign v_scale_read = pair_read || lead_read;

  always_comb begin
    if (lead_read) begin
      v_scale_addr = {k_half, 1'b1, 6'd0};
    end else if (k_token_last) begin
      v_scale_addr = {!k_half, 1'b1, 6'd0};
    end else begin
      v_scale_addr = {k_half, 1'b1, k_token[6:1] + 6'd1};
    end
  end

  assign scale_read = k_scale_read || v_scale_read;
  assign scale_read_addr = k_scale_read ? {k_half, 1'b0, k_token[6:1]} : v_scale_addr;

  assign k_read_addr = {k_half, k_token};
  assign v_read_addr = {v_half, v_token};

  assign qrd_req = state == STEP_QLOAD && advance;
  assign qrd_head = q_count[QCOUNT_W-1:QBEAT_W];
  assign qrd_beat = q_count[QBEAT_W-1:0];

  // STALL CAUSES

  // The next-step cause is raised only once the gap has run out. Earlier, the
  // previous step's last V beats are still in the feed and broadcast registers
  // and its header may not have reached the output unit, so a freeze there
  // would hold them back for good.
  logic gap_out;                   // in STEP_WAIT with the gap run out

  assign next_wait = gap_out && !(q_ready && half_ready[k_half]);

  // NEXT STATE
  logic enter_run;

  assign enter_run = state == STEP_LEAD && lead_fetched && lead_count == BEAT_W'(1);

  always_comb begin
    state_n = state;
    q_count_n = q_count;
    gap_n = gap;
    lead_fetched_n = lead_fetched;
    lead_count_n = lead_count;
    k_active_n = k_active;
    k_half_n = k_half;
    k_token_n = k_token;
    k_beat_n = k_beat;
    k_first_n = k_first;
    v_active_n = v_active;
    v_half_n = v_half;
    v_token_n = v_token;
    v_beat_n = v_beat;
    lag_n = lag;

    if (!run && gap != GAP_MAX) begin
      gap_n = gap + 1'b1;
    end

    case (state)
      STEP_WAIT: begin
        if (q_ready && half_ready[k_half]) begin
          state_n = STEP_QLOAD;
          q_count_n = '0;
        end
      end

      STEP_QLOAD: begin
        q_count_n = q_count + 1'b1;
        if (q_count == QLOAD_LAST) begin
          state_n = STEP_LEAD;
        end
      end

      STEP_LEAD: begin
        if (lead_read) begin
          lead_fetched_n = 1'b1;
          lead_count_n = BEAT_LAST;
        end else if (lead_fetched) begin
          lead_count_n = lead_count - 1'b1;
        end
        // Both positions already point at token 0 of the step's first half.
        if (enter_run) begin
          state_n = STEP_RUN;
          lead_fetched_n = 1'b0;
          k_active_n = 1'b1;
          k_first_n = 1'b1;
          v_half_n = k_half;
          lag_n = '0;
        end
      end

      default: begin
        if (k_active) begin
          k_first_n = 1'b0;
          k_beat_n = k_beat_last ? '0 : k_beat + 1'b1;
          if (k_beat_last && k_token_last) begin
            k_half_n = !k_half;
            k_token_n = '0;
            k_active_n = !k_end;
          end else if (k_beat_last) begin
            k_token_n = k_token + 7'd1;
          end
        end

        if (!v_active) begin
          lag_n = lag + 1'b1;
          v_active_n = lag == LAG_LAST;
        end else begin
          v_beat_n = v_beat_last ? '0 : v_beat + 1'b1;
          if (v_beat_last && v_token_last) begin
            v_half_n = !v_half;
            v_token_n = '0;
            if (v_end) begin
              v_active_n = 1'b0;
              state_n = STEP_WAIT;
              gap_n = GAP_W'(1);
            end
          end else if (v_beat_last) begin
            v_token_n = v_token + 7'd1;
          end
        end
      end
    endcase
  end

  // SEQUENCING
  // The bank plans and the gap flag are registers of their own, because they
  // reach the fill and the stall flops from far along the spine. The gate
  // also opens under reset, so that a reset during a stall still clears them.
  logic sequence_clk;

  attn_icg u_sequence_icg (
    .clk         (clk),
    .enable      (!rst_n || advance),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      state <= STEP_WAIT;
      q_count <= '0;
      gap <= GAP_MAX;
      lead_fetched <= 1'b0;
      lead_count <= '0;
      k_active <= 1'b0;
      k_half <= 1'b0;
      k_token <= '0;
      k_beat <= '0;
      k_first <= 1'b0;
      v_active <= 1'b0;
      v_half <= 1'b0;
      v_token <= '0;
      v_beat <= '0;
      lag <= '0;
      k_read_bank <= '0;
      v_read_bank <= '0;
      gap_out <= 1'b1;
    end else begin
      state <= state_n;
      q_count <= q_count_n;
      gap <= gap_n;
      lead_fetched <= lead_fetched_n;
      lead_count <= lead_count_n;
      k_active <= k_active_n;
      k_half <= k_half_n;
      k_token <= k_token_n;
      k_beat <= k_beat_n;
      k_first <= k_first_n;
      v_active <= v_active_n;
      v_half <= v_half_n;
      v_token <= v_token_n;
      v_beat <= v_beat_n;
      lag <= lag_n;
      k_read_bank <= (state_n == STEP_RUN && k_active_n) ? 4'd1 << (k_beat_n / BEAT_W'(SLICES)) : 4'd0;
      v_read_bank <= (state_n == STEP_RUN && v_active_n) ? 4'd1 << (v_beat_n / BEAT_W'(SLICES)) : 4'd0;
      gap_out <= state_n == STEP_WAIT && gap_n >= GAP_W'(NEXT_K_GAP);
    end
  end

  // LAST TOKEN FLAGS
  // Compared every cycle, so that a flag is right once the half's count
  // arrives from the fill, which is two cycles before the half is full.
  logic k_token_last_d;

  always_comb begin
    if (advance) begin
      k_token_last_d = {1'b0, k_token_n} + 8'd1 == half_n[k_half_n];
    end else begin
      k_token_last_d = {1'b0, k_token} + 8'd1 == half_n[k_half];
    end
  end

  always_ff @(posedge clk) begin
    k_token_last <= k_token_last_d;
    if (advance) begin
      v_token_last <= {1'b0, v_token_n} + 8'd1 == half_n[v_half_n];
    end else begin
      v_token_last <= {1'b0, v_token} + 8'd1 == half_n[v_half];
    end
  end

  // HALF WAIT
  // kv_wait leaves a flop, as it heads the stall_next cone. It is formed from
  // the next read position and this cycle's full flags. A flag that rises
  // costs one stall cycle more, and the flags of the halves it looks at can
  // only rise. V reads need no check: a half is first read only when both of
  // its parts are full, and its V part stays full until its last V read.
  logic wait_read;
  logic wait_half;
  logic wait_first;
  logic wait_odd;
  logic wait_d;

  always_comb begin
    if (advance) begin
      wait_read = state_n == STEP_RUN && k_active_n;
      wait_half = k_half_n;
      wait_first = k_beat_n == '0;
      wait_odd = k_token_n[0];
    end else begin
      wait_read = k_read;
      wait_half = k_half;
      wait_first = k_beat_first;
      wait_odd = k_token[0];
    end
    wait_d = wait_read && (!half_ready[wait_half]
                           || (wait_first && wait_odd && k_token_last_d && !half_end[wait_half] && !half_ready[!wait_half]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_wait <= 1'b0;
    end else begin
      kv_wait <= wait_d;
    end
  end

  // RELEASES AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_release <= '0;
      v_release <= '0;
      ev_token <= 1'b0;
      step_fed <= 1'b0;
    end else begin
      k_release <= (advance && k_read && k_beat_last && k_token_last) ? (k_half ? 2'b10 : 2'b01) : 2'b00;
      v_release <= (advance && v_read && v_beat_last && v_token_last) ? (v_half ? 2'b10 : 2'b01) : 2'b00;
      ev_token <= advance && v_read && v_beat_last;
      step_fed <= advance && k_read && k_beat_last && k_token_last && k_end;
    end
  end

  // READ TAGS
  // The first tag stage moves with the read issue, when stall_next is 0, and
  // lines up with the macro output. The second moves with the stall flop and
  // lines up with the capture flops.
  logic                       tag1_kvalid;
  logic [BEAT_W-1:0]          tag1_kbeat;
  logic                       tag1_kfirst;
  logic                       tag1_klast;
  logic                       tag1_keven;
  logic                       tag1_vword;
  logic                       tag1_vvalid;
  logic [BEAT_W-1:0]          tag1_vbeat;
  logic                       tag1_vlast;
  logic                       tag1_qvalid;
  logic [$clog2(HEADS)-1:0]   tag1_qhead;
  logic                       tag1_qlast;

  logic                       tag2_kvalid;
  logic [BEAT_W-1:0]          tag2_kbeat;
  logic                       tag2_kfirst;
  logic                       tag2_klast;
  logic                       tag2_keven;
  logic                       tag2_vword;
  logic                       tag2_vvalid;
  logic [BEAT_W-1:0]          tag2_vbeat;
  logic                       tag2_vlast;
  logic                       tag2_qvalid;
  logic [$clog2(HEADS)-1:0]   tag2_qhead;
  logic                       tag2_qlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1_kvalid <= 1'b0;
      tag1_vword <= 1'b0;
      tag1_vvalid <= 1'b0;
      tag1_qvalid <= 1'b0;
    end else if (advance) begin
      tag1_kvalid <= k_read;
      tag1_vword <= v_scale_read;
      tag1_vvalid <= v_read;
      tag1_qvalid <= state == STEP_QLOAD;
    end
  end

  logic tag1_clk;

  attn_icg u_tag1_icg (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (tag1_clk)
  );

  always_ff @(posedge tag1_clk) begin
    tag1_kbeat <= k_beat;
    tag1_kfirst <= k_first;
    tag1_klast <= k_token_last && k_end;
    tag1_keven <= !k_token[0];
    tag1_vbeat <= v_beat;
    tag1_vlast <= v_token_last && v_end;
    tag1_qhead <= qrd_head;
    tag1_qlast <= q_count == QLOAD_LAST;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag2_kvalid <= 1'b0;
      tag2_vword <= 1'b0;
      tag2_vvalid <= 1'b0;
      tag2_qvalid <= 1'b0;
    end else if (!stall) begin
      tag2_kvalid <= tag1_kvalid;
      tag2_vword <= tag1_vword;
      tag2_vvalid <= tag1_vvalid;
      tag2_qvalid <= tag1_qvalid;
    end
  end

  logic tag2_clk;

  attn_icg u_tag2_icg (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (tag2_clk)
  );

  always_ff @(posedge tag2_clk) begin
    tag2_kbeat <= tag1_kbeat;
    tag2_kfirst <= tag1_kfirst;
    tag2_klast <= tag1_klast;
    tag2_keven <= tag1_keven;
    tag2_vbeat <= tag1_vbeat;
    tag2_vlast <= tag1_vlast;
    tag2_qhead <= tag1_qhead;
    tag2_qlast <= tag1_qlast;
  end

  for (genvar b = 0; b < 4; b++) begin : g_merge
    assign k_merge_sel[b] = tag2_kvalid && tag2_kbeat / BEAT_W'(SLICES) == BEAT_W'(b);
    assign v_merge_sel[b] = tag2_vvalid && tag2_vbeat / BEAT_W'(SLICES) == BEAT_W'(b);
  end

  // SCALE WORDS
  // The K word serves its even token straight from the capture flop and is
  // kept for the odd one. The V word is read one token ahead and kept for both.
  logic [15:0] k_odd_scale;
  logic [31:0] v_word;
  logic        tag2_kbeat_first;
  logic        k_odd_clk;
  logic        v_word_clk;

  assign tag2_kbeat_first = tag2_kbeat == '0;

  attn_icg u_k_odd_icg (
    .clk         (clk),
    .enable      (!stall && tag2_kvalid && tag2_kbeat_first && tag2_keven),
    .test_enable (scan_en),
    .gated_clk   (k_odd_clk)
  );

  always_ff @(posedge k_odd_clk) begin
    k_odd_scale <= scale_read_data[31:16];
  end

  attn_icg u_v_word_icg (
    .clk         (clk),
    .enable      (!stall && tag2_vword),
    .test_enable (scan_en),
    .gated_clk   (v_word_clk)
  );

  always_ff @(posedge v_word_clk) begin
    v_word <= scale_read_data;
  end

  // BEAT SLICES
  logic [BEAT_BITS-1:0] k_slice;
  logic [BEAT_BITS-1:0] v_slice;

  if (SLICES == 1) begin : g_whole
    assign k_slice = k_read_data;
    assign v_slice = v_read_data;
  end else begin : g_sliced
    assign k_slice = k_read_data[int'(tag2_kbeat % BEAT_W'(SLICES)) * BEAT_BITS +: BEAT_BITS];
    assign v_slice = v_read_data[int'(tag2_vbeat % BEAT_W'(SLICES)) * BEAT_BITS +: BEAT_BITS];
  end

  // FEED REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_kvalid <= 1'b0;
      feed_kfirst <= 1'b0;
      feed_klast <= 1'b0;
      feed_vvalid <= 1'b0;
      feed_vlast <= 1'b0;
      feed_qload <= '0;
      q_release <= 1'b0;
    end else begin
      q_release <= !stall && tag2_qvalid && tag2_qlast;
      if (!stall) begin
        feed_kvalid <= tag2_kvalid;
        feed_kfirst <= tag2_kvalid && tag2_kfirst;
        feed_klast <= tag2_kvalid && tag2_klast;
        feed_vvalid <= tag2_vvalid;
        feed_vlast <= tag2_vvalid && tag2_vlast;
        feed_qload <= tag2_qvalid ? HEADS'(1) << tag2_qhead : '0;
      end
    end
  end

  // FEED DATA
  logic feed_k_clk;
  logic feed_v_clk;
  logic feed_scale_clk;

  attn_icg u_feed_k_icg (
    .clk         (clk),
    .enable      (!stall && (tag2_qvalid || tag2_kvalid)),
    .test_enable (scan_en),
    .gated_clk   (feed_k_clk)
  );

  attn_icg u_feed_v_icg (
    .clk         (clk),
    .enable      (!stall && (tag2_qvalid || tag2_vvalid)),
    .test_enable (scan_en),
    .gated_clk   (feed_v_clk)
  );

  attn_icg u_feed_scale_icg (
    .clk         (clk),
    .enable      (!stall && (tag2_qvalid || (tag2_kvalid && tag2_kbeat_first))),
    .test_enable (scan_en),
    .gated_clk   (feed_scale_clk)
  );

  always_ff @(posedge feed_k_clk) begin
    feed_k <= tag2_qvalid ? qrd_data[BEAT_BITS-1:0] : k_slice;
  end

  always_ff @(posedge feed_v_clk) begin
    feed_v <= tag2_qvalid ? qrd_data[2*BEAT_BITS-1:BEAT_BITS] : v_slice;
  end

  always_ff @(posedge feed_scale_clk) begin
    if (tag2_qvalid) begin
      {feed_vscale, feed_kscale} <= qrd_qf;
    end else begin
      feed_kscale <= tag2_keven ? scale_read_data[15:0] : k_odd_scale;
      feed_vscale <= tag2_keven ? v_word[15:0] : v_word[31:16];
    end
  end

  // SCHEDULE CHECKS
  // A random start can leave the reset flops giving a false release for a few
  // edges, so the checks wait for RESET_FLOPS asserted edges in a row. The guard
  // is a bit, which starts at 0 without giving synthesis a start value.
  localparam int RESET_FLOPS = 3;    // flops without reset from the pin to rst_n
  bit [2:0] reset_edges;
  bit       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges == 3'(RESET_FLOPS - 1)) begin
        checks_armed <= 1'b1;
      end else begin
        reset_edges <= reset_edges + 3'd1;
      end
    end else begin
      reset_edges <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(k_scale_read && v_scale_read))
        else $error("K and V scale words requested in one cycle");
      assert (!(qrd_req && stall_next))
        else $error("query read issued while stall_next is 1");
      assert (!(advance && k_read && !half_ready[k_half]))
        else $error("K read issued in a half that is not filled");
      assert (!(advance && v_read && !v_full[v_half]))
        else $error("V read issued in a half that is not filled");
      assert (k_read_bank == (k_read ? 4'd1 << (k_beat / BEAT_W'(SLICES)) : 4'd0)
              && v_read_bank == (v_read ? 4'd1 << (v_beat / BEAT_W'(SLICES)) : 4'd0)
              && gap_out == (state == STEP_WAIT && gap >= GAP_W'(NEXT_K_GAP)))
        else $error("registered plan out of step with the read position");
      assert (!(enter_run && (k_token != '0 || k_beat != '0 || v_token != '0 || v_beat != '0)))
        else $error("step started away from token 0");
      assert (kv_wait || !(k_read && (!half_ready[k_half] || (pair_read && k_token_last && !half_ready[!k_half]))))
        else $error("kv_wait low with the next read in a half that is not filled");
    end
  end

endmodule
