// One butterfly level of a half beat, with optional sign inversion of its inputs.
module attn_rot_bfly #(
  parameter int SPAN  = 1,                  // partner distance, 1, 2 or 4
  parameter int W_IN  = 21,
  parameter int W_OUT = 22
) (
  input  logic                   bypass,    // pass the inputs through, signs applied
  input  logic [7:0][W_IN-1:0]   x,
  input  logic [7:0]             negate,
  input  logic [7:0]             carry,     // input i counts as (x ^ negate) + carry
  output logic [7:0][W_OUT-1:0]  y
);

  // An input and its negation are both a word XOR a mask plus one carry bit, so
  // each output is one sum of two words and a small constant.
  for (genvar i = 0; i < 8; i++) begin : g_pair
    if ((i & SPAN) == 0) begin : g_low
      logic [W_OUT-1:0] a;
      logic [W_OUT-1:0] b;
      logic [W_OUT-1:0] b_inv;
      logic             take_b;

      assign a      = W_OUT'($signed(x[i])) ^ {W_OUT{negate[i]}};
      assign b      = W_OUT'($signed(x[i + SPAN])) ^ {W_OUT{negate[i + SPAN]}};
      assign b_inv  = ~b;
      assign take_b = !bypass;

      assign y[i]        = a + (take_b ? b : '0) + W_OUT'(carry[i]) + W_OUT'(take_b && carry[i + SPAN]);
      assign y[i + SPAN] = bypass ? b + W_OUT'(carry[i + SPAN])
                                  : a + b_inv + W_OUT'(carry[i]) + W_OUT'(!carry[i + SPAN]);
    end
  end

endmodule
