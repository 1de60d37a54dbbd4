// Value weight of each token in the accumulator scale.
module tile_weight (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               advance,
  input  logic               scan_en,
  input  logic               score_valid,
  input  logic signed [14:0] score_n,
  input  logic [10:0]        score_mv,
  input  logic signed [5:0]  score_ev,
  input  logic               score_sv,
  input  logic               score_first,
  input  logic               score_last,
  input  logic               e_valid,
  input  logic [16:0]        e_value,
  output logic               w_valid,
  output logic signed [27:0] w_value,
  output logic [5:0]         w_shift,      // accumulator shift D_t, 63 for 63 or more
  output logic               w_first,
  output logic               w_last,
  output logic signed [15:0] max_x
);

  // STAGE VALIDS
  logic w1_valid;
  logic w2_valid;
  logic w3_valid;
  logic w4_valid;
  logic w5_valid;
  logic w6_valid;
  logic w7_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
      w3_valid <= 1'b0;
      w4_valid <= 1'b0;
      w5_valid <= 1'b0;
      w6_valid <= 1'b0;
      w7_valid <= 1'b0;
    end else if (advance) begin
      w1_valid <= score_valid;
      w2_valid <= w1_valid;
      w3_valid <= w2_valid;
      w4_valid <= w3_valid;
      w5_valid <= w4_valid;
      w6_valid <= w5_valid;
      w7_valid <= w6_valid;
    end
  end

  // EXPONENT OF THE TERM
  logic               w1_clk;
  logic signed [15:0] w1_x;
  logic [10:0]        w1_mv;
  logic               w1_sv;
  logic               w1_first;
  logic               w1_last;

  attn_icg u_icg_w1 (
    .clk         (clk),
    .enable      (advance && score_valid),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_x     <= 16'(score_n) + 16'(score_ev);
    w1_mv    <= score_mv;
    w1_sv    <= score_sv;
    w1_first <= score_first;
    w1_last  <= score_last;
  end

  // RUNNING MAXIMUM OF THE EXPONENT
  logic signed [16:0] x_diff;
  logic               x_rise;

  assign x_diff = 17'(w1_x) - 17'(max_x);
  assign x_rise = w1_first || x_diff > 17'sd0;

  always_ff @(posedge clk) begin
    if (advance && w1_valid && x_rise) begin
      max_x <= w1_x;
    end
  end

  logic        w2_clk;
  logic [5:0]  w2_rise;
  logic [4:0]  w2_drop;
  logic [10:0] w2_mv;
  logic        w2_sv;
  logic        w2_first;
  logic        w2_last;

  attn_icg u_icg_w2 (
    .clk         (clk),
    .enable      (advance && w1_valid),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  // The drop is stored as 2 + delta, capped at 31, where the weight is 0.
  always_ff @(posedge w2_clk) begin
    if (w1_first || x_diff <= 17'sd0) begin
      w2_rise <= 6'd0;
    end else begin
      w2_rise <= (x_diff > 17'sd63) ? 6'd63 : x_diff[5:0];
    end
    if (x_rise) begin
      w2_drop <= 5'd2;
    end else begin
      w2_drop <= (x_diff < -17'sd29) ? 5'd31 : 5'(17'sd2 - x_diff);
    end
    w2_mv    <= w1_mv;
    w2_sv    <= w1_sv;
    w2_first <= w1_first;
    w2_last  <= w1_last;
  end

  // ALIGN WITH THE EXPONENT VALUE
  logic        w3_clk;
  logic [5:0]  w3_rise;
  logic [4:0]  w3_drop;
  logic [10:0] w3_mv;
  logic        w3_sv;
  logic        w3_first;
  logic        w3_last;

  attn_icg u_icg_w3 (
    .clk         (clk),
    .enable      (advance && w2_valid),
    .test_enable (scan_en),
    .gated_clk   (w3_clk)
  );

  always_ff @(posedge w3_clk) begin
    w3_rise  <= w2_rise;
    w3_drop  <= w2_drop;
    w3_mv    <= w2_mv;
    w3_sv    <= w2_sv;
    w3_first <= w2_first;
    w3_last  <= w2_last;
  end

  // SIGNIFICAND PRODUCT
  logic        w4_clk;
  logic [20:0] w4_hi;
  logic [20:0] w4_mid;
  logic [19:0] w4_lo;
  logic [5:0]  w4_rise;
  logic [4:0]  w4_drop;
  logic        w4_sv;
  logic        w4_first;
  logic        w4_last;

  attn_icg u_icg_w4 (
    .clk         (clk),
    .enable      (advance && w3_valid),
    .test_enable (scan_en),
    .gated_clk   (w4_clk)
  );

  always_ff @(posedge w4_clk) begin
    w4_hi    <= 21'(e_value) * 21'(w3_mv[10:7]);
    w4_mid   <= 21'(e_value) * 21'(w3_mv[6:3]);
    w4_lo    <= 20'(e_value) * 20'(w3_mv[2:0]);
    w4_rise  <= w3_rise;
    w4_drop  <= w3_drop;
    w4_sv    <= w3_sv;
    w4_first <= w3_first;
    w4_last  <= w3_last;
  end

  logic        w5_clk;
  logic [27:0] w5_pq;
  logic [5:0]  w5_rise;
  logic [4:0]  w5_drop;
  logic        w5_sv;
  logic        w5_first;
  logic        w5_last;

  attn_icg u_icg_w5 (
    .clk         (clk),
    .enable      (advance && w4_valid),
    .test_enable (scan_en),
    .gated_clk   (w5_clk)
  );

  always_ff @(posedge w5_clk) begin
    w5_pq    <= {w4_hi, 7'd0} + 28'({w4_mid, 3'd0}) + 28'(w4_lo);
    w5_rise  <= w4_rise;
    w5_drop  <= w4_drop;
    w5_sv    <= w4_sv;
    w5_first <= w4_first;
    w5_last  <= w4_last;
  end

  // ROUNDED WEIGHT
  logic [59:0] pq_wide;
  logic [27:0] pq_kept;
  logic        pq_guard;
  logic        pq_rest;

  assign pq_wide  = {w5_pq, 32'd0} >> w5_drop;
  assign pq_kept  = pq_wide[59:32];
  assign pq_guard = pq_wide[31];
  assign pq_rest  = |pq_wide[30:0];

  logic        w6_clk;
  logic [26:0] w6_mag;
  logic [5:0]  w6_rise;
  logic        w6_sv;
  logic        w6_first;
  logic        w6_last;

  attn_icg u_icg_w6 (
    .clk         (clk),
    .enable      (advance && w5_valid),
    .test_enable (scan_en),
    .gated_clk   (w6_clk)
  );

  always_ff @(posedge w6_clk) begin
    w6_mag   <= 27'(pq_kept) + 27'(pq_guard && (pq_rest || pq_kept[0]));
    w6_rise  <= w5_rise;
    w6_sv    <= w5_sv;
    w6_first <= w5_first;
    w6_last  <= w5_last;
  end

  // SIGNED WEIGHT
  logic w7_clk;

  attn_icg u_icg_w7 (
    .clk         (clk),
    .enable      (advance && w6_valid),
    .test_enable (scan_en),
    .gated_clk   (w7_clk)
  );

  always_ff @(posedge w7_clk) begin
    w_value <= w6_sv ? -$signed({1'b0, w6_mag}) : $signed({1'b0, w6_mag});
    w_shift <= w6_rise;
    w_first <= w6_first;
    w_last  <= w6_last;
  end

  assign w_valid = w7_valid;

  // PIPELINE ALIGNMENT CHECK
  // A random start can leave the reset flops giving a false release for a few
  // edges, so the checks wait for RESET_FLOPS asserted edges in a row. The guard
  // is a bit, which starts at 0 without giving synthesis a start value.
  localparam int RESET_FLOPS = 5;    // flops without reset from the pin to rst_q
  bit [2:0] reset_edges;
  bit       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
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
    if (checks_armed && rst_q && advance) begin
      assert (w3_valid == e_valid)
        else $error("tile_weight: exponent value out of step with the weight pipeline");
    end
  end

endmodule
