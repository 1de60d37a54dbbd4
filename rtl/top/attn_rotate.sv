// Query path: stream port, staging SRAMs, rotation passes, quantizers and query read port.
module attn_rotate
  import attn_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // QUERY PORT
  input  logic                           q_tvalid,
  output logic                           q_tready,
  input  logic [255:0]                   q_tdata,
  input  logic                           q_tlast,

  // KEY WRITEBACK PORT
  output logic                           kwb_valid,
  input  logic                           kwb_ready,
  output logic [63:0]                    kwb_data,
  output logic                           kwb_last,

  // QUERY READ PORT
  input  logic                           qrd_req,
  input  logic [2:0]                     qrd_head,
  input  logic [$clog2(QLOAD_BEATS)-1:0] qrd_beat,
  output logic [2*BEAT_BITS-1:0]         qrd_data,
  output logic [31:0]                    qrd_qf,
  output logic                           q_ready,
  input  logic                           q_release,

  // STATUS
  output logic                           st_q_misplaced_last,
  output logic                           st_q_nonfinite,
  output logic                           st_scale_sat,
  output logic [31:0]                    rot_cycles
);

  localparam int LOAD_BYTES = 2 * BEAT_BITS / 8;
  localparam int BEAT_W     = $clog2(QLOAD_BEATS);

  // STEP BUFFERS
  logic       head_buf;
  logic [1:0] held;          // steps received and not released
  logic [1:0] ready;         // steps quantized and not released
  logic [1:0] held_next;
  logic       fill_buf;
  logic       rot_buf;
  logic       fill_start;
  logic       fill_done;
  logic       fill_abort;
  logic       step_done;
  logic       rot_abort;
  logic       engine_clear;
  logic [3:0] rot_vectors;

  // With both buffers quantized, rot_buf points back at the oldest step, whose
  // raw beats are still counted. The engine is shown no vectors then, or it
  // would rotate that step a second time and send its key again.
  assign fill_buf     = head_buf ^ held[0];
  assign rot_buf      = head_buf ^ ready[0];
  assign rot_vectors  = ready[1] ? 4'd0 : vec_count[rot_buf];
  assign rot_abort    = fill_abort && held == ready;
  assign engine_clear = step_done || rot_abort;
  assign q_ready      = ready != 2'd0;
  assign held_next    = held + 2'(fill_done) - 2'(q_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_buf <= 1'b0;
      held     <= '0;
      ready    <= '0;
    end else begin
      held     <= held_next;
      ready    <= ready + 2'(step_done) - 2'(q_release);
      head_buf <= head_buf ^ q_release;
    end
  end

  // STREAM INPUT
  logic           raw_we;
  logic [6:0]     raw_addr;
  logic [255:0]   raw_data;
  logic [1:0][3:0] vec_count;
  logic [3:0]     emax_vec;
  logic [7:0]     emax;

  attn_rot_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .q_tvalid            (q_tvalid),
    .q_tready            (q_tready),
    .q_tdata             (q_tdata),
    .q_tlast             (q_tlast),
    .held_next           (held_next),
    .fill_buf            (fill_buf),
    .free_valid          (q_release),
    .free_buf            (head_buf),
    .raw_we              (raw_we),
    .raw_addr            (raw_addr),
    .raw_data            (raw_data),
    .fill_start          (fill_start),
    .fill_done           (fill_done),
    .fill_abort          (fill_abort),
    .vec_count           (vec_count),
    .rd_buf              (rot_buf),
    .rd_vec              (emax_vec),
    .rd_emax             (emax),
    .st_q_misplaced_last (st_q_misplaced_last),
    .st_q_nonfinite      (st_q_nonfinite)
  );

  // PASSES 1 AND 2
  logic [3:0]        bank_rdata_valid;
  logic [3:0][127:0] bank_rdata;
  logic [3:0]        t_free;
  logic [3:0]        t_ce;
  logic [3:0]        t_we;
  logic [3:0][6:0]   t_addr;
  logic [3:0][127:0] t_wdata;
  logic              t_write_wait;
  logic [3:0]        t_write_banks;
  logic              peak_valid;
  logic [23:0]       peak_key;
  logic [7:0]        peak_emax;
  logic              peak_take;
  logic [3:0]        vec_done;

  attn_rot_xform u_xform (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (engine_clear),
    .scan_en     (scan_en),
    .raw_vectors (rot_vectors),
    .quant_done  (vec_done),
    .emax_vec    (emax_vec),
    .emax        (emax),
    .bank_free   (t_free),
    .bank_ce     (t_ce),
    .bank_we     (t_we),
    .bank_addr   (t_addr),
    .bank_wdata  (t_wdata),
    .bank_rdata  (bank_rdata),
    .write_wait  (t_write_wait),
    .write_banks (t_write_banks),
    .peak_valid  (peak_valid),
    .peak_key    (peak_key),
    .peak_emax   (peak_emax),
    .peak_take   (peak_take)
  );

  // PASS 3
  logic [3:0]   q_free;
  logic [3:0]   q_ce;
  logic         q_we;
  logic [6:0]   q_addr;
  logic [127:0] q_wdata;
  logic         kwb_free;
  logic         key_we;
  logic [1:0]   key_pair;
  logic         key_half;
  logic [63:0]  key_codes;
  logic [15:0]  key_scale;
  logic         factor_we;
  logic [2:0]   factor_head;
  logic [31:0]  factor;
  logic         scale_sat;

  attn_quant u_quant (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (engine_clear),
    .scan_en     (scan_en),
    .peak_valid  (peak_valid),
    .peak_key    (peak_key),
    .peak_emax   (peak_emax),
    .peak_take   (peak_take),
    .bank_free   (q_free),
    .bank_ce     (q_ce),
    .bank_we     (q_we),
    .bank_addr   (q_addr),
    .bank_wdata  (q_wdata),
    .bank_rdata  (bank_rdata),
    .kwb_free    (kwb_free),
    .key_we      (key_we),
    .key_pair    (key_pair),
    .key_half    (key_half),
    .key_codes   (key_codes),
    .factor_we   (factor_we),
    .factor_head (factor_head),
    .factor      (factor),
    .key_scale   (key_scale),
    .scale_sat   (scale_sat),
    .vec_done    (vec_done),
    .step_done   (step_done)
  );

  // KEY WRITEBACK
  attn_kwb u_kwb (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .key_we     (key_we),
    .key_pair   (key_pair),
    .key_half   (key_half),
    .key_codes  (key_codes),
    .key_commit (step_done),
    .key_scale  (key_scale),
    .kwb_free   (kwb_free),
    .kwb_valid  (kwb_valid),
    .kwb_ready  (kwb_ready),
    .kwb_data   (kwb_data),
    .kwb_last   (kwb_last)
  );

  // BANK ARBITRATION
  // Query reads own banks 0 and 1 and the stream owns banks 2 and 3, so neither
  // waits. A transform write comes next, because the quantizer reads every cycle
  // and would starve it, then the quantizer, then the transform reads.
  logic [1:0]        qrd_pair;
  logic [3:0]        qrd_use;
  logic [3:0]        raw_use;
  logic [3:0]        base_free;
  logic [3:0]        t_claim;
  logic [3:0]        ce;
  logic [3:0]        we;
  logic [3:0][7:0]   addr;
  logic [3:0][127:0] wdata;

  if (LOAD_BYTES == 32) begin : g_pair_full
    assign qrd_pair = 2'(qrd_beat);
  end else begin : g_pair_half
    assign qrd_pair = 2'(qrd_beat >> 1);
  end

  assign qrd_use = {2'b00, qrd_req, qrd_req};
  assign raw_use = {raw_we, raw_we, 2'b00};
  assign base_free = ~(qrd_use | raw_use);
  assign t_claim   = t_write_banks & base_free;
  assign q_free    = base_free & ~t_claim;
  assign t_free    = base_free & ~q_ce;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign ce[b] = qrd_use[b] || raw_use[b] || q_ce[b] || t_ce[b];

    if (b < 2) begin : g_code_bank
      assign we[b]    = !qrd_use[b] && (q_ce[b] ? q_we : t_we[b]);
      assign addr[b]  = qrd_use[b] ? {head_buf, 2'b00, qrd_head, qrd_pair}
                      : q_ce[b]    ? {rot_buf, q_addr}
                      :              {rot_buf, t_addr[b]};
      assign wdata[b] = q_ce[b] ? q_wdata : t_wdata[b];
    end else begin : g_raw_bank
      assign we[b]    = raw_use[b] || (q_ce[b] ? q_we : t_we[b]);
      assign addr[b]  = raw_use[b] ? {fill_buf, raw_addr}
                      : q_ce[b]    ? {rot_buf, q_addr}
                      :              {rot_buf, t_addr[b]};
      assign wdata[b] = raw_use[b] ? raw_data[128*(b-2) +: 128] : t_wdata[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rdata_valid <= '0;
    end else begin
      bank_rdata_valid <= ce & ~we;
    end
  end

  // STAGING SRAMS
  attn_sram_256x128 u_stage_0 (
    .clk         (clk),
    .ce          (ce[0]),
    .we          (we[0]),
    .addr        (addr[0]),
    .wdata       (wdata[0]),
    .capture     (bank_rdata_valid[0]),
    .test_enable (scan_en),
    .rdata       (bank_rdata[0])
  );

  attn_sram_256x128 u_stage_1 (
    .clk         (clk),
    .ce          (ce[1]),
    .we          (we[1]),
    .addr        (addr[1]),
    .wdata       (wdata[1]),
    .capture     (bank_rdata_valid[1]),
    .test_enable (scan_en),
    .rdata       (bank_rdata[1])
  );

  attn_sram_256x128 u_stage_2 (
    .clk         (clk),
    .ce          (ce[2]),
    .we          (we[2]),
    .addr        (addr[2]),
    .wdata       (wdata[2]),
    .capture     (bank_rdata_valid[2]),
    .test_enable (scan_en),
    .rdata       (bank_rdata[2])
  );

  attn_sram_256x128 u_stage_3 (
    .clk         (clk),
    .ce          (ce[3]),
    .we          (we[3]),
    .addr        (addr[3]),
    .wdata       (wdata[3]),
    .capture     (bank_rdata_valid[3]),
    .test_enable (scan_en),
    .rdata       (bank_rdata[3])
  );

  // QUERY READ DATA
  // A code word holds lanes 8k .. 8k+7 of beats 2p and 2p+1, so a load beat
  // gathers its bytes from both code banks.
  logic              qrd_d1;
  logic              qrd_d2;
  logic [7:0]        qrd_fresh;
  logic [BEAT_W-1:0] beat_d1;
  logic [BEAT_W-1:0] beat_d2;
  logic [2:0]        head_d1;
  logic [31:0][7:0]  pair_bytes;
  logic [LOAD_BYTES-1:0][7:0] load_bytes;
  logic [2*BEAT_BITS-1:0] qrd_hold;
  logic              hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qrd_d1    <= 1'b0;
      qrd_d2    <= 1'b0;
      qrd_fresh <= '0;
    end else begin
      qrd_d1    <= qrd_req;
      qrd_d2    <= qrd_d1;
      qrd_fresh <= {8{qrd_d1}};
    end
  end

  always_ff @(posedge clk) begin
    beat_d1 <= qrd_beat;
    beat_d2 <= beat_d1;
    head_d1 <= qrd_head;
  end

  for (genvar i = 0; i < 32; i++) begin : g_pair_byte
    localparam int LANE = i % 16;
    localparam int POS  = 4 * ((LANE % 8) / 2) + 2 * (i / 16) + (LANE % 2);

    assign pair_bytes[i] = bank_rdata[LANE / 8][8*POS +: 8];
  end

  for (genvar j = 0; j < LOAD_BYTES; j++) begin : g_load_byte
    if (LOAD_BYTES == 32) begin : g_full
      assign load_bytes[j] = pair_bytes[j];
    end else begin : g_half
      assign load_bytes[j] = beat_d2[0] ? pair_bytes[j + 16] : pair_bytes[j];
    end
  end

  attn_icg u_hold_icg (
    .clk         (clk),
    .enable      (qrd_d2),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    qrd_hold <= load_bytes;
  end

  // The select is kept in eight copies, each for 32 bits, because the data leave
  // through one mux level and the feeder takes them in the same cycle.
  for (genvar g = 0; g < 8; g++) begin : g_qrd_out
    localparam int W = 2 * BEAT_BITS / 8;

    assign qrd_data[W*g +: W] = qrd_fresh[g] ? load_bytes[W*g/8 +: W/8] : qrd_hold[W*g +: W];
  end

  // SCORE FACTORS
  // Each entry is a register of its own behind its own clock gate, read through a
  // packed copy, because the sign-off reading maps no memory written under
  // several clocks.
  logic [1:0][7:0][31:0] factor_all;
  logic                  qf_clk;

  for (genvar s = 0; s < 2; s++) begin : g_factor_buf
    for (genvar h = 0; h < 8; h++) begin : g_factor_head
      logic        entry_clk;
      logic [31:0] factor_q;

      attn_icg u_icg (
        .clk         (clk),
        .enable      (factor_we && rot_buf == s && factor_head == h),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        factor_q <= factor;
      end

      assign factor_all[s][h] = factor_q;
    end
  end

  attn_icg u_qf_icg (
    .clk         (clk),
    .enable      (qrd_d1),
    .test_enable (scan_en),
    .gated_clk   (qf_clk)
  );

  always_ff @(posedge qf_clk) begin
    qrd_qf <= factor_all[head_buf][head_d1];
  end

  // ROTATION TIME
  // Each buffer counts the cycles since its step's first beat, and one counter
  // those since the last rotation ended. A step is charged the shorter of the two.
  logic [31:0] since_start [2];
  logic [31:0] since_end;
  logic [31:0] rotated_for;
  logic        rot_cycles_clk;
  logic        scale_sat_step;

  assign rotated_for = (since_end < since_start[rot_buf]) ? since_end : since_start[rot_buf];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_end <= '0;
    end else begin
      since_end <= step_done ? 32'd1 : since_end + 32'd1;
    end
  end

  attn_icg u_rot_cycles_icg (
    .clk         (clk),
    .enable      (!rst_n || step_done),
    .test_enable (scan_en),
    .gated_clk   (rot_cycles_clk)
  );

  always_ff @(posedge rot_cycles_clk) begin
    if (!rst_n) begin
      rot_cycles <= '0;
    end else begin
      rot_cycles <= rotated_for;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_since
    always_ff @(posedge clk) begin
      since_start[b] <= (fill_start && fill_buf == b) ? 32'd1 : since_start[b] + 32'd1;
    end
  end

  // SCALE SATURATION
  // The flag is kept for the step and reported only when the step completes, so
  // a dropped step sets no status.
  always_ff @(posedge clk) begin
    if (!rst_n || engine_clear) begin
      scale_sat_step <= 1'b0;
    end else if (scale_sat) begin
      scale_sat_step <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_scale_sat <= 1'b0;
    end else begin
      st_scale_sat <= step_done && scale_sat_step;
    end
  end

  // CHECKS
  // A random start can leave the reset flops giving a false release for a few
  // edges, so the checks wait for RESET_FLOPS asserted edges in a row. The guard
  // is a bit, which starts at 0 without giving synthesis a start value.
  // It is sampled because disable iff reads current values.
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

  assert property (@(posedge clk) disable iff (!$sampled(checks_armed) || !rst_n)
                   q_release |-> q_ready)
    else $error("q_release without a quantized step");
  assert property (@(posedge clk) disable iff (!$sampled(checks_armed) || !rst_n)
                   qrd_req |-> q_ready)
    else $error("query read without a quantized step");
  assert property (@(posedge clk) disable iff (!$sampled(checks_armed) || !rst_n)
                   ready <= held)
    else $error("more quantized steps than steps received");
  assert property (@(posedge clk) disable iff (!$sampled(checks_armed) || !rst_n)
                   step_done |-> !ready[1])
    else $error("step done with both step buffers quantized");

endmodule
