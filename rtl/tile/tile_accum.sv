// Value accumulators, one group of lanes for each V beat of a token.
module tile_accum
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_q,
  input  logic                   advance,
  input  logic                   scan_en,
  input  logic                   vvalid,
  input  logic                   vlast,
  input  logic [BEAT_BITS-1:0]   v_beat,
  input  logic                   cur_valid,
  input  logic signed [27:0]     cur_w,
  input  logic [5:0]             cur_shift,
  input  logic                   cur_first,
  input  logic                   cur_last,
  output logic                   v_start,
  output logic                   token_done,
  output logic                   step_done,     // the step's last V beat is accumulated at this edge
  input  logic                   read_active,
  input  logic [6:0]             read_index,
  output logic [ACC_W-1:0]       read_word
);

  localparam int BEAT_IDX_W = $clog2(TOKEN_BEATS);
  localparam int LANE_IDX_W = $clog2(LANES);

  // V BEAT INDEX
  logic [BEAT_IDX_W-1:0] vbeat;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      vbeat <= '0;
    end else if (advance && vvalid) begin
      vbeat <= (vbeat == BEAT_IDX_W'(TOKEN_BEATS - 1)) ? '0 : vbeat + 1'b1;
    end
  end

  assign v_start    = vvalid && vbeat == '0;
  assign token_done = advance && vvalid && vbeat == BEAT_IDX_W'(TOKEN_BEATS - 1);
  assign step_done  = token_done && vlast;

  // READ SELECT
  logic [BEAT_IDX_W-1:0] group_sel;
  logic [LANE_IDX_W-1:0] lane_sel;

  assign group_sel = read_active ? read_index[6:LANE_IDX_W] : vbeat;
  assign lane_sel  = read_index[LANE_IDX_W-1:0];

  // UPDATE
  logic [ACC_W-1:0] acc      [TOKEN_BEATS][LANES];
  logic [ACC_W-1:0] acc_read [LANES];
  logic [ACC_W-1:0] acc_next [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      acc_read[l] = acc[group_sel][l];
      if (cur_first) begin
        acc_next[l] = ACC_W'($signed(cur_w) * $signed(v_beat[4*l +: 4]));
      end else begin
        acc_next[l] = ACC_W'($signed(acc_read[l]) >>> cur_shift)
                    + ACC_W'($signed(cur_w) * $signed(v_beat[4*l +: 4]));
      end
    end
  end

  // ACCUMULATOR GROUPS
  for (genvar g = 0; g < TOKEN_BEATS; g++) begin : g_group
    logic group_clk;

    attn_icg u_icg (
      .clk         (clk),
      .enable      (advance && vvalid && vbeat == BEAT_IDX_W'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [ACC_W-1:0] group_acc [LANES];

    always_ff @(posedge group_clk) begin
      for (int l = 0; l < LANES; l++) begin
        group_acc[l] <= acc_next[l];
      end
    end

    assign acc[g] = group_acc;
  end

  // DRAIN READ
  assign read_word = acc_read[lane_sel];

  // VALUE STAGE CHECKS
  always_ff @(posedge clk) begin
    if (rst_q && advance && vvalid) begin
      assert (!read_active)
        else $error("tile_accum: V beat arrived while the drain still reads the accumulators");
      assert (!(v_start && cur_valid && vlast != cur_last))
        else $error("tile_accum: V and K disagree on the step's last token");
    end
  end

endmodule
