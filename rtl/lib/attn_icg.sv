// Integrated clock gate for one pipeline group.
module attn_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,         // scan_en
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
