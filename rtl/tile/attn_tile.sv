// Attention tile that scores one query head and accumulates its values.
module attn_tile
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
  logic [BEAT_IDX_W-1:0] kbeat;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      kbeat <= '0;
    end else if (advance && kvalid_q) begin
      kbeat <= (kbeat == BEAT_IDX_W'(TOKEN_BEATS - 1)) ? '0 : kbeat + 1'b1;
    end
  end

  // QUERY
  logic [8*LANES-1:0] q_cur;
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
    .q_cur      (q_cur),
    .qf         (qf),
    .qload_idle (qload_idle)
  );

  // DOT PRODUCT
  logic        tok_valid;
  logic [17:0] tok_d;
  logic [15:0] tok_kscale;
  logic [15:0] tok_vscale;
  logic        tok_first;
  logic        tok_last;

  tile_dot u_dot (
    .clk        (clk),
    .rst_q      (rst_q),
    .advance    (advance),
    .scan_en    (scan_en),
    .kvalid     (kvalid_q),
    .kfirst     (kfirst_q),
    .klast      (klast_q),
    .kbeat      (kbeat),
    .k_beat     (k_q),
    .kscale     (kscale_q),
    .vscale     (vscale_q),
    .q_cur      (q_cur),
    .tok_valid  (tok_valid),
    .tok_d      (tok_d),
    .tok_kscale (tok_kscale),
    .tok_vscale (tok_vscale),
    .tok_first  (tok_first),
    .tok_last   (tok_last)
  );

  // SCORE
  logic               sc_valid;
  logic signed [14:0] sc_n;
  logic [15:0]        sc_f16;
  logic [10:0]        sc_mv;
  logic signed [5:0]  sc_ev;
  logic               sc_sv;
  logic               sc_first;
  logic               sc_last;

  tile_score u_score (
    .clk        (clk),
    .rst_q      (rst_q),
    .advance    (advance),
    .scan_en    (scan_en),
    .qf         (qf),
    .tok_valid  (tok_valid),
    .tok_d      (tok_d),
    .tok_kscale (tok_kscale),
    .tok_vscale (tok_vscale),
    .tok_first  (tok_first),
    .tok_last   (tok_last),
    .sc_valid   (sc_valid),
    .sc_n       (sc_n),
    .sc_f16     (sc_f16),
    .sc_mv      (sc_mv),
    .sc_ev      (sc_ev),
    .sc_sv      (sc_sv),
    .sc_first   (sc_first),
    .sc_last    (sc_last)
  );

  // ONLINE SOFTMAX
  logic               e_valid;
  logic [16:0]        e_value;
  logic [31:0]        sum_word;
  logic signed [14:0] max_n;
  logic               header_ready;
  logic               softmax_restart;

  tile_softmax u_softmax (
    .clk             (clk),
    .rst_q           (rst_q),
    .advance         (advance),
    .scan_en         (scan_en),
    .sc_valid        (sc_valid),
    .sc_n            (sc_n),
    .sc_f16          (sc_f16),
    .sc_first        (sc_first),
    .sc_last         (sc_last),
    .e_valid         (e_valid),
    .e_value         (e_value),
    .sum_word        (sum_word),
    .max_n           (max_n),
    .header_ready    (header_ready),
    .restart         (softmax_restart)
  );

  // WEIGHT
  logic               w_valid;
  logic signed [27:0] w_value;
  logic [5:0]         w_shift;
  logic               w_first;
  logic               w_last;
  logic signed [15:0] max_x;

  tile_weight u_weight (
    .clk      (clk),
    .rst_q    (rst_q),
    .advance  (advance),
    .scan_en  (scan_en),
    .sc_valid (sc_valid),
    .sc_n     (sc_n),
    .sc_mv    (sc_mv),
    .sc_ev    (sc_ev),
    .sc_sv    (sc_sv),
    .sc_first (sc_first),
    .sc_last  (sc_last),
    .e_valid  (e_valid),
    .e_value  (e_value),
    .w_valid  (w_valid),
    .w_value  (w_value),
    .w_shift  (w_shift),
    .w_first  (w_first),
    .w_last   (w_last),
    .max_x    (max_x)
  );

  // WEIGHT QUEUE
  logic               cur_valid;
  logic signed [27:0] cur_w;
  logic [5:0]         cur_shift;
  logic               cur_first;
  logic               cur_last;
  logic               token_done;
  logic               v_start;

  tile_queue u_queue (
    .clk        (clk),
    .rst_q      (rst_q),
    .advance    (advance),
    .push       (w_valid),
    .push_w     (w_value),
    .push_shift (w_shift),
    .push_first (w_first),
    .push_last  (w_last),
    .v_start    (v_start),
    .token_done (token_done),
    .cur_valid  (cur_valid),
    .cur_w      (cur_w),
    .cur_shift  (cur_shift),
    .cur_first  (cur_first),
    .cur_last   (cur_last)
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
    .cur_valid   (cur_valid),
    .cur_w       (cur_w),
    .cur_shift   (cur_shift),
    .cur_first   (cur_first),
    .cur_last    (cur_last),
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
  always_ff @(posedge clk) begin
    if (rst_q && advance) begin
      assert (!(kvalid_q && qload_q))
        else $error("attn_tile: K beat and query load in one cycle");
      assert (!(kvalid_q && kfirst_q && kbeat != '0))
        else $error("attn_tile: first token does not start at K beat 0");
      assert (!(kvalid_q && !qload_idle))
        else $error("attn_tile: K beat before the query load is complete");
      assert (!(softmax_restart && header_hold))
        else $error("attn_tile: next step overwrites a header that was not sent");
    end
  end

endmodule
