// Query codes and score factor of the current step.
module tile_query
  import attn_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_q,
  input  logic                           advance,
  input  logic                           scan_en,
  input  logic                           qload,
  input  logic [BEAT_BITS-1:0]           k_beat,
  input  logic [BEAT_BITS-1:0]           v_beat,
  input  logic [15:0]                    kscale,
  input  logic [15:0]                    vscale,
  input  logic [$clog2(TOKEN_BEATS)-1:0] kbeat,
  output logic [8*LANES-1:0]             q_cur,        // query bytes of the K beat in the pin registers
  output logic [31:0]                    qf,
  output logic                           qload_idle    // no load is half done
);

  localparam int BEAT_IDX_W = $clog2(QLOAD_BEATS);

  logic [BEAT_IDX_W-1:0] qbeat;
  logic [8*LANES-1:0]    slot [QLOAD_BEATS];

  // LOAD BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      qbeat <= '0;
    end else if (advance && qload) begin
      qbeat <= (qbeat == BEAT_IDX_W'(QLOAD_BEATS - 1)) ? '0 : qbeat + 1'b1;
    end
  end

  assign qload_idle = (qbeat == '0);

  // SLOTS
  // Load beat j holds exactly the bytes that K beat j multiplies, so each
  // slot is written by one load beat and read by one K beat.
  for (genvar j = 0; j < QLOAD_BEATS; j++) begin : g_slot
    logic slot_clk;

    attn_icg u_icg (
      .clk         (clk),
      .enable      (advance && qload && qbeat == BEAT_IDX_W'(j)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [8*LANES-1:0] slot_bytes;

    always_ff @(posedge slot_clk) begin
      slot_bytes <= {v_beat, k_beat};
    end

    assign slot[j] = slot_bytes;

    if (j == 0) begin : g_qf
      always_ff @(posedge slot_clk) begin
        qf <= {vscale, kscale};
      end
    end
  end

  assign q_cur = slot[kbeat];

endmodule
