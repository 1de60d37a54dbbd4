// Butterfly level 2 of a half beat and level 3 across the two halves.
module attn_rot_cross (
  input  logic [7:0][21:0]  x,        // half after levels 0 and 1
  input  logic [7:0][22:0]  first,    // first half after level 2
  output logic [7:0][22:0]  level2,
  output logic [15:0][23:0] y         // both halves after level 3
);

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic signed [23:0] a;
    logic signed [23:0] b;
    logic signed [23:0] lo_a;
    logic signed [23:0] lo_b;

    assign a    = 24'($signed(x[i]));
    assign b    = 24'($signed(x[i+4]));
    assign lo_a = 24'($signed(first[i]));
    assign lo_b = 24'($signed(first[i+4]));

    assign level2[i]   = 23'(a + b);
    assign level2[i+4] = 23'(a - b);

    assign y[i]      = lo_a + a + b;
    assign y[i+4]    = lo_b + a - b;
    assign y[i+8]    = lo_a - a - b;
    assign y[i+12]   = lo_b - a + b;
  end

endmodule
