// Iterative reciprocal of the softmax sum for one normalizer lane.
module attn_norm_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        start,
  input  logic [15:0] divisor,        // sq, in [2^15, 2^16)
  output logic        busy,
  output logic [17:0] quotient        // floor(2^32 / sq), valid when busy is 0
);

  logic [4:0]  count;
  logic [14:0] divisor_q;            // sq below its leading one
  logic [15:0] remainder;
  logic [17:0] trial;

  // ITERATION COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!stall) begin
      if (start) begin
        count <= 5'd17;
      end else if (busy) begin
        count <= count - 5'd1;
      end
    end
  end

  assign busy = count != 5'd0;

  // RESTORING DIVISION
  // The top quotient bit is set only for sq = 2^15 and is found at the start, so that the
  // other 17 bits take one iteration each.
  logic divisor_min;

  assign divisor_min = divisor[14:0] == 15'd0;
  assign trial = {1'b0, remainder, 1'b0} - {2'b01, divisor_q};

  logic divisor_clk;
  logic step_clk;

  attn_icg u_divisor_icg (
    .clk         (clk),
    .enable      (!stall && start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  attn_icg u_step_icg (
    .clk         (clk),
    .enable      (!stall && (start || busy)),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_q <= divisor[14:0];
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= {!divisor_min, 15'd0};
      quotient <= {17'd0, divisor_min};
    end else begin
      remainder <= trial[17] ? {remainder[14:0], 1'b0} : trial[15:0];
      quotient <= {quotient[16:0], ~trial[17]};
    end
  end

endmodule
