// AXI4-Stream rules at one port of the block under test.
module attn_stream_check #(
  parameter int    WIDTH      = 1,
  parameter bit    DUT_SOURCE = 1'b1,      // the block drives valid and data
  parameter string NAME       = "stream"
) (
  input  logic             clk,
  input  logic             judge,          // outputs are defined and the port is out of reset
  input  logic             quiet,          // the logic behind the port is in reset
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               errors
);

  int               error_count = 0;
  bit               held = 1'b0;
  bit               held_judge = 1'b0;
  logic [WIDTH-1:0] held_data = '0;

  assign errors = error_count;

  function automatic void fail(input string message);
    if (error_count < 4)
      $display("BENCH FAIL %s: %s at %0t", NAME, message, $time);
    error_count++;
  endfunction

  always @(posedge clk) begin : rules
    logic driven;

    driven = DUT_SOURCE ? valid : ready;

    if (quiet && driven !== 1'b0)
      fail(DUT_SOURCE ? "valid is not 0 while in reset" : "ready is not 0 while in reset");
    else if (judge && driven !== 1'b0 && driven !== 1'b1)
      fail(DUT_SOURCE ? "valid is unknown" : "ready is unknown");

    if (DUT_SOURCE && judge && held_judge && held) begin
      if (valid !== 1'b1)
        fail("valid fell before the beat moved");
      else if (data !== held_data)
        fail("data changed before the beat moved");
    end

    held_judge = judge;
    held = (valid === 1'b1) && (ready !== 1'b1);
    held_data = data;
  end

endmodule
