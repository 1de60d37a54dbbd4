// Butterfly level 3 across the two half beats, from their level 2 results.
module attn_rot_cross (
  input  logic [7:0][22:0]  first,    // first half after level 2
  input  logic [7:0][22:0]  second,   // second half after level 2
  output logic [15:0][23:0] y
);

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic signed [23:0] a;
    logic signed [23:0] b;

    assign a       = 24'($signed(first[i]));
    assign b       = 24'($signed(second[i]));
    assign y[i]    = a + b;
    assign y[i+8]  = a - b;
  end

endmodule
