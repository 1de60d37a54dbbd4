// Output normalizer: eight lanes in lockstep, one per head.
module attn_norm
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall_next,
  input  logic [HEADS-1:0]     res_valid,
  input  logic [32*HEADS-1:0]  res_data,      // tile h at [32h+31:32h]
  input  logic [HEADS-1:0]     res_last,
  output logic                 norm_valid,
  output logic [16*HEADS-1:0]  norm_data,     // head h at [16h+15:16h]
  output logic                 norm_last,
  output logic                 hdr_pulse
);

  logic [HEADS-1:0] lane_header;
  logic [HEADS-1:0] lane_valid;
  logic [HEADS-1:0] lane_last;

  // LANES
  for (genvar h = 0; h < HEADS; h++) begin : g_lane
    attn_norm_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .stall_next     (stall_next),
      .res_valid      (res_valid[h]),
      .res_data       (res_data[32*h +: 32]),
      .res_last       (res_last[h]),
      .header_arrival (lane_header[h]),
      .norm_valid     (lane_valid[h]),
      .norm_data      (norm_data[16*h +: 16]),
      .norm_last      (lane_last[h])
    );
  end

  // LOCKSTEP OUTPUT
  // Lane 0 speaks for all, because every tile sends its results in the same cycles.
  assign norm_valid = lane_valid[0];
  assign norm_last = lane_last[0];
  assign hdr_pulse = lane_header[0];

  // A random start can leave the reset flops giving a false release for a few
  // edges, so the checks wait for RESET_FLOPS asserted edges in a row. The guard
  // is a bit, which starts at 0 without giving synthesis a start value.
  localparam int RESET_FLOPS = 3;    // flops without reset from the pin to rst_n
  bit [2:0] reset_edges;
  bit       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    if (checks_armed && rst_n) begin
      assert (lane_valid == '0 || lane_valid == '1)
        else $error("normalizer lanes left lockstep");
      assert (lane_header == '0 || lane_header == '1)
        else $error("tile headers arrived in different cycles");
      assert (!norm_valid || lane_last == '0 || lane_last == '1)
        else $error("tiles ended their results in different cycles");
    end
  end

endmodule
