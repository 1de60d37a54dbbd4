// Iterative reciprocal R = floor(2^32 / Ah) of a vector's normalized peak, one bit a cycle.
module attn_quant_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] divisor,        // Ah, in [2^15, 2^16)
  output logic        busy,
  output logic [17:0] quotient
);

  logic [4:0]  count;
  logic [15:0] divisor_q;
  logic [16:0] remainder;

  // ITERATION COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (start) begin
      count <= 5'd18;
    end else if (busy) begin
      count <= count - 5'd1;
    end
  end

  assign busy = count != 5'd0;

  // RESTORING DIVISION
  // The dividend 2^32 has no set bit below its top, so each step only doubles the
  // remainder. Quotient bit 17 is the first one produced.
  logic [17:0] trial;

  assign trial = {remainder, 1'b0} - {2'b00, divisor_q};

  logic divisor_clk;
  logic remainder_clk;
  logic quotient_clk;

  attn_icg u_divisor_icg (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  attn_icg u_remainder_icg (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  attn_icg u_quotient_icg (
    .clk         (clk),
    .enable      (!start && busy),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_q <= divisor;
  end

  always_ff @(posedge remainder_clk) begin
    if (start) begin
      remainder <= 17'h0_4000;
    end else begin
      remainder <= trial[17] ? {remainder[15:0], 1'b0} : trial[16:0];
    end
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[16:0], !trial[17]};
  end

endmodule
