// Register port: cfg_clk side, four-phase crossing and clk side.
module attn_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,          // cfg_rst_sync_n
  input  logic        rst_pin_n,          // rst_n pin, unsynchronized
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk,
  input  logic        rst_n,              // rst_sync_n
  input  logic        st_kv_empty,
  input  logic        st_kv_misplaced_last,
  input  logic        st_kv_framing,
  input  logic        st_kv_short_half,
  input  logic        st_kv_nonfinite,
  input  logic        st_q_misplaced_last,
  input  logic        st_q_nonfinite,
  input  logic        st_scale_sat,
  input  logic        ev_step,
  input  logic        ev_token,
  input  logic        stall_next,
  input  logic [31:0] rot_cycles
);

  logic        cross_req;
  logic        cross_we;
  logic [2:0]  cross_index;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  // CFG_CLK SIDE
  attn_regs_cfg u_cfg (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .rst_pin_n   (rst_pin_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_index (cross_index),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  // CLK SIDE
  attn_regs_clk u_clk (
    .clk         (clk),
    .rst_n       (rst_n),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_index (cross_index),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .status_set  ({st_scale_sat, st_q_nonfinite, st_q_misplaced_last, st_kv_nonfinite,
                   st_kv_short_half, st_kv_framing, st_kv_misplaced_last, st_kv_empty}),
    .ev_step     (ev_step),
    .ev_token    (ev_token),
    .stall_next  (stall_next),
    .rot_cycles  (rot_cycles)
  );

endmodule
