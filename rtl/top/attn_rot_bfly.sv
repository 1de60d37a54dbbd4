// Two butterfly levels of the 16-point Walsh-Hadamard network.
module attn_rot_bfly #(
  parameter int FIRST = 0,                  // network stage of the first level
  parameter int W_IN  = 21,
  parameter int W_OUT = 22
) (
  input  logic                   bypass,    // pass the first level through
  input  logic [15:0][W_IN-1:0]  x,
  output logic [15:0][W_OUT-1:0] y
);

  localparam int W_MID = W_OUT - 1;
  localparam int SPAN0 = 1 << FIRST;
  localparam int SPAN1 = 2 << FIRST;

  logic [15:0][W_MID-1:0] mid;

  // FIRST LEVEL
  for (genvar n = 0; n < 16; n++) begin : g_first
    if ((n & SPAN0) == 0) begin : g_pair
      logic signed [W_MID-1:0] a;
      logic signed [W_MID-1:0] b;

      assign a = W_MID'($signed(x[n]));
      assign b = W_MID'($signed(x[n + SPAN0]));
      assign mid[n]         = bypass ? a : a + b;
      assign mid[n + SPAN0] = bypass ? b : a - b;
    end
  end

  // SECOND LEVEL
  for (genvar n = 0; n < 16; n++) begin : g_second
    if ((n & SPAN1) == 0) begin : g_pair
      logic signed [W_OUT-1:0] a;
      logic signed [W_OUT-1:0] b;

      assign a = W_OUT'($signed(mid[n]));
      assign b = W_OUT'($signed(mid[n + SPAN1]));
      assign y[n]         = a + b;
      assign y[n + SPAN1] = a - b;
    end
  end

endmodule
