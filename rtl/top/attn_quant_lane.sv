// One element of the quantizer: normalize, multiply by the reciprocal, round and saturate.
module attn_quant_lane (
  input  logic               clk_q,        // gated by the quantizer advance
  input  logic signed [23:0] value,        // word slot as read
  input  logic               negate,       // the word was stored with its sign inverted
  input  logic [4:0]         shift_s1,     // of the element in S1
  input  logic [17:0]        recip_s2,     // of the element in S2
  input  logic               key_s3,       // of the element in S3
  input  logic               key_s4,       // of the element in S4
  output logic signed [7:0]  code
);

  // S1 ELEMENT
  logic signed [23:0] element;

  always_ff @(posedge clk_q) begin
    element <= negate ? -value : value;
  end

  // S2 NORMALIZED VALUE
  logic signed [23:0] scaled;
  logic signed [16:0] high;

  assign scaled = element <<< shift_s1;

  always_ff @(posedge clk_q) begin
    high <= scaled[23:7];
  end

  // S3 PARTIAL PRODUCTS
  logic signed [25:0] prod_lo;
  logic signed [25:0] prod_hi;

  always_ff @(posedge clk_q) begin
    prod_lo <= high * $signed({1'b0, recip_s2[8:0]});
    prod_hi <= high * $signed({1'b0, recip_s2[17:9]});
  end

  // S4 TIMES Q PLUS ONE HALF
  // With P = prod_hi x 2^9 + prod_lo, P x Q + 2^31 is summed in one tree. Q is odd,
  // so P x Q is a tie exactly when P mod 2^32 is 2^31.
  logic signed [41:0] hi_q;
  logic signed [41:0] lo_q;
  logic signed [41:0] hi_9;
  logic signed [41:0] lo_1;
  logic signed [41:0] biased;
  logic [22:0]        middle;
  logic signed [9:0]  rounded_up;
  logic               tie;

  assign hi_q   = key_s3 ? 42'(prod_hi) <<< 12 : 42'(prod_hi) <<< 16;
  assign lo_q   = key_s3 ? 42'(prod_lo) <<< 3 : 42'(prod_lo) <<< 7;
  assign hi_9   = 42'(prod_hi) <<< 9;
  assign lo_1   = 42'(prod_lo);
  assign biased = hi_q + lo_q - hi_9 - lo_1 + 42'sh0_8000_0000;
  assign middle = 23'(prod_hi) + 23'($signed(prod_lo[25:9]));

  always_ff @(posedge clk_q) begin
    rounded_up <= biased[41:32];
    tie        <= prod_lo[8:0] == 9'd0 && middle == 23'h40_0000;
  end

  // S5 TIES TO EVEN AND SATURATION
  logic signed [9:0] nearest;
  logic signed [9:0] limit;

  assign nearest = {rounded_up[9:1], rounded_up[0] && !tie};
  assign limit   = key_s4 ? 10'sd7 : 10'sd127;

  always_ff @(posedge clk_q) begin
    if (nearest > limit) begin
      code <= limit[7:0];
    end else if (nearest < -limit) begin
      code <= -limit[7:0];
    end else begin
      code <= nearest[7:0];
    end
  end

endmodule
