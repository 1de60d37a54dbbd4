// Decode attention block for one KV head: eight query-head tiles under one top.
`ifdef ATTN_L32
`define ATTN_TILE attn_tile_l32
module colmar_attn_l32
`else
`define ATTN_TILE attn_tile
module colmar_attn
`endif
  import attn_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // KV FILL
  input  logic                   kv_tvalid,
  output logic                   kv_tready,
  input  logic [511:0]           kv_tdata,
  input  logic [17:0]            kv_tuser,
  input  logic                   kv_tlast,

  // QUERY AND NEW KEY
  input  logic                   q_tvalid,
  output logic                   q_tready,
  input  logic [255:0]           q_tdata,
  input  logic                   q_tlast,

  // OUTPUT
  output logic                   out_tvalid,
  input  logic                   out_tready,
  output logic [255:0]           out_tdata,
  output logic                   out_tlast,

  // KEY WRITEBACK
  output logic                   kwb_valid,
  input  logic                   kwb_ready,
  output logic [63:0]            kwb_data,
  output logic                   kwb_last,

  // REGISTER PORT
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic rst_sync_n;
  logic cfg_rst_sync_n;

  attn_reset_sync u_reset_sync (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (scan_mode),
    .rst_sync_n     (rst_sync_n),
    .cfg_rst_sync_n (cfg_rst_sync_n)
  );

  // STALL
  logic stall_next;
  logic out_hold;
  logic kv_wait;
  logic next_wait;
  logic prev_done;

  attn_stall u_stall (
    .out_hold   (out_hold),
    .kv_wait    (kv_wait),
    .next_wait  (next_wait),
    .prev_done  (prev_done),
    .stall_next (stall_next)
  );

  // KV FILL
  logic                st_kv_empty;
  logic                st_kv_misplaced_last;
  logic                st_kv_framing;
  logic                st_kv_short_half;
  logic                st_kv_nonfinite;
  logic [1:0]          k_full;
  logic [1:0]          v_full;
  logic [1:0][7:0]     half_n;
  logic [1:0]          half_end;
  logic [1:0]          k_release;
  logic [1:0]          v_release;
  logic [3:0]          k_read_bank;
  logic [7:0]          k_read_addr;
  logic [3:0]          v_read_bank;
  logic [7:0]          v_read_addr;
  logic                scale_read;
  logic [7:0]          scale_read_addr;
  logic [3:0]          k_merge_sel;
  logic [3:0]          v_merge_sel;
  logic [127:0]        k_read_data;
  logic [127:0]        v_read_data;
  logic [31:0]         scale_read_data;
  logic [3:0]          k_write_valid;
  logic [3:0][7:0]     k_write_addr;
  logic [3:0][127:0]   k_write_data;
  logic [3:0]          k_write_done;
  logic [3:0]          v_write_valid;
  logic [3:0][7:0]     v_write_addr;
  logic [3:0][127:0]   v_write_data;
  logic [3:0]          v_write_done;
  logic                scale_write_valid;
  logic [7:0]          scale_write_addr;
  logic [31:0]         scale_write_data;
  logic                scale_write_done;

  attn_fill u_fill (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .kv_tvalid            (kv_tvalid),
    .kv_tready            (kv_tready),
    .kv_tdata             (kv_tdata),
    .kv_tuser             (kv_tuser),
    .kv_tlast             (kv_tlast),
    .st_kv_empty          (st_kv_empty),
    .st_kv_misplaced_last (st_kv_misplaced_last),
    .st_kv_framing        (st_kv_framing),
    .st_kv_short_half     (st_kv_short_half),
    .st_kv_nonfinite      (st_kv_nonfinite),
    .k_full               (k_full),
    .v_full               (v_full),
    .half_n               (half_n),
    .half_end             (half_end),
    .k_release            (k_release),
    .v_release            (v_release),
    .k_read_bank          (k_read_bank),
    .v_read_bank          (v_read_bank),
    .k_write_valid        (k_write_valid),
    .k_write_addr         (k_write_addr),
    .k_write_data         (k_write_data),
    .k_write_done         (k_write_done),
    .v_write_valid        (v_write_valid),
    .v_write_addr         (v_write_addr),
    .v_write_data         (v_write_data),
    .v_write_done         (v_write_done),
    .scale_write_valid    (scale_write_valid),
    .scale_write_addr     (scale_write_addr),
    .scale_write_data     (scale_write_data),
    .scale_write_done     (scale_write_done)
  );

  // KV STORE
  attn_kv_store u_kv_store (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .stall_next        (stall_next),
    .scan_en           (scan_en),
    .k_read_bank       (k_read_bank),
    .k_read_addr       (k_read_addr),
    .v_read_bank       (v_read_bank),
    .v_read_addr       (v_read_addr),
    .scale_read        (scale_read),
    .scale_read_addr   (scale_read_addr),
    .k_merge_sel       (k_merge_sel),
    .v_merge_sel       (v_merge_sel),
    .k_read_data       (k_read_data),
    .v_read_data       (v_read_data),
    .scale_read_data   (scale_read_data),
    .k_write_valid     (k_write_valid),
    .k_write_addr      (k_write_addr),
    .k_write_data      (k_write_data),
    .k_write_done      (k_write_done),
    .v_write_valid     (v_write_valid),
    .v_write_addr      (v_write_addr),
    .v_write_data      (v_write_data),
    .v_write_done      (v_write_done),
    .scale_write_valid (scale_write_valid),
    .scale_write_addr  (scale_write_addr),
    .scale_write_data  (scale_write_data),
    .scale_write_done  (scale_write_done)
  );

  // ROTATION AND KEY WRITEBACK
  logic                           qrd_req;
  logic [$clog2(HEADS)-1:0]       qrd_head;
  logic [$clog2(QLOAD_BEATS)-1:0] qrd_beat;
  logic [2*BEAT_BITS-1:0]         qrd_data;
  logic [31:0]                    qrd_qf;
  logic                           q_ready;
  logic                           q_release;
  logic                           st_q_misplaced_last;
  logic                           st_q_nonfinite;
  logic                           st_scale_sat;
  logic [31:0]                    rot_cycles;

  attn_rotate u_rotate (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .q_tvalid            (q_tvalid),
    .q_tready            (q_tready),
    .q_tdata             (q_tdata),
    .q_tlast             (q_tlast),
    .kwb_valid           (kwb_valid),
    .kwb_ready           (kwb_ready),
    .kwb_data            (kwb_data),
    .kwb_last            (kwb_last),
    .qrd_req             (qrd_req),
    .qrd_head            (qrd_head),
    .qrd_beat            (qrd_beat),
    .qrd_data            (qrd_data),
    .qrd_qf              (qrd_qf),
    .q_ready             (q_ready),
    .q_release           (q_release),
    .st_q_misplaced_last (st_q_misplaced_last),
    .st_q_nonfinite      (st_q_nonfinite),
    .st_scale_sat        (st_scale_sat),
    .rot_cycles          (rot_cycles)
  );

  // FEEDER
  logic                 ev_token;
  logic                 step_fed;
  logic [BEAT_BITS-1:0] feed_k;
  logic [BEAT_BITS-1:0] feed_v;
  logic [15:0]          feed_kscale;
  logic [15:0]          feed_vscale;
  logic                 feed_kvalid;
  logic                 feed_kfirst;
  logic                 feed_klast;
  logic                 feed_vvalid;
  logic                 feed_vlast;
  logic [HEADS-1:0]     feed_qload;

  attn_feeder u_feeder (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .stall_next      (stall_next),
    .scan_en         (scan_en),
    .qrd_req         (qrd_req),
    .qrd_head        (qrd_head),
    .qrd_beat        (qrd_beat),
    .qrd_data        (qrd_data),
    .qrd_qf          (qrd_qf),
    .q_ready         (q_ready),
    .q_release       (q_release),
    .k_full          (k_full),
    .v_full          (v_full),
    .half_n          (half_n),
    .half_end        (half_end),
    .k_release       (k_release),
    .v_release       (v_release),
    .k_read_bank     (k_read_bank),
    .k_read_addr     (k_read_addr),
    .v_read_bank     (v_read_bank),
    .v_read_addr     (v_read_addr),
    .scale_read      (scale_read),
    .scale_read_addr (scale_read_addr),
    .k_merge_sel     (k_merge_sel),
    .v_merge_sel     (v_merge_sel),
    .k_read_data     (k_read_data),
    .v_read_data     (v_read_data),
    .scale_read_data (scale_read_data),
    .kv_wait         (kv_wait),
    .next_wait       (next_wait),
    .ev_token        (ev_token),
    .step_fed        (step_fed),
    .feed_k          (feed_k),
    .feed_v          (feed_v),
    .feed_kscale     (feed_kscale),
    .feed_vscale     (feed_vscale),
    .feed_kvalid     (feed_kvalid),
    .feed_kfirst     (feed_kfirst),
    .feed_klast      (feed_klast),
    .feed_vvalid     (feed_vvalid),
    .feed_vlast      (feed_vlast),
    .feed_qload      (feed_qload)
  );

  // BROADCAST STAGES
  logic [HEADS-1:0][BEAT_BITS-1:0] tile_bc_k;
  logic [HEADS-1:0][BEAT_BITS-1:0] tile_bc_v;
  logic [HEADS-1:0][15:0]          tile_bc_kscale;
  logic [HEADS-1:0][15:0]          tile_bc_vscale;
  logic [HEADS-1:0]                tile_bc_kvalid;
  logic [HEADS-1:0]                tile_bc_kfirst;
  logic [HEADS-1:0]                tile_bc_klast;
  logic [HEADS-1:0]                tile_bc_vvalid;
  logic [HEADS-1:0]                tile_bc_vlast;
  logic [HEADS-1:0]                tile_bc_qload;
  logic [HEADS-1:0]                tile_stall;
  logic [HEADS-1:0]                tile_rst_n;

  attn_bcast u_bcast (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .stall_next     (stall_next),
    .feed_k         (feed_k),
    .feed_v         (feed_v),
    .feed_kscale    (feed_kscale),
    .feed_vscale    (feed_vscale),
    .feed_kvalid    (feed_kvalid),
    .feed_kfirst    (feed_kfirst),
    .feed_klast     (feed_klast),
    .feed_vvalid    (feed_vvalid),
    .feed_vlast     (feed_vlast),
    .feed_qload     (feed_qload),
    .tile_bc_k      (tile_bc_k),
    .tile_bc_v      (tile_bc_v),
    .tile_bc_kscale (tile_bc_kscale),
    .tile_bc_vscale (tile_bc_vscale),
    .tile_bc_kvalid (tile_bc_kvalid),
    .tile_bc_kfirst (tile_bc_kfirst),
    .tile_bc_klast  (tile_bc_klast),
    .tile_bc_vvalid (tile_bc_vvalid),
    .tile_bc_vlast  (tile_bc_vlast),
    .tile_bc_qload  (tile_bc_qload),
    .tile_stall     (tile_stall),
    .tile_rst_n     (tile_rst_n)
  );

  // TILES
  // The instances are written out because the layout and the tile's own sign-off
  // find them by these names.
  logic [HEADS-1:0]      res_valid;
  logic [32*HEADS-1:0]   res_data;
  logic [HEADS-1:0]      res_last;

  `ATTN_TILE u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .stall     (tile_stall[0]),
    .bc_k      (tile_bc_k[0]),
    .bc_v      (tile_bc_v[0]),
    .bc_kscale (tile_bc_kscale[0]),
    .bc_vscale (tile_bc_vscale[0]),
    .bc_kvalid (tile_bc_kvalid[0]),
    .bc_kfirst (tile_bc_kfirst[0]),
    .bc_klast  (tile_bc_klast[0]),
    .bc_vvalid (tile_bc_vvalid[0]),
    .bc_vlast  (tile_bc_vlast[0]),
    .bc_qload  (tile_bc_qload[0]),
    .res_valid (res_valid[0]),
    .res_data  (res_data[32*0 +: 32]),
    .res_last  (res_last[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[TOP_CHAINS + 0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS + 0*TILE_CHAINS +: TILE_CHAINS])
  );

  `ATTN_TILE u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .stall     (tile_stall[1]),
    .bc_k      (tile_bc_k[1]),
    .bc_v      (tile_bc_v[1]),
    .bc_kscale (tile_bc_kscale[1]),
    .bc_vscale (tile_bc_vscale[1]),
    .bc_kvalid (tile_bc_kvalid[1]),
    .bc_kfirst (tile_bc_kfirst[1]),
    .bc_klast  (tile_bc_klast[1]),
    .bc_vvalid (tile_bc_vvalid[1]),
    .bc_vlast  (tile_bc_vlast[1]),
    .bc_qload  (tile_bc_qload[1]),
    .res_valid (res_valid[1]),
    .res_data  (res_data[32*1 +: 32]),
    .res_last  (res_last[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[TOP_CHAINS + 1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS + 1*TILE_CHAINS +: TILE_CHAINS])
  );

  `ATTN_TILE u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .stall     (tile_stall[2]),
    .bc_k      (tile_bc_k[2]),
    .bc_v      (tile_bc_v[2]),
    .bc_kscale (tile_bc_kscale[2]),
    .bc_vscale (tile_bc_vscale[2]),
    .bc_kvalid (tile_bc_kvalid[2]),
    .bc_kfirst (tile_bc_kfirst[2]),
    .bc_klast  (tile_bc_klast[2]),
    .bc_vvalid (tile_bc_vvalid[2]),
    .bc_vlast  (tile_bc_vlast[2]),
    .bc_qload  (tile_bc_qload[2]),
    .res_valid (res_valid[2]),
    .res_data  (res_data[32*2 +: 32]),
    .res_last  (res_last[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[TOP_CHAINS + 2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS + 2*TILE_CHAINS +: TILE_CHAINS])
  );

  `ATTN_TILE u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .stall     (tile_stall[3]),
    .bc_k      (tile_bc_k[3]),
    .bc_v      (tile_bc_v[3]),
    .bc_kscale (tile_bc_kscale[3]),
    .bc_vscale (tile_bc_vscale[3]),
    .bc_kvalid (tile_bc_kvalid[3]),
    .bc_kfirst (tile_bc_kfirst[3]),
    .bc_klast  (tile_bc_klast[3]),
    .bc_vvalid (tile_bc_vvalid[3]),
    .bc_vlast  (tile_bc_vlast[3]),
    .bc_qload  (tile_bc_qload[3]),
    .res_valid (res_valid[3]),
    .res_data  (res_data[32*3 +: 32]),
    .res_last  (res_last[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[TOP_CHAINS + 3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS + 3*TILE_CHAINS +: TILE_CHAINS])
  );

  `ATTN_TILE u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .stall     (tile_stall[4]),
    .bc_k      (tile_bc_k[4]),
    .bc_v      (tile_bc_v[4]),
    .bc_kscale (tile_bc_kscale[4]),
    .bc_vscale (tile_bc_vscale[4]),
    .bc_kvalid (tile_bc_kvalid[4]),
    .bc_kfirst (tile_bc_kfirst[4]),
    .bc_klast  (tile_bc_klast[4]),
    .bc_vvalid (tile_bc_vvalid[4]),
    .bc_vlast  (tile_bc_vlast[4]),
    .bc_qload  (tile_bc_qload[4]),
    .res_valid (res_valid[4]),
    .res_data  (res_data[32*4 +: 32]),
    .res_last  (res_last[4]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[TOP_CHAINS + 4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS + 4*TILE_CHAINS +: TILE_CHAINS])
  );

  `ATTN_TILE u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .stall     (tile_stall[5]),
    .bc_k      (tile_bc_k[5]),
    .bc_v      (tile_bc_v[5]),
    .bc_kscale (tile_bc_kscale[5]),
    .bc_vscale (tile_bc_vscale[5]),
    .bc_kvalid (tile_bc_kvalid[5]),
    .bc_kfirst (tile_bc_kfirst[5]),
    .bc_klast  (tile_bc_klast[5]),
    .bc_vvalid (tile_bc_vvalid[5]),
    .bc_vlast  (tile_bc_vlast[5]),
    .bc_qload  (tile_bc_qload[5]),
    .res_valid (res_valid[5]),
    .res_data  (res_data[32*5 +: 32]),
    .res_last  (res_last[5]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[TOP_CHAINS + 5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS + 5*TILE_CHAINS +: TILE_CHAINS])
  );

  `ATTN_TILE u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .stall     (tile_stall[6]),
    .bc_k      (tile_bc_k[6]),
    .bc_v      (tile_bc_v[6]),
    .bc_kscale (tile_bc_kscale[6]),
    .bc_vscale (tile_bc_vscale[6]),
    .bc_kvalid (tile_bc_kvalid[6]),
    .bc_kfirst (tile_bc_kfirst[6]),
    .bc_klast  (tile_bc_klast[6]),
    .bc_vvalid (tile_bc_vvalid[6]),
    .bc_vlast  (tile_bc_vlast[6]),
    .bc_qload  (tile_bc_qload[6]),
    .res_valid (res_valid[6]),
    .res_data  (res_data[32*6 +: 32]),
    .res_last  (res_last[6]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[TOP_CHAINS + 6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS + 6*TILE_CHAINS +: TILE_CHAINS])
  );

  `ATTN_TILE u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .stall     (tile_stall[7]),
    .bc_k      (tile_bc_k[7]),
    .bc_v      (tile_bc_v[7]),
    .bc_kscale (tile_bc_kscale[7]),
    .bc_vscale (tile_bc_vscale[7]),
    .bc_kvalid (tile_bc_kvalid[7]),
    .bc_kfirst (tile_bc_kfirst[7]),
    .bc_klast  (tile_bc_klast[7]),
    .bc_vvalid (tile_bc_vvalid[7]),
    .bc_vlast  (tile_bc_vlast[7]),
    .bc_qload  (tile_bc_qload[7]),
    .res_valid (res_valid[7]),
    .res_data  (res_data[32*7 +: 32]),
    .res_last  (res_last[7]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[TOP_CHAINS + 7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out  (scan_out[TOP_CHAINS + 7*TILE_CHAINS +: TILE_CHAINS])
  );

  // NORMALIZER AND OUTPUT
  logic                norm_valid;
  logic [16*HEADS-1:0] norm_data;
  logic                norm_last;
  logic                hdr_pulse;
  logic                ev_step;

  attn_norm u_norm (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .stall_next (stall_next),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .norm_valid (norm_valid),
    .norm_data  (norm_data),
    .norm_last  (norm_last),
    .hdr_pulse  (hdr_pulse)
  );

  attn_out u_out (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .stall_next (stall_next),
    .norm_valid (norm_valid),
    .norm_data  (norm_data),
    .norm_last  (norm_last),
    .hdr_pulse  (hdr_pulse),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .out_hold   (out_hold),
    .prev_done  (prev_done),
    .ev_step    (ev_step)
  );

  // REGISTER PORT
  attn_regs u_regs (
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_rst_sync_n),
    .rst_pin_n            (rst_n),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .st_kv_empty          (st_kv_empty),
    .st_kv_misplaced_last (st_kv_misplaced_last),
    .st_kv_framing        (st_kv_framing),
    .st_kv_short_half     (st_kv_short_half),
    .st_kv_nonfinite      (st_kv_nonfinite),
    .st_q_misplaced_last  (st_q_misplaced_last),
    .st_q_nonfinite       (st_q_nonfinite),
    .st_scale_sat         (st_scale_sat),
    .ev_step              (ev_step),
    .ev_token             (ev_token),
    .stall_next           (stall_next),
    .rot_cycles           (rot_cycles)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout; the RTL ties their outputs low.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
