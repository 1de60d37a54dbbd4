// Token score from the dot product and its split into integer and fraction.
module tile_score (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               advance,
  input  logic               scan_en,
  input  logic [31:0]        qf,
  input  logic               dot_valid,
  input  logic signed [17:0] dot_value,
  input  logic [15:0]        dot_kscale,
  input  logic [15:0]        dot_vscale,
  input  logic               dot_first,
  input  logic               dot_last,
  output logic               score_valid,
  output logic signed [14:0] score_n,
  output logic [15:0]        score_f16,
  output logic [10:0]        score_mv,
  output logic signed [5:0]  score_ev,
  output logic               score_sv,
  output logic               score_first,
  output logic               score_last
);

  // FP16 split into sign, 11-bit significand and exponent, subnormals normalized
  function automatic logic [17:0] fp16_split(input logic [15:0] h);
    logic [4:0]        lead;
    logic [10:0]       man;
    logic signed [5:0] exp;
    lead = 5'd0;
    for (int b = 0; b < 10; b++) begin
      if (h[b]) lead = 5'(b);
    end
    if (h[14:10] != 5'd0) begin
      man = {1'b1, h[9:0]};
      exp = 6'($signed({1'b0, h[14:10]})) - 6'sd15;
    end else if (h[9:0] != 10'd0) begin
      man = 11'(h[9:0]) << (5'd10 - lead);
      exp = 6'($signed({1'b0, lead})) - 6'sd24;
    end else begin
      man = 11'd0;
      exp = -6'sd24;
    end
    return {h[15], man, exp};
  endfunction

  // STAGE VALIDS
  logic s1_valid;
  logic s2_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= dot_valid;
      s2_valid <= s1_valid;
    end
  end

  // S1 MAGNITUDE AND SCALE SPLIT
  logic              s1_clk;
  logic              s1_sign;
  logic [16:0]       s1_mag;
  logic [17:0]       s1_kscale;

  attn_icg u_icg_s1 (
    .clk         (clk),
    .enable      (advance && dot_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_sign   <= dot_value[17];
    s1_mag    <= 17'(dot_value[17] ? -dot_value : dot_value);
    s1_kscale <= fp16_split(dot_kscale);
  end

  // S2 INTEGER TO FLOAT
  logic [4:0]  d_lead;
  logic        s2_clk;
  logic        s2_sign;
  logic        s2_zero;
  logic [16:0] s2_man;
  logic [4:0]  s2_lead;
  logic [17:0] s2_kscale;

  always_comb begin
    d_lead = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (s1_mag[b]) d_lead = 5'(b);
    end
  end

  attn_icg u_icg_s2 (
    .clk         (clk),
    .enable      (advance && s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_sign   <= s1_sign;
    s2_zero   <= (s1_mag == 17'd0);
    s2_man    <= s1_mag << (5'd16 - d_lead);
    s2_lead   <= d_lead;
    s2_kscale <= s1_kscale;
  end

  // FIRST MULTIPLY BY THE QUERY FACTOR
  logic               f1_valid;
  logic [31:0]        f1_word;
  logic [17:0]        f1_kscale;

  tile_fmul #(
    .A_W    (17),
    .B_W    (24),
    .B_MID  (16),
    .B_LO   (8),
    .SIDE_W (18)
  ) u_fmul_qf (
    .clk       (clk),
    .rst_q     (rst_q),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (s2_valid),
    .in_sign   (s2_sign ^ qf[31]),
    .in_zero   (s2_zero || qf[30:23] == 8'd0),
    .in_exp    (10'($signed({1'b0, s2_lead})) + 10'($signed({2'b00, qf[30:23]}))),
    .in_a      (s2_man),
    .in_b      ({1'b1, qf[22:0]}),
    .in_side   (s2_kscale),
    .out_valid (f1_valid),
    .out_word  (f1_word),
    .out_side  (f1_kscale)
  );

  // SECOND MULTIPLY BY THE K SCALE
  logic               f2_valid;
  logic [31:0]        f2_word;
  logic               f2_side;

  tile_fmul #(
    .A_W    (24),
    .B_W    (11),
    .B_MID  (7),
    .B_LO   (3),
    .SIDE_W (1)
  ) u_fmul_ks (
    .clk       (clk),
    .rst_q     (rst_q),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_valid  (f1_valid),
    .in_sign   (f1_word[31] ^ f1_kscale[17]),
    .in_zero   (f1_word[30:23] == 8'd0 || f1_kscale[16:6] == 11'd0),
    .in_exp    (10'($signed({2'b00, f1_word[30:23]})) + 10'($signed(f1_kscale[5:0]))),
    .in_a      ({1'b1, f1_word[22:0]}),
    .in_b      (f1_kscale[16:6]),
    .in_side   (1'b0),
    .out_valid (f2_valid),
    .out_word  (f2_word),
    .out_side  (f2_side)
  );

  // FLOOR TO 16 FRACTION BITS
  // The score times 2^16 is the significand shifted right by 140 - exponent,
  // and a score of 2^14 or more in magnitude is clamped.
  logic              s9_valid;
  logic              s10_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s9_valid  <= 1'b0;
      s10_valid <= 1'b0;
    end else if (advance) begin
      s9_valid  <= f2_valid;
      s10_valid <= s9_valid;
    end
  end

  logic [7:0]  s_exp;
  logic [29:0] s_wide;
  logic [7:0]  s_dist;
  logic [4:0]  s_shift;
  logic [4:0]  s_trail;
  logic [29:0] s_mag;
  logic        s_sticky;

  assign s_exp  = f2_word[30:23];
  assign s_wide = {1'b1, f2_word[22:0], 6'd0};
  assign s_dist = 8'd140 - s_exp;

  always_comb begin
    s_trail = 5'd29;
    for (int b = 29; b >= 6; b--) begin
      if (s_wide[b]) s_trail = 5'(b);
    end
    s_shift  = (s_dist > 8'd30) ? 5'd30 : s_dist[4:0];
    s_mag    = s_wide >> s_shift;
    s_sticky = (s_dist > 8'(s_trail));
  end

  logic        s9_clk;
  logic        s9_sign;
  logic        s9_clamp;
  logic [29:0] s9_mag;
  logic        s9_sticky;

  attn_icg u_icg_s9 (
    .clk         (clk),
    .enable      (advance && f2_valid),
    .test_enable (scan_en),
    .gated_clk   (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_sign   <= f2_word[31];
    s9_clamp  <= (s_exp >= 8'd141);
    s9_mag    <= (s_exp == 8'd0 || s_exp >= 8'd141) ? 30'd0 : s_mag;
    s9_sticky <= (s_exp != 8'd0) && (s_exp <= 8'd140) && s_sticky;
  end

  // TOKEN SIDE BUFFER
  // The V scale and the step flags are only needed at the end, and tokens
  // are at least four cycles apart, so at most three are in flight and
  // nothing is carried through the ten stages.
  localparam int SIDE_DEPTH = 4;

  logic [17:0] side_entry [SIDE_DEPTH];
  logic [1:0]  side_write;
  logic [1:0]  side_read;
  logic [2:0]  side_count;
  logic [15:0] side_vscale;
  logic        side_first;
  logic        side_last;
  logic        side_push;
  logic        side_pop;

  assign side_push = advance && dot_valid;
  assign side_pop  = advance && s9_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      side_write <= '0;
      side_read  <= '0;
      side_count <= '0;
    end else begin
      if (side_push) begin
        side_write <= side_write + 1'b1;
      end
      if (side_pop) begin
        side_read <= side_read + 1'b1;
      end
      side_count <= side_count + 3'(side_push) - 3'(side_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (side_push) begin
      side_entry[side_write] <= {dot_vscale, dot_first, dot_last};
    end
  end

  assign {side_vscale, side_first, side_last} = side_entry[side_read];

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
    if (checks_armed && rst_q) begin
      assert (!(side_push && !side_pop && side_count == 3'(SIDE_DEPTH)))
        else $error("tile_score: more tokens in flight than the side buffer holds");
    end
  end

  // INTEGER AND FRACTION
  logic signed [30:0] floor_fixed;

  assign floor_fixed = s9_sign ? 31'(~{1'b0, s9_mag}) + 31'(!s9_sticky) : 31'({1'b0, s9_mag});

  logic s10_clk;

  attn_icg u_icg_s10 (
    .clk         (clk),
    .enable      (advance && s9_valid),
    .test_enable (scan_en),
    .gated_clk   (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    if (s9_clamp) begin
      score_n   <= s9_sign ? -15'sd16384 : 15'sd16383;
      score_f16 <= 16'd0;
    end else begin
      score_n   <= floor_fixed[30:16];
      score_f16 <= floor_fixed[15:0];
    end
    {score_sv, score_mv, score_ev} <= fp16_split(side_vscale);
    score_first <= side_first;
    score_last  <= side_last;
  end

  assign score_valid = s10_valid;

endmodule
