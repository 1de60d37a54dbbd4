// Iterative reciprocal R = floor(2^32 / Ah) of a vector's normalized peak, two bits a cycle.
module attn_quant_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [15:0] divisor,        // Ah, in [2^15, 2^16)
  output logic        busy,
  output logic [17:0] quotient
);

  logic [3:0]  count;
  logic [15:0] divisor_q;
  logic [16:0] remainder;

  // ITERATION COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (start) begin
      count <= 4'd9;
    end else if (busy) begin
      count <= count - 4'd1;
    end
  end

  assign busy = count != 4'd0;

  // RESTORING DIVISION
  // The dividend 2^32 has no set bit below its top, so each step only doubles the
  // remainder. Quotient bit 17 is the first one produced.
  logic [17:0] trial_a;
  logic [16:0] rem_a;
  logic [17:0] trial_b;
  logic [16:0] rem_b;

  assign trial_a = {remainder, 1'b0} - {2'b00, divisor_q};
  assign rem_a   = trial_a[17] ? {remainder[15:0], 1'b0} : trial_a[16:0];
  assign trial_b = {rem_a, 1'b0} - {2'b00, divisor_q};
  assign rem_b   = trial_b[17] ? {rem_a[15:0], 1'b0} : trial_b[16:0];

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= 17'h0_4000;
    end else if (busy) begin
      remainder <= rem_b;
      quotient  <= {quotient[15:0], !trial_a[17], !trial_b[17]};
    end
  end

endmodule
