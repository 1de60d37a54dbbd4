// Attention tile that scores one query head and accumulates its values.
`ifdef ATTN_L32
module attn_tile_l32
`else
module attn_tile
`endif
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stall,
  input  logic [BEAT_BITS-1:0]   bc_k,
  input  logic [BEAT_BITS-1:0]   bc_v,
  input  logic [15:0]            bc_kscale,
  input  logic [15:0]            bc_vscale,
  input  logic                   bc_kvalid,
  input  logic                   bc_kfirst,
  input  logic                   bc_klast,
  input  logic                   bc_vvalid,
  input  logic                   bc_vlast,
  input  logic                   bc_qload,
  output logic                   res_valid,
  output logic [31:0]            res_data,
  output logic                   res_last,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int BEAT_IDX_W = $clog2(TOKEN_BEATS);

  // PIN REGISTERS
  logic                 rst_q;
  logic                 stall_q;
  logic                 advance;
  logic                 in_clk;
  logic [BEAT_BITS-1:0] k_q;
  logic [BEAT_BITS-1:0] v_q;
  logic [15:0]          kscale_q;
  logic [15:0]          vscale_q;
  logic                 kfirst_q;
  logic                 klast_q;
  logic                 vlast_q;
  logic                 kvalid_q;
  logic                 vvalid_q;
  logic                 qload_q;

  always_ff @(posedge clk) begin
    rst_q   <= rst_n;
    stall_q <= stall;
  end

  assign advance = ~stall_q;

  attn_icg u_icg_in (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    k_q      <= bc_k;
    v_q      <= bc_v;
    kscale_q <= bc_kscale;
    vscale_q <= bc_vscale;
    kfirst_q <= bc_kfirst;
    klast_q  <= bc_klast;
    vlast_q  <= bc_vlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      kvalid_q <= 1'b0;
      vvalid_q <= 1'b0;
      qload_q  <= 1'b0;
    end else if (advance) begin
      kvalid_q <= bc_kvalid;
      vvalid_q <= bc_vvalid;
      qload_q  <= bc_qload;
    end
  end

  // K BEAT INDEX
  logic [BEAT_IDX_W-1:0] k_index;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      k_index <= '0;
    end else if (advance && kvalid_q) begin
      k_index <= (k_index == BEAT_IDX_W'(TOKEN_BEATS - 1)) ? '0 : k_index + 1'b1;
    end
  end

  // QUERY
  logic [8*LANES-1:0] q_bytes;
  logic [31:0]        qf;
  logic               qload_idle;

  tile_query u_query (
    .clk        (clk),
    .rst_q      (rst_q),
    .advance    (advance),
    .scan_en    (scan_en),
    .qload      (qload_q),
    .k_beat     (k_q),
    .v_beat     (v_q),
    .kscale     (kscale_q),
    .vscale     (vscale_q),
    .kvalid     (kvalid_q),
    .q_bytes    (q_bytes),
    .qf         (qf),
    .qload_idle (qload_idle)
  );

  // DOT PRODUCT
  logic               dot_valid;
  logic signed [17:0] dot_value;
  logic [15:0]        dot_kscale;
  logic [15:0]        dot_vscale;
  logic               dot_first;
  logic               dot_last;

  tile_dot u_dot (
    .clk        (clk),
    .rst_q      (rst_q),
    .advance    (advance),
    .scan_en    (scan_en),
    .kvalid     (kvalid_q),
    .kfirst     (kfirst_q),
    .klast      (klast_q),
    .k_index    (k_index),
    .k_beat     (k_q),
    .kscale     (kscale_q),
    .vscale     (vscale_q),
    .q_bytes    (q_bytes),
    .dot_valid  (dot_valid),
    .dot_value  (dot_value),
    .dot_kscale (dot_kscale),
    .dot_vscale (dot_vscale),
    .dot_first  (dot_first),
    .dot_last   (dot_last)
  );

  // SCORE
  logic               score_valid;
  logic signed [14:0] score_n;
  logic [15:0]        score_f16;
  logic [10:0]        score_mv;
  logic signed [5:0]  score_ev;
  logic               score_sv;
  logic               score_first;
  logic               score_last;

  tile_score u_score (
    .clk         (clk),
    .rst_q       (rst_q),
    .advance     (advance),
    .scan_en     (scan_en),
    .qf          (qf),
    .dot_valid   (dot_valid),
    .dot_value   (dot_value),
    .dot_kscale  (dot_kscale),
    .dot_vscale  (dot_vscale),
    .dot_first   (dot_first),
    .dot_last    (dot_last),
    .score_valid (score_valid),
    .score_n     (score_n),
    .score_f16   (score_f16),
    .score_mv    (score_mv),
    .score_ev    (score_ev),
    .score_sv    (score_sv),
    .score_first (score_first),
    .score_last  (score_last)
  );

  // ONLINE SOFTMAX
  logic               e_valid;
  logic [16:0]        e_value;
  logic [31:0]        sum_word;
  logic signed [14:0] max_n;
  logic               header_ready;
  logic               softmax_restart;

  tile_softmax u_softmax (
    .clk          (clk),
    .rst_q        (rst_q),
    .advance      (advance),
    .scan_en      (scan_en),
    .score_valid  (score_valid),
    .score_n      (score_n),
    .score_f16    (score_f16),
    .score_first  (score_first),
    .score_last   (score_last),
    .e_valid      (e_valid),
    .e_value      (e_value),
    .sum_word     (sum_word),
    .max_n        (max_n),
    .header_ready (header_ready),
    .restart      (softmax_restart)
  );

  // WEIGHT
  logic               w_valid;
  logic signed [27:0] w_value;
  logic [5:0]         w_shift;
  logic               w_first;
  logic               w_last;
  logic signed [15:0] max_x;

  tile_weight u_weight (
    .clk         (clk),
    .rst_q       (rst_q),
    .advance     (advance),
    .scan_en     (scan_en),
    .score_valid (score_valid),
    .score_n     (score_n),
    .score_mv    (score_mv),
    .score_ev    (score_ev),
    .score_sv    (score_sv),
    .score_first (score_first),
    .score_last  (score_last),
    .e_valid     (e_valid),
    .e_value     (e_value),
    .w_valid     (w_valid),
    .w_value     (w_value),
    .w_shift     (w_shift),
    .w_first     (w_first),
    .w_last      (w_last),
    .max_x       (max_x)
  );

  // WEIGHT QUEUE
  logic               token_valid;
  logic signed [27:0] token_w;
  logic [5:0]         token_shift;
  logic               token_first;
  logic               token_last;
  logic               token_done;
  logic               v_start;

  tile_queue u_queue (
    .clk         (clk),
    .rst_q       (rst_q),
    .advance     (advance),
    .push        (w_valid),
    .push_w      (w_value),
    .push_shift  (w_shift),
    .push_first  (w_first),
    .push_last   (w_last),
    .v_start     (v_start),
    .token_done  (token_done),
    .token_valid (token_valid),
    .token_w     (token_w),
    .token_shift (token_shift),
    .token_first (token_first),
    .token_last  (token_last)
  );

  // ACCUMULATORS
  logic              step_done;
  logic              read_active;
  logic              read_turn;
  logic [6:0]        read_index;
  logic [ACC_W-1:0]  read_word;

  tile_accum u_accum (
    .clk         (clk),
    .rst_q       (rst_q),
    .advance     (advance),
    .scan_en     (scan_en),
    .vvalid      (vvalid_q),
    .vlast       (vlast_q),
    .v_beat      (v_q),
    .token_valid (token_valid),
    .token_w     (token_w),
    .token_shift (token_shift),
    .token_first (token_first),
    .token_last  (token_last),
    .v_start     (v_start),
    .token_done  (token_done),
    .step_done   (step_done),
    .read_active (read_active),
    .read_turn   (read_turn),
    .read_index  (read_index),
    .read_word   (read_word)
  );

  // RESULTS
  logic header_hold;

  tile_result u_result (
    .clk          (clk),
    .rst_q        (rst_q),
    .advance      (advance),
    .stall        (stall),
    .scan_en      (scan_en),
    .header_ready (header_ready),
    .sum_word     (sum_word),
    .max_n        (max_n),
    .max_x        (max_x),
    .step_done    (step_done),
    .read_active  (read_active),
    .read_turn    (read_turn),
    .read_index   (read_index),
    .read_word    (read_word),
    .header_hold  (header_hold),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL only ties the outputs.
  assign scan_out = '0;

  // SCHEDULE CHECKS
  // A random start can leave the reset flops giving a false release for a few
  // edges, so the checks wait for RESET_FLOPS asserted edges in a row. The guard
  // is a bit, which starts at 0 without giving synthesis a start value.
  localparam int RESET_FLOPS = 5;    // flops without reset from the pin to rst_q
  bit [2:0] reset_edges;
  bit       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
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
    if (checks_armed && rst_q && advance) begin
      assert (!(kvalid_q && qload_q))
        else $error("attn_tile: K beat and query load in one cycle");
      assert (!(kvalid_q && kfirst_q && k_index != '0))
        else $error("attn_tile: first token does not start at K beat 0");
      assert (!(kvalid_q && !qload_idle))
        else $error("attn_tile: K beat before the query load is complete");
      assert (!(softmax_restart && header_hold))
        else $error("attn_tile: next step overwrites a header that was not sent");
    end
  end

endmodule
