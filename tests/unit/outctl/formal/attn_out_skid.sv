module attn_out_skid #(
  parameter int HOLD_DELAY = 0          // registers between out_hold and stall_next
) (
  input logic         clk,
  input logic         norm_valid,
  input logic [127:0] norm_data,
  input logic         out_tready,
  input logic         other_cause
);

  // RESET
  logic [1:0] reset_count = '0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  assign rst_n = reset_count == 2'd3;

  // STALL
  // With HOLD_DELAY = 0 the stall flops take out_hold directly, so the freeze takes hold
  // two cycles after a refusal. Every further register adds one cycle.
  logic              out_hold;
  logic              stall_next;
  logic [HOLD_DELAY:0] hold_line;

  assign hold_line[0] = out_hold;

  for (genvar k = 1; k <= HOLD_DELAY; k++) begin : g_delay
    always_ff @(posedge clk) begin
      hold_line[k] <= rst_n && hold_line[k-1];
    end
  end

  assign stall_next = hold_line[HOLD_DELAY] || other_cause;

  // OUTPUT UNIT
  logic         out_tvalid;
  logic [255:0] out_tdata;
  logic         out_tlast;
  logic         prev_done;
  logic         ev_step;

  attn_out u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall_next (stall_next),
    .norm_valid (norm_valid),
    .norm_data  (norm_data),
    .norm_last  (1'b0),
    .hdr_pulse  (1'b0),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .out_hold   (out_hold),
    .prev_done  (prev_done),
    .ev_step    (ev_step)
  );

endmodule
