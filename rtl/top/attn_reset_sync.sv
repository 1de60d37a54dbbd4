// Reset synchronizers of both clock domains with a scan bypass.
module attn_reset_sync (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic cfg_rst_sync_n
);

  logic clk_chain_n;
  logic cfg_chain_n;

  // SYNCHRONIZERS
  // The flops have no reset, so the reset is asserted and released on a clock edge.
  attn_sync #(
    .STAGES (3)
  ) u_clk_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (clk_chain_n)
  );

  attn_sync #(
    .STAGES (3)
  ) u_cfg_sync (
    .clk      (cfg_clk),
    .async_in (cfg_rst_n),
    .sync_out (cfg_chain_n)
  );

  // SCAN BYPASS
  assign rst_sync_n = scan_mode ? rst_n : clk_chain_n;
  assign cfg_rst_sync_n = scan_mode ? cfg_rst_n : cfg_chain_n;

endmodule
