// Single-port 256x32 SRAM with its read data captured in a flop.
module attn_sram_256x32 (
  input  logic        clk,
  input  logic        ce,           // access this cycle
  input  logic        we,           // write when ce is 1
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic        capture,      // take the macro output into rdata this cycle
  input  logic        test_enable,  // scan_en
  output logic [31:0] rdata
);

  logic [31:0] macro_out;

  // MACRO CLOCK
  // The macro's clock pin draws its power on every edge, so it is clocked
  // only in cycles that access it.
  logic macro_clk;

  attn_icg u_macro_icg (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_out)
  );

  // READ CAPTURE
  logic capture_clk;

  attn_icg u_capture_icg (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_out;
  end

endmodule
