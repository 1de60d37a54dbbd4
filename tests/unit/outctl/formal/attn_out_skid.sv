module attn_out_skid #(
  parameter int HOLD_DELAY = 0          // registers between out_hold and stall_next
) (
  input logic         clk,
  input logic         norm_valid,
  input logic [127:0] norm_data,
  input logic         out_tready,
  input logic         other_cause,
  input logic         watch_start       // follow the beat pushed in this cycle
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
    .scan_en    (1'b0),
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

  // BEAT ORDER
  // A copy of the packer and of the buffer fill, kept from the ports, follows one beat
  // chosen by the solver. The beat must reach the port after the beats ahead of it and
  // stay there until it leaves. Two of its bits are compared, bit 0 from the held even
  // dimension and bit 255 from the odd one, because every bit of an entry shares the
  // entry's clock gate.
  logic       stall_copy;
  logic       half_copy;
  logic       half_bit;
  logic       push_copy;
  logic       pop_copy;
  logic [2:0] fill;
  logic       watching;
  logic [1:0] watch_bits;
  logic [2:0] ahead;

  assign push_copy = !stall_copy && norm_valid && half_copy;
  assign pop_copy = out_tvalid && out_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_copy <= 1'b0;
      half_copy <= 1'b0;
      fill <= '0;
      watching <= 1'b0;
    end else begin
      stall_copy <= stall_next;
      if (!stall_copy && norm_valid) begin
        half_copy <= !half_copy;
      end
      fill <= fill + 3'(push_copy) - 3'(pop_copy);
      if (!watching && push_copy && watch_start) begin
        watching <= 1'b1;
        ahead <= fill - 3'(pop_copy);
        watch_bits <= {norm_data[127], half_bit};
      end else if (watching && pop_copy) begin
        if (ahead == 3'd0) begin
          watching <= 1'b0;
        end else begin
          ahead <= ahead - 3'd1;
        end
      end
    end
    if (!stall_copy && norm_valid && !half_copy) begin
      half_bit <= norm_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && watching && ahead == 3'd0) begin
      assert (out_tvalid);
      assert ({out_tdata[255], out_tdata[0]} == watch_bits);
    end
  end

endmodule
