// Queue of token weights between the score pipeline and the value stage.
module tile_queue (
  input  logic               clk,
  input  logic               rst_q,
  input  logic               advance,
  input  logic               push,
  input  logic signed [27:0] push_w,
  input  logic [5:0]         push_shift,
  input  logic               push_first,
  input  logic               push_last,
  input  logic               v_start,      // V beat 0 of a token is accumulated this cycle
  input  logic               token_done,   // the token's last V beat is accumulated this cycle
  output logic               token_valid,
  output logic signed [27:0] token_w,
  output logic [5:0]         token_shift,
  output logic               token_first,
  output logic               token_last
);

  localparam int DEPTH   = 4;
  localparam int ENTRY_W = 36;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;
  logic [2:0]         count;
  logic               load;

  // The weight of the token in the value stage sits in its own register,
  // loaded before the token's first V beat, so the accumulators never wait
  // on the queue's read mux.
  assign load = (!token_valid || token_done) && count != 3'd0;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      token_valid <= 1'b0;
    end else if (advance) begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (load) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count       <= count + 3'(push) - 3'(load);
      token_valid <= load || (token_valid && !token_done);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (advance && push) begin
      entry[write_ptr] <= {push_w, push_shift, push_first, push_last};
    end
  end

  // The shift and the clear flag drive the whole accumulator ring, so they
  // are zero whenever no token is loaded, and the ring needs no gating of
  // its own for the turns that only move the groups.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      token_shift <= '0;
      token_first <= 1'b0;
    end else if (advance && load) begin
      {token_shift, token_first} <= entry[read_ptr][7:1];
    end else if (advance && token_done) begin
      token_shift <= '0;
      token_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && load) begin
      token_w    <= entry[read_ptr][35:8];
      token_last <= entry[read_ptr][0];
    end
  end

  // QUEUE CHECKS
  // A random start can leave the reset flops giving a false release for a few
  // edges, so the checks wait for RESET_FLOPS asserted edges in a row. The guard
  // is a bit, which starts at 0 without giving synthesis a start value.
  localparam int RESET_FLOPS = 5;    // flops without reset from the pin to rst_q
  bit [2:0] reset_edges;
  bit       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      if (reset_edges == 3'(RESET_FLOPS - 1)) begin
        checks_armed <= 1'b1;
      end else begin
        reset_edges <= reset_edges + 3'd1;
      end
    end else begin
      reset_edges <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_q && advance) begin
      assert (!(push && count == 3'(DEPTH)))
        else $error("tile_queue: weight queue overflow");
      assert (!(v_start && !token_valid))
        else $error("tile_queue: V beat 0 arrived before its weight");
    end
  end

endmodule
