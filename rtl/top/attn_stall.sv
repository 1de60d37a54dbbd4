// Stall causes combined into the next state of the stall flops.
module attn_stall (
  input  logic out_hold,
  input  logic kv_wait,
  input  logic next_wait,
  input  logic prev_done,
  output logic stall_next
);

  // The next-step cause waits for the previous step's output, so the last
  // step of a stream and a step whose queries depend on it cannot deadlock.
  assign stall_next = out_hold | kv_wait | (next_wait & prev_done);

endmodule
