// Three-stage FP32 multiply with round to nearest even, then saturate or flush.
module tile_fmul #(
  parameter int A_W    = 24,                // significand of a, leading one at the top
  parameter int B_W    = 24,                // significand of b, leading one at the top
  parameter int B_MID  = 16,                // b is multiplied in three parts, split here
  parameter int B_LO   = 8,                 // and here
  parameter int SIDE_W = 1
) (
  input  logic                    clk,
  input  logic                    rst_q,
  input  logic                    advance,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_sign,
  input  logic                    in_zero,
  input  logic signed [9:0]       in_exp,   // biased exponent of a x b read as [1, 2)
  input  logic [A_W-1:0]          in_a,
  input  logic [B_W-1:0]          in_b,
  input  logic [SIDE_W-1:0]       in_side,
  output logic                    out_valid,
  output logic [31:0]             out_word,
  output logic [SIDE_W-1:0]       out_side
);

  localparam int P_W   = A_W + B_W;
  localparam int HI_W  = A_W + B_W - B_MID;
  localparam int MID_W = A_W + B_MID - B_LO;
  localparam int LO_W  = A_W + B_LO;

  // STAGE VALIDS
  logic m1_valid;
  logic m2_valid;
  logic m3_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else if (advance) begin
      m1_valid <= in_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
    end
  end

  // PARTIAL PRODUCTS
  logic                    m1_clk;
  logic [HI_W-1:0]         m1_hi;
  logic [MID_W-1:0]        m1_mid;
  logic [LO_W-1:0]         m1_lo;
  logic                    m1_sign;
  logic                    m1_zero;
  logic signed [9:0]       m1_exp;
  logic [SIDE_W-1:0]       m1_side;

  attn_icg u_icg_m1 (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_hi   <= HI_W'(in_a) * HI_W'(in_b[B_W-1:B_MID]);
    m1_mid  <= MID_W'(in_a) * MID_W'(in_b[B_MID-1:B_LO]);
    m1_lo   <= LO_W'(in_a) * LO_W'(in_b[B_LO-1:0]);
    m1_sign <= in_sign;
    m1_zero <= in_zero;
    m1_exp  <= in_exp;
    m1_side <= in_side;
  end

  // PRODUCT
  logic                    m2_clk;
  logic [P_W-1:0]          m2_prod;
  logic                    m2_sign;
  logic                    m2_zero;
  logic signed [9:0]       m2_exp;
  logic [SIDE_W-1:0]       m2_side;

  attn_icg u_icg_m2 (
    .clk         (clk),
    .enable      (advance && m1_valid),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_prod <= {m1_hi, B_MID'(0)} + P_W'({m1_mid, B_LO'(0)}) + P_W'(m1_lo);
    m2_sign <= m1_sign;
    m2_zero <= m1_zero;
    m2_exp  <= m1_exp;
    m2_side <= m1_side;
  end

  // NORMALIZE AND ROUND
  logic [23:0]       norm_man;
  logic              norm_guard;
  logic              norm_sticky;
  logic signed [9:0] norm_exp;
  logic [24:0]       round_man;
  logic signed [9:0] round_exp;
  logic [31:0]       result;

  always_comb begin
    if (m2_prod[P_W-1]) begin
      norm_man    = m2_prod[P_W-1 -: 24];
      norm_guard  = m2_prod[P_W-25];
      norm_sticky = |m2_prod[P_W-26:0];
      norm_exp    = m2_exp + 10'sd1;
    end else begin
      norm_man    = m2_prod[P_W-2 -: 24];
      norm_guard  = m2_prod[P_W-26];
      norm_sticky = |m2_prod[P_W-27:0];
      norm_exp    = m2_exp;
    end

    round_man = {1'b0, norm_man} + 25'(norm_guard && (norm_sticky || norm_man[0]));
    round_exp = norm_exp + 10'(round_man[24]);

    if (m2_zero || round_exp <= 10'sd0) begin
      result = 32'h0000_0000;
    end else if (round_exp >= 10'sd255) begin
      result = {m2_sign, 31'h7F7F_FFFF};
    end else if (round_man[24]) begin
      result = {m2_sign, round_exp[7:0], 23'h00_0000};
    end else begin
      result = {m2_sign, round_exp[7:0], round_man[22:0]};
    end
  end

  logic m3_clk;

  attn_icg u_icg_m3 (
    .clk         (clk),
    .enable      (advance && m2_valid),
    .test_enable (scan_en),
    .gated_clk   (m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    out_word <= result;
    out_side <= m2_side;
  end

  assign out_valid = m3_valid;

endmodule
