// Broadcast register stage of each tile column with the stall and reset flops of its tiles.
module attn_bcast
  import attn_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           stall_next,

  // FROM THE FEEDER
  input  logic [BEAT_BITS-1:0]           feed_k,
  input  logic [BEAT_BITS-1:0]           feed_v,
  input  logic [15:0]                    feed_kscale,
  input  logic [15:0]                    feed_vscale,
  input  logic                           feed_kvalid,
  input  logic                           feed_kfirst,
  input  logic                           feed_klast,
  input  logic                           feed_vvalid,
  input  logic                           feed_vlast,
  input  logic [HEADS-1:0]               feed_qload,

  // TILE PINS
  output logic [HEADS-1:0][BEAT_BITS-1:0] tile_bc_k,
  output logic [HEADS-1:0][BEAT_BITS-1:0] tile_bc_v,
  output logic [HEADS-1:0][15:0]          tile_bc_kscale,
  output logic [HEADS-1:0][15:0]          tile_bc_vscale,
  output logic [HEADS-1:0]                tile_bc_kvalid,
  output logic [HEADS-1:0]                tile_bc_kfirst,
  output logic [HEADS-1:0]                tile_bc_klast,
  output logic [HEADS-1:0]                tile_bc_vvalid,
  output logic [HEADS-1:0]                tile_bc_vlast,
  output logic [HEADS-1:0]                tile_bc_qload,
  output logic [HEADS-1:0]                tile_stall,
  output logic [HEADS-1:0]                tile_rst_n
);

  localparam int COLUMNS = HEADS / 2;

  // Column c feeds north tile c and south tile c + COLUMNS. Every column has
  // the same single stage, so all tiles see the schedule in the same cycle.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    logic                 column_stall;
    logic [BEAT_BITS-1:0] k;
    logic [BEAT_BITS-1:0] v;
    logic [15:0]          kscale;
    logic [15:0]          vscale;
    logic                 kvalid;
    logic                 kfirst;
    logic                 klast;
    logic                 vvalid;
    logic                 vlast;
    logic [1:0]           qload;
    logic [1:0]           stall_pins;       // south, north
    logic [1:0]           reset_pins;

    // STALL AND RESET FLOPS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_stall <= 1'b0;
      end else begin
        column_stall <= stall_next;
      end
    end

    always_ff @(posedge clk) begin
      stall_pins <= {2{stall_next}};
      reset_pins <= {2{rst_n}};
    end

    // COLUMN STAGE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kvalid <= 1'b0;
        kfirst <= 1'b0;
        klast <= 1'b0;
        vvalid <= 1'b0;
        vlast <= 1'b0;
        qload <= '0;
      end else if (!column_stall) begin
        kvalid <= feed_kvalid;
        kfirst <= feed_kfirst;
        klast <= feed_klast;
        vvalid <= feed_vvalid;
        vlast <= feed_vlast;
        qload <= {feed_qload[SOUTH], feed_qload[NORTH]};
      end
    end

    always_ff @(posedge clk) begin
      if (!column_stall) begin
        if (feed_kvalid || feed_qload[NORTH] || feed_qload[SOUTH]) begin
          k <= feed_k;
          kscale <= feed_kscale;
          vscale <= feed_vscale;
        end
        if (feed_vvalid || feed_qload[NORTH] || feed_qload[SOUTH]) begin
          v <= feed_v;
        end
      end
    end

    // TILE PINS
    assign tile_bc_k[NORTH] = k;
    assign tile_bc_k[SOUTH] = k;
    assign tile_bc_v[NORTH] = v;
    assign tile_bc_v[SOUTH] = v;
    assign tile_bc_kscale[NORTH] = kscale;
    assign tile_bc_kscale[SOUTH] = kscale;
    assign tile_bc_vscale[NORTH] = vscale;
    assign tile_bc_vscale[SOUTH] = vscale;
    assign tile_bc_kvalid[NORTH] = kvalid;
    assign tile_bc_kvalid[SOUTH] = kvalid;
    assign tile_bc_kfirst[NORTH] = kfirst;
    assign tile_bc_kfirst[SOUTH] = kfirst;
    assign tile_bc_klast[NORTH] = klast;
    assign tile_bc_klast[SOUTH] = klast;
    assign tile_bc_vvalid[NORTH] = vvalid;
    assign tile_bc_vvalid[SOUTH] = vvalid;
    assign tile_bc_vlast[NORTH] = vlast;
    assign tile_bc_vlast[SOUTH] = vlast;
    assign tile_bc_qload[NORTH] = qload[0];
    assign tile_bc_qload[SOUTH] = qload[1];
    assign tile_stall[NORTH] = stall_pins[0];
    assign tile_stall[SOUTH] = stall_pins[1];
    assign tile_rst_n[NORTH] = reset_pins[0];
    assign tile_rst_n[SOUTH] = reset_pins[1];
  end

endmodule
