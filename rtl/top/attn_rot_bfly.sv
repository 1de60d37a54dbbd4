// Butterfly levels 0 and 1 of one half beat, each output as one four-operand sum.
module attn_rot_bfly (
  input  logic            bypass,     // level 0 was done in pass 1
  input  logic [7:0][20:0] x,
  input  logic [7:0]      negate,     // the input counts with its sign inverted
  output logic [7:0][21:0] y
);

  // Output c of a group of four is the sum over inputs j of coef(c, j) x_j. With
  // level 0 bypassed, only inputs of the same lane parity take part.
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar c = 0; c < 4; c++) begin : g_out
      logic [3:0][21:0] term;
      logic [3:0]       flip;
      logic [3:0]       take;

      for (genvar j = 0; j < 4; j++) begin : g_term
        localparam bit MINUS_FULL   = ((c & j & 1) ^ ((c & j) >> 1)) != 0;
        localparam bit MINUS_BYPASS = ((c & j) >> 1) != 0;
        localparam bit SAME_PARITY  = (c & 1) == (j & 1);

        assign take[j] = !bypass || SAME_PARITY;
        assign flip[j] = negate[4*g + j] ^ (bypass ? MINUS_BYPASS : MINUS_FULL);
        assign term[j] = take[j] ? (22'($signed(x[4*g + j])) ^ {22{flip[j]}}) : 22'd0;
      end

      assign y[4*g + c] = term[0] + term[1] + term[2] + term[3]
                        + 22'(take[0] && flip[0]) + 22'(take[1] && flip[1])
                        + 22'(take[2] && flip[2]) + 22'(take[3] && flip[3]);
    end
  end

endmodule
