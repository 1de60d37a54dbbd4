// Register port on the clk side: status, counters and the acknowledge half of the crossing.
module attn_regs_clk
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [2:0]  cross_index,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  input  logic [7:0]  status_set,     // STATUS bits, one pulse a set
  input  logic        ev_step,
  input  logic        ev_token,
  input  logic        stall_next,
  input  logic [31:0] rot_cycles
);

  localparam logic [2:0] INDEX_SCRATCH      = 3'd0;
  localparam logic [2:0] INDEX_STATUS       = 3'd1;
  localparam logic [2:0] INDEX_LANES        = 3'd2;
  localparam logic [2:0] INDEX_STEPS        = 3'd4;
  localparam logic [2:0] INDEX_TOKENS       = 3'd5;
  localparam logic [2:0] INDEX_STALL_CYCLES = 3'd6;
  localparam logic [2:0] INDEX_ROT_CYCLES   = 3'd7;

  // REQUEST SYNCHRONIZER
  logic req_sync;
  logic take;

  attn_sync u_req_sync (
    .clk      (clk),
    .async_in (cross_req),
    .sync_out (req_sync)
  );

  // The request fields are stable while req_sync is 1, so they are read here directly.
  // Nothing is taken in reset, so the holding register keeps the data of an access whose
  // acknowledge may still cross.
  assign take = rst_n && req_sync && !cross_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else if (take) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  // REGISTERS
  logic        write_scratch;
  logic        write_status;
  logic [31:0] scratch;
  logic [7:0]  status;

  assign write_scratch = take && cross_we && cross_index == INDEX_SCRATCH;
  assign write_status = take && cross_we && cross_index == INDEX_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      status <= '0;
    end else begin
      if (write_scratch) begin
        scratch <= cross_wdata;
      end
      if (write_status) begin
        status <= (status & ~cross_wdata[7:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
    end
  end

  // COUNTERS
  logic        stall;
  logic [31:0] steps;
  logic [31:0] tokens;
  logic [31:0] stall_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      steps <= '0;
      tokens <= '0;
      stall_cycles <= '0;
    end else begin
      stall <= stall_next;
      if (ev_step) begin
        steps <= steps + 32'd1;
      end
      if (ev_token) begin
        tokens <= tokens + 32'd1;
      end
      if (stall) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
    end
  end

  // READ-DATA HOLDING REGISTER
  // No reset, and loaded only when a read is taken, so a counter is read as a snapshot
  // and a reset of either domain never changes what the cfg_clk side may still load.
  logic [31:0] read_value;

  always_comb begin
    case (cross_index)
      INDEX_SCRATCH:      read_value = scratch;
      INDEX_STATUS:       read_value = {24'd0, status};
      INDEX_LANES:        read_value = LANES;
      INDEX_STEPS:        read_value = steps;
      INDEX_TOKENS:       read_value = tokens;
      INDEX_STALL_CYCLES: read_value = stall_cycles;
      INDEX_ROT_CYCLES:   read_value = rot_cycles;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take && !cross_we) begin
      cross_rdata <= read_value;
    end
  end

endmodule
