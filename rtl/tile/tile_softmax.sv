// Online softmax state: exponent interpolation, running maximum and sum.
module tile_softmax (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               advance,
  input  logic               scan_en,
  input  logic               score_valid,
  input  logic signed [14:0] score_n,
  input  logic [15:0]        score_f16,
  input  logic               score_first,
  input  logic               score_last,
  output logic               e_valid,
  output logic [16:0]        e_value,
  output logic [31:0]        sum_word,
  output logic signed [14:0] max_n,
  output logic               header_ready,   // the last token's sum is written at this edge
  output logic               restart         // a step's first token enters
);

  // T[k] = round(2^(k/64) x 2^16)
  localparam logic [17:0] EXP_TABLE [65] = '{
    18'd65536, 18'd66250, 18'd66971, 18'd67700, 18'd68438, 18'd69183, 18'd69936, 18'd70698,
    18'd71468, 18'd72246, 18'd73032, 18'd73828, 18'd74632, 18'd75444, 18'd76266, 18'd77096,
    18'd77936, 18'd78785, 18'd79642, 18'd80510, 18'd81386, 18'd82273, 18'd83169, 18'd84074,
    18'd84990, 18'd85915, 18'd86851, 18'd87796, 18'd88752, 18'd89719, 18'd90696, 18'd91684,
    18'd92682, 18'd93691, 18'd94711, 18'd95743, 18'd96785, 18'd97839, 18'd98905, 18'd99982,
    18'd101070, 18'd102171, 18'd103283, 18'd104408, 18'd105545, 18'd106694, 18'd107856, 18'd109031,
    18'd110218, 18'd111418, 18'd112631, 18'd113858, 18'd115098, 18'd116351, 18'd117618, 18'd118899,
    18'd120194, 18'd121502, 18'd122825, 18'd124163, 18'd125515, 18'd126882, 18'd128263, 18'd129660,
    18'd131072
  };

  // STAGE VALIDS
  logic x1_valid;
  logic x2_valid;
  logic x3_valid;
  logic x4_valid;
  logic x5_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      x4_valid <= 1'b0;
      x5_valid <= 1'b0;
    end else if (advance) begin
      x1_valid <= score_valid;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
      x4_valid <= x3_valid;
      x5_valid <= x4_valid;
    end
  end

  assign restart = score_valid && score_first;

  // RUNNING MAXIMUM AND TABLE LOOKUP
  logic signed [15:0] n_diff;
  logic               n_rise;
  logic [5:0]         k_index;

  assign n_diff  = 16'(score_n) - 16'(max_n);
  assign n_rise  = score_first || n_diff > 16'sd0;
  assign k_index = score_f16[15:10];

  always_ff @(posedge clk) begin
    if (advance && score_valid && n_rise) begin
      max_n <= score_n;
    end
  end

  logic        x1_clk;
  logic [7:0]  x1_rise;
  logic [7:0]  x1_pexp;
  logic        x1_pzero;
  logic [16:0] x1_table;
  logic [10:0] x1_step;
  logic [9:0]  x1_frac;
  logic        x1_first;
  logic        x1_last;

  attn_icg u_icg_x1 (
    .clk         (clk),
    .enable      (advance && score_valid),
    .test_enable (scan_en),
    .gated_clk   (x1_clk)
  );

  always_ff @(posedge x1_clk) begin
    if (score_first || n_diff <= 16'sd0) begin
      x1_rise <= 8'd0;
    end else begin
      x1_rise <= (n_diff > 16'sd255) ? 8'd255 : n_diff[7:0];
    end
    if (n_rise) begin
      x1_pexp  <= 8'd127;
      x1_pzero <= 1'b0;
    end else begin
      x1_pexp  <= 8'(n_diff + 16'sd127);
      x1_pzero <= (n_diff < -16'sd126);
    end
    x1_table <= 17'(EXP_TABLE[7'(k_index)]);
    x1_step  <= 11'(EXP_TABLE[7'(k_index) + 7'd1] - EXP_TABLE[7'(k_index)]);
    x1_frac  <= score_f16[9:0];
    x1_first <= score_first;
    x1_last  <= score_last;
  end

  // INTERPOLATION PRODUCT
  logic        x2_clk;
  logic [15:0] x2_slope_hi;
  logic [15:0] x2_slope_lo;
  logic [16:0] x2_table;
  logic [7:0]  x2_rise;
  logic [7:0]  x2_pexp;
  logic        x2_pzero;
  logic        x2_first;
  logic        x2_last;

  attn_icg u_icg_x2 (
    .clk         (clk),
    .enable      (advance && x1_valid),
    .test_enable (scan_en),
    .gated_clk   (x2_clk)
  );

  always_ff @(posedge x2_clk) begin
    x2_slope_hi <= 16'(x1_step) * 16'(x1_frac[9:5]);
    x2_slope_lo <= 16'(x1_step) * 16'(x1_frac[4:0]);
    x2_table <= x1_table;
    x2_rise  <= x1_rise;
    x2_pexp  <= x1_pexp;
    x2_pzero <= x1_pzero;
    x2_first <= x1_first;
    x2_last  <= x1_last;
  end

  // EXPONENT VALUE
  logic [20:0] slope_product;

  assign slope_product = {x2_slope_hi, 5'd0} + 21'(x2_slope_lo);

  logic        x3_clk;
  logic [7:0]  x3_rise;
  logic [7:0]  x3_pexp;
  logic        x3_pzero;
  logic        x3_first;
  logic        x3_last;

  attn_icg u_icg_x3 (
    .clk         (clk),
    .enable      (advance && x2_valid),
    .test_enable (scan_en),
    .gated_clk   (x3_clk)
  );

  always_ff @(posedge x3_clk) begin
    e_value  <= x2_table + 17'(slope_product[20:10]);
    x3_rise  <= x2_rise;
    x3_pexp  <= x2_pexp;
    x3_pzero <= x2_pzero;
    x3_first <= x2_first;
    x3_last  <= x2_last;
  end

  assign e_valid = x3_valid;

  // SUM ALIGNMENT
  // The sum is read here and written two stages later. Tokens are at least
  // four cycles apart, so the loop closes before the next token reads it.
  logic signed [9:0] s_scaled;
  logic              a_zero;
  logic [23:0]       a_man;
  logic [7:0]        a_exp;
  logic [23:0]       b_man;
  logic [7:0]        b_exp;
  logic              a_big;
  logic [7:0]        exp_gap;

  always_comb begin
    s_scaled = 10'($signed({2'b00, sum_word[30:23]})) - 10'($signed({2'b00, x3_rise}));
    a_zero   = x3_first || s_scaled <= 10'sd0;
    a_man    = a_zero ? 24'd0 : {1'b1, sum_word[22:0]};
    a_exp    = a_zero ? 8'd0 : s_scaled[7:0];
    b_man    = x3_pzero ? 24'd0 : {e_value, 7'd0};
    b_exp    = x3_pzero ? 8'd0 : x3_pexp;
    a_big    = (a_exp >= b_exp);
    exp_gap  = a_big ? a_exp - b_exp : b_exp - a_exp;
  end

  logic        x4_clk;
  logic [23:0] x4_big;
  logic [23:0] x4_small;
  logic [7:0]  x4_exp;
  logic [4:0]  x4_shift;
  logic        x4_last;

  attn_icg u_icg_x4 (
    .clk         (clk),
    .enable      (advance && x3_valid),
    .test_enable (scan_en),
    .gated_clk   (x4_clk)
  );

  always_ff @(posedge x4_clk) begin
    x4_big   <= a_big ? a_man : b_man;
    x4_small <= a_big ? b_man : a_man;
    x4_exp   <= a_big ? a_exp : b_exp;
    x4_shift <= (exp_gap > 8'd31) ? 5'd31 : exp_gap[4:0];
    x4_last  <= x3_last;
  end

  // SUM ADDITION
  logic [56:0] small_wide;
  logic        x5_clk;
  logic [26:0] x5_sum;
  logic        x5_sticky;
  logic [7:0]  x5_exp;
  logic        x5_last;

  assign small_wide = {x4_small, 2'b00, 31'd0} >> x4_shift;

  attn_icg u_icg_x5 (
    .clk         (clk),
    .enable      (advance && x4_valid),
    .test_enable (scan_en),
    .gated_clk   (x5_clk)
  );

  always_ff @(posedge x5_clk) begin
    x5_sum    <= {1'b0, x4_big, 2'b00} + {1'b0, small_wide[56:31]};
    x5_sticky <= |small_wide[30:0];
    x5_exp    <= x4_exp;
    x5_last   <= x4_last;
  end

  // SUM ROUNDING
  logic [23:0] sum_man;
  logic        sum_guard;
  logic        sum_rest;
  logic [9:0]  sum_exp;
  logic [24:0] sum_round;
  logic [9:0]  sum_exp_round;
  logic [31:0] sum_next;

  always_comb begin
    if (x5_sum[26]) begin
      sum_man   = x5_sum[26:3];
      sum_guard = x5_sum[2];
      sum_rest  = x5_sum[1] || x5_sum[0] || x5_sticky;
      sum_exp   = 10'(x5_exp) + 10'd1;
    end else begin
      sum_man   = x5_sum[25:2];
      sum_guard = x5_sum[1];
      sum_rest  = x5_sum[0] || x5_sticky;
      sum_exp   = 10'(x5_exp);
    end
    sum_round     = {1'b0, sum_man} + 25'(sum_guard && (sum_rest || sum_man[0]));
    sum_exp_round = sum_exp + 10'(sum_round[24]);
    if (x5_sum == 27'd0) begin
      sum_next = 32'h0000_0000;
    end else if (sum_exp_round >= 10'd255) begin
      sum_next = 32'h7F7F_FFFF;
    end else if (sum_round[24]) begin
      sum_next = {1'b0, sum_exp_round[7:0], 23'h00_0000};
    end else begin
      sum_next = {1'b0, sum_exp_round[7:0], sum_round[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && x5_valid) begin
      sum_word <= sum_next;
    end
  end

  assign header_ready = advance && x5_valid && x5_last;

  // LOOP SPACING CHECK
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
    if (checks_armed && rst_q && advance && x3_valid) begin
      assert (!x4_valid && !x5_valid)
        else $error("tile_softmax: tokens closer than the sum loop");
    end
  end

endmodule
