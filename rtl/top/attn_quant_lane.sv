// One element of the quantizer: normalize, multiply by the reciprocal, round and saturate.
module attn_quant_lane (
  input  logic               clk_q,        // gated by the quantizer advance
  input  logic signed [23:0] value,        // word slot as read
  input  logic               negate,       // the word was stored with its sign inverted
  input  logic [2:0]         shift,        // of the element entering S1
  input  logic [17:0]        recip,        // of the element entering S1
  input  logic               key_s3,       // of the element in S3
  input  logic               key_s4,       // of the element in S4
  output logic signed [7:0]  code
);

  // S1 NORMALIZED VALUE
  // A non-zero peak is at least 2^15, so the shift is at most 7 and y x 2^s / 2^7
  // is a right shift by 7 - s.
  logic signed [23:0] element;
  logic signed [16:0] high;

  assign element = negate ? -value : value;

  // Each lane keeps its own copy of the reciprocal to split its fan-out.
  logic [17:0] recip_s1;

  always_ff @(posedge clk_q) begin
    high     <= 17'(element >>> (3'd7 - shift));
    recip_s1 <= recip;
  end

  // S2 PARTIAL PRODUCTS
  // A 17-bit signed value times a 6-bit chunk lies in [-2^22, 2^22), so 23 bits
  // hold each partial product exactly.
  logic signed [22:0] prod [3];

  for (genvar c = 0; c < 3; c++) begin : g_chunk
    always_ff @(posedge clk_q) begin
      prod[c] <= high * $signed({1'b0, recip_s1[6*c +: 6]});
    end
  end

  // S3 PRODUCT AND TIE
  // Q is odd, so P x Q is a tie for rounding exactly when P mod 2^32 is 2^31.
  logic signed [34:0] product;
  logic signed [34:0] sum;
  logic               tie;

  assign sum = (35'(prod[2]) <<< 12) + (35'(prod[1]) <<< 6) + 35'(prod[0]);

  always_ff @(posedge clk_q) begin
    product <= sum;
    tie     <= sum[31:0] == 32'h8000_0000;
  end

  // S4 TIMES Q PLUS ONE HALF
  logic signed [41:0] biased;
  logic signed [9:0]  rounded_up;
  logic               tie_s4;

  assign biased = (key_s3 ? 42'(product) <<< 3 : 42'(product) <<< 7) - 42'(product) + 42'sh0_8000_0000;

  always_ff @(posedge clk_q) begin
    rounded_up <= biased[41:32];
    tie_s4     <= tie;
  end

  // S5 TIES TO EVEN AND SATURATION
  logic signed [9:0] nearest;
  logic signed [9:0] limit;

  assign nearest = {rounded_up[9:1], rounded_up[0] && !tie_s4};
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
