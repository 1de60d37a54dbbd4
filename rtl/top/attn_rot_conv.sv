// BF16 element to its fixed-point integer against the vector's largest exponent.
module attn_rot_conv (
  input  logic [15:0]        bf16,
  input  logic [7:0]         emax,
  output logic signed [16:0] fixed
);

  logic [7:0]  exponent;
  logic        zero;
  logic [7:0]  distance;
  logic [4:0]  amount;
  logic [32:0] shifted;
  logic [15:0] whole;
  logic        round_up;
  logic [16:0] magnitude;

  assign exponent = bf16[14:7];
  assign zero     = exponent == 8'h00 || exponent == 8'hFF;

  // ALIGNMENT
  // m x 2^8 is shifted right by emax - e; beyond 17 places every bit is below
  // one half, so the amount is clamped there.
  assign distance = emax - exponent;
  assign amount   = (distance > 8'd17) ? 5'd17 : distance[4:0];
  assign shifted  = {1'b1, bf16[6:0], 25'd0} >> amount;

  // ROUNDING
  assign whole     = shifted[32:17];
  assign round_up  = shifted[16] && (|shifted[15:0] || whole[0]);
  assign magnitude = {1'b0, whole} + {16'd0, round_up};

  assign fixed = zero ? 17'sd0 : (bf16[15] ? -$signed(magnitude) : $signed(magnitude));

endmodule
