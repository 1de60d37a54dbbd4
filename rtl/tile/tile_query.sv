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
  input  logic                           kvalid,
  output logic [8*LANES-1:0]             q_bytes,        // query bytes of the K beat in the pin registers
  output logic [31:0]                    qf,
  output logic                           qload_idle    // no load is half done
);

  localparam int BEAT_IDX_W = $clog2(QLOAD_BEATS);

  logic [BEAT_IDX_W-1:0] load_index;
  logic [8*LANES-1:0]    slot [QLOAD_BEATS];

  // LOAD BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      load_index <= '0;
    end else if (advance && qload) begin
      load_index <= (load_index == BEAT_IDX_W'(QLOAD_BEATS - 1)) ? '0 : load_index + 1'b1;
    end
  end

  assign qload_idle = (load_index == '0);

  // SLOTS
  // Load beat j carries exactly the bytes that K beat j multiplies. The slots
  // turn once per load beat and once per K beat, so slot 0 always holds the
  // bytes of the K beat in the pin registers and no read mux is needed.
  logic turn;

  assign turn = advance && (qload || kvalid);

  for (genvar j = 0; j < QLOAD_BEATS; j++) begin : g_slot
    logic               slot_clk;
    logic [8*LANES-1:0] slot_bytes;

    attn_icg u_icg (
      .clk         (clk),
      .enable      (turn),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (j == QLOAD_BEATS - 1) begin : g_entry
      always_ff @(posedge slot_clk) begin
        slot_bytes <= qload ? {v_beat, k_beat} : slot[0];
      end
    end else begin : g_next
      always_ff @(posedge slot_clk) begin
        slot_bytes <= slot[j + 1];
      end
    end

    assign slot[j] = slot_bytes;
  end

  assign q_bytes = slot[0];

  // SCORE FACTOR
  logic factor_clk;

  attn_icg u_icg_factor (
    .clk         (clk),
    .enable      (advance && qload && qload_idle),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    qf <= {vscale, kscale};
  end

endmodule
