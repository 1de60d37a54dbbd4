// Key writeback port with a buffer for one step's quantized key.
module attn_kwb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CODES FROM THE QUANTIZER
  input  logic        key_we,
  input  logic [1:0]  key_pair,
  input  logic        key_half,
  input  logic [63:0] key_codes,      // beat 2p half in [31:0], beat 2p+1 half in [63:32]
  input  logic        key_commit,     // the step's key is complete
  input  logic [15:0] key_scale,
  output logic        kwb_free,

  // WRITEBACK PORT
  output logic        kwb_valid,
  input  logic        kwb_ready,
  output logic [63:0] kwb_data,
  output logic        kwb_last
);

  logic [3:0]  beat;
  logic [15:0] scale;
  logic [7:0][63:0] codes;

  // BEAT BUFFER
  for (genvar b = 0; b < 8; b++) begin : g_beat
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic half_clk;

      attn_icg u_icg (
        .clk         (clk),
        .enable      (key_we && key_pair == 2'(b / 2) && key_half == 1'(h)),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        codes[b][32*h +: 32] <= key_codes[32 * (b % 2) +: 32];
      end
    end
  end

  logic scale_clk;

  attn_icg u_scale_icg (
    .clk         (clk),
    .enable      (key_commit),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= key_scale;
  end

  // PORT
  // The port is driven from flops: each handshake loads the next beat.
  logic [63:0] next_data;

  assign next_data = (beat == 4'd8) ? {48'd0, scale} : codes[beat[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kwb_valid <= 1'b0;
      kwb_last  <= 1'b0;
      beat      <= '0;
    end else if (key_commit) begin
      kwb_valid <= 1'b1;
      kwb_last  <= 1'b0;
      beat      <= 4'd1;
    end else if (kwb_valid && kwb_ready) begin
      kwb_valid <= !kwb_last;
      kwb_last  <= beat == 4'd8;
      beat      <= beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (key_commit) begin
      kwb_data <= codes[0];
    end else if (kwb_valid && kwb_ready) begin
      kwb_data <= next_data;
    end
  end

  assign kwb_free = !kwb_valid;

endmodule
