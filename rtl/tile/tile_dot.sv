// Dot product of the query with each token's key codes.
module tile_dot
  import attn_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_q,
  input  logic                           advance,
  input  logic                           scan_en,
  input  logic                           kvalid,
  input  logic                           kfirst,
  input  logic                           klast,
  input  logic [$clog2(TOKEN_BEATS)-1:0] k_index,
  input  logic [BEAT_BITS-1:0]           k_beat,
  input  logic [15:0]                    kscale,
  input  logic [15:0]                    vscale,
  input  logic [8*LANES-1:0]             q_bytes,
  output logic                           dot_valid,
  output logic signed [17:0]             dot_value,
  output logic [15:0]                    dot_kscale,
  output logic [15:0]                    dot_vscale,
  output logic                           dot_first,
  output logic                           dot_last
);

  localparam int BEAT_IDX_W = $clog2(TOKEN_BEATS);
  localparam int PAIRS      = LANES / 2;
  localparam int QUADS      = LANES / 8;

  logic beat_first;
  logic beat_final;

  assign beat_first = (k_index == '0);
  assign beat_final = (k_index == BEAT_IDX_W'(TOKEN_BEATS - 1));

  // STAGE VALIDS
  logic p1_valid, p1_first, p1_final;
  logic p2_valid, p2_first, p2_final;
  logic p3_valid, p3_final;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= kvalid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // PAIR PRODUCTS
  logic               p1_clk;
  logic signed [12:0] pair [PAIRS];

  attn_icg u_icg_p1 (
    .clk         (clk),
    .enable      (advance && kvalid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      pair[i] <= 13'($signed(q_bytes[16*i +: 8]) * $signed(k_beat[8*i +: 4]))
               + 13'($signed(q_bytes[16*i+8 +: 8]) * $signed(k_beat[8*i+4 +: 4]));
    end
    p1_first <= beat_first;
    p1_final <= beat_final;
  end

  // QUAD SUMS
  logic               p2_clk;
  logic signed [14:0] quad [QUADS];

  attn_icg u_icg_p2 (
    .clk         (clk),
    .enable      (advance && p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    for (int j = 0; j < QUADS; j++) begin
      quad[j] <= 15'(pair[4*j]) + 15'(pair[4*j+1]) + 15'(pair[4*j+2]) + 15'(pair[4*j+3]);
    end
    p2_first <= p1_first;
    p2_final <= p1_final;
  end

  // TOKEN SUM
  logic               p3_clk;
  logic signed [17:0] beat_sum;
  logic signed [17:0] dot;

  always_comb begin
    beat_sum = '0;
    for (int j = 0; j < QUADS; j++) begin
      beat_sum = beat_sum + 18'(quad[j]);
    end
  end

  attn_icg u_icg_p3 (
    .clk         (clk),
    .enable      (advance && p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    dot      <= (p2_first ? 18'sd0 : dot) + beat_sum;
    p3_final <= p2_final;
  end

  // TOKEN SCALES
  // The scales come with K beat 0 and are copied again on the last beat,
  // because the next token's beat 0 arrives before this token's sum is done.
  logic        first_clk;
  logic        final_clk;
  logic [15:0] beat0_kscale;
  logic [15:0] beat0_vscale;
  logic        beat0_first;

  attn_icg u_icg_first (
    .clk         (clk),
    .enable      (advance && kvalid && beat_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  attn_icg u_icg_final (
    .clk         (clk),
    .enable      (advance && kvalid && beat_final),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge first_clk) begin
    beat0_kscale <= kscale;
    beat0_vscale <= vscale;
    beat0_first  <= kfirst;
  end

  always_ff @(posedge final_clk) begin
    dot_kscale <= beat0_kscale;
    dot_vscale <= beat0_vscale;
    dot_first  <= beat0_first;
    dot_last   <= klast;
  end

  assign dot_valid = p3_valid && p3_final;
  assign dot_value     = dot;

endmodule
