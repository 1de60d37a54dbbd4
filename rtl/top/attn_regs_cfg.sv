// Register port on the cfg_clk side, with the request half of the clock crossing.
module attn_regs_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_pin_n,        // rst_n pin, for the clk_in_reset flag
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cross_req,        // four-phase request to the clk side
  output logic        cross_we,
  output logic [2:0]  cross_index,      // cfg_addr[4:2] of a clk register
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,        // four-phase acknowledge from the clk side
  input  logic [31:0] cross_rdata       // read-data holding register of the clk side
);

  localparam logic [31:0] ID_VALUE = 32'hC0A7_0001;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_WAIT_IDLE,
    PORT_WAIT_ACK,
    PORT_ACK
  } port_state_t;

  // CROSSING SYNCHRONIZERS
  logic ack_sync;
  logic rst_pin_sync_n;
  logic clk_in_reset;

  attn_sync u_ack_sync (
    .clk      (cfg_clk),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  attn_sync u_rst_sync (
    .clk      (cfg_clk),
    .async_in (rst_pin_n),
    .sync_out (rst_pin_sync_n)
  );

  assign clk_in_reset = !rst_pin_sync_n;

  // REQUEST REGISTERS
  // These have no reset and are written only when a request is taken, so a clk write
  // that was taken before a cfg_clk reset still reads stable fields.
  port_state_t state;
  logic        take;
  logic [15:2] addr_q;

  assign take = state == PORT_IDLE && cfg_req;

  always_ff @(posedge cfg_clk) begin
    if (take) begin
      cross_we <= cfg_we;
      addr_q <= cfg_addr[15:2];
      cross_wdata <= cfg_wdata;
    end
  end

  assign cross_index = addr_q[4:2];

  // ADDRESS DECODE
  logic is_id;
  logic is_cfg_status;
  logic is_cfg_scratch;
  logic is_clk_reg;

  assign is_id = addr_q[15:2] == 14'h0000;
  assign is_cfg_status = addr_q[15:2] == 14'h0001;
  assign is_cfg_scratch = addr_q[15:2] == 14'h0002;
  assign is_clk_reg = addr_q[15:5] == 11'h008 && addr_q[4:2] != 3'd3;

  // PORT SEQUENCE
  logic launch;
  logic abort;
  logic finish;
  logic local_answer;

  assign local_answer = state == PORT_DECODE && !is_clk_reg;
  assign launch = (state == PORT_DECODE || state == PORT_WAIT_IDLE) && is_clk_reg
                  && !clk_in_reset && !ack_sync;
  assign abort = ((state == PORT_DECODE || state == PORT_WAIT_IDLE) && is_clk_reg && clk_in_reset)
                 || (state == PORT_WAIT_ACK && clk_in_reset);
  assign finish = state == PORT_WAIT_ACK && !clk_in_reset && ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= PORT_IDLE;
      cross_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= local_answer || abort || finish;
      if (launch) begin
        cross_req <= 1'b1;
      end else if (abort || finish) begin
        cross_req <= 1'b0;
      end
      case (state)
        PORT_IDLE: begin
          if (cfg_req) begin
            state <= PORT_DECODE;
          end
        end
        PORT_DECODE, PORT_WAIT_IDLE: begin
          if (local_answer || abort) begin
            state <= PORT_ACK;
          end else if (launch) begin
            state <= PORT_WAIT_ACK;
          end else begin
            state <= PORT_WAIT_IDLE;
          end
        end
        PORT_WAIT_ACK: begin
          if (abort || finish) begin
            state <= PORT_ACK;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // CFG_CLK REGISTERS
  logic        aborted;
  logic        overrun;
  logic [31:0] cfg_scratch;
  logic        local_write;
  logic        overrun_set;

  assign local_write = local_answer && cross_we;
  assign overrun_set = cfg_req && state != PORT_IDLE;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aborted <= 1'b0;
      overrun <= 1'b0;
      cfg_scratch <= '0;
    end else begin
      if (abort) begin
        aborted <= 1'b1;
      end else if (local_write && is_cfg_status && cross_wdata[0]) begin
        aborted <= 1'b0;
      end
      if (overrun_set) begin
        overrun <= 1'b1;
      end else if (local_write && is_cfg_status && cross_wdata[1]) begin
        overrun <= 1'b0;
      end
      if (local_write && is_cfg_scratch) begin
        cfg_scratch <= cross_wdata;
      end
    end
  end

  // READ DATA
  // cfg_rdata is 0 outside the acknowledge and for every write.
  logic [31:0] local_rdata;

  always_comb begin
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_cfg_status) begin
      local_rdata = {23'd0, clk_in_reset, 6'd0, overrun, aborted};
    end else if (is_cfg_scratch) begin
      local_rdata = cfg_scratch;
    end else begin
      local_rdata = '0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (local_answer && !cross_we) begin
      cfg_rdata <= local_rdata;
    end else if (finish && !cross_we) begin
      cfg_rdata <= cross_rdata;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
