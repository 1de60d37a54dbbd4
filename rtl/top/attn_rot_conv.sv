// BF16 element to the magnitude of its fixed-point integer against the vector's largest exponent.
module attn_rot_conv (
  input  logic [15:0] bf16,
  input  logic [7:0]  emax,
  output logic [15:0] whole,          // |F| is whole + round_up; the sign is bf16[15]
  output logic        round_up
);

  logic [7:0]  exponent;
  logic        zero;
  logic [7:0]  distance;
  logic [4:0]  amount;
  logic [32:0] shifted;

  assign exponent = bf16[14:7];
  assign zero     = exponent == 8'h00 || exponent == 8'hFF;

  // ALIGNMENT
  // m x 2^8 is shifted right by emax - e; beyond 17 places every bit is below
  // one half, so the amount is clamped there.
  assign distance = emax - exponent;
  assign amount   = (distance > 8'd17) ? 5'd17 : distance[4:0];
  assign shifted  = {1'b1, bf16[6:0], 25'd0} >> amount;

  // ROUNDING
  // The increment is left to the first butterfly level, which takes it as a
  // carry into its sum.
  assign whole    = zero ? 16'd0 : shifted[32:17];
  assign round_up = !zero && shifted[16] && (|shifted[15:0] || shifted[17]);

endmodule
