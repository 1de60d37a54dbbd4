// One element of the quantizer: normalize, multiply by the reciprocal, round and saturate.
module attn_quant_lane (
  input  logic               clk_q,        // gated by the quantizer advance
  input  logic signed [23:0] value,
  input  logic [4:0]         shift,
  input  logic [17:0]        recip,        // belongs to the element in S1
  input  logic               key,          // belongs to the element in S2
  output logic signed [7:0]  code
);

  // S1 NORMALIZED VALUE
  logic signed [23:0] scaled;
  logic signed [16:0] high;

  assign scaled = value <<< shift;

  always_ff @(posedge clk_q) begin
    high <= scaled[23:7];
  end

  // S2 PRODUCT
  logic signed [34:0] product;

  always_ff @(posedge clk_q) begin
    product <= high * $signed({1'b0, recip});
  end

  // S3 TIMES Q PLUS ONE HALF
  logic signed [41:0] times_q;
  logic signed [41:0] biased;
  logic signed [9:0]  rounded_up;
  logic               tie;
  logic               key_s3;

  assign times_q = key ? (42'(product) <<< 3) - 42'(product)
                       : (42'(product) <<< 7) - 42'(product);
  assign biased  = times_q + 42'sh0_8000_0000;

  always_ff @(posedge clk_q) begin
    rounded_up <= biased[41:32];
    tie        <= biased[31:0] == 32'd0;
    key_s3     <= key;
  end

  // S4 TIES TO EVEN AND SATURATION
  logic signed [9:0] nearest;
  logic signed [9:0] limit;

  assign nearest = {rounded_up[9:1], rounded_up[0] && !tie};
  assign limit   = key_s3 ? 10'sd7 : 10'sd127;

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
