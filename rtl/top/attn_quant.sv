// Pass 3 of the rotation: peak normalization, reciprocal, scale and four-lane quantizer.
module attn_quant (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,          // restart at vector 0 of the next step
  input  logic              scan_en,

  // PEAK FROM THE TRANSFORM
  input  logic              peak_valid,
  input  logic [23:0]       peak_key,
  input  logic [7:0]        peak_emax,
  output logic              peak_take,

  // BANK ACCESS
  input  logic [3:0]        bank_free,
  output logic [3:0]        bank_ce,
  output logic              bank_we,
  output logic [6:0]        bank_addr,
  output logic [127:0]      bank_wdata,
  input  logic [3:0][127:0] bank_rdata,

  // KEY WRITEBACK
  input  logic              kwb_free,
  output logic              key_we,
  output logic [1:0]        key_pair,
  output logic              key_half,
  output logic [63:0]       key_codes,      // beat 2p half in [31:0], beat 2p+1 half in [63:32]

  // RESULTS
  output logic              factor_we,
  output logic [2:0]        factor_head,
  output logic [31:0]       factor,
  output logic [15:0]       key_scale,
  output logic              scale_sat,
  output logic [3:0]        vec_done,       // vectors whose codes are written
  output logic              step_done
);

  localparam logic [6:0] PASS2_BASE = 7'd96;

  // PEAK NORMALIZATION
  typedef enum logic [1:0] {
    N_IDLE,
    N_SHIFT,
    N_START
  } norm_t;

  norm_t       norm_state;
  logic [3:0]  norm_vec;
  logic [22:0] peak_abs;
  logic [7:0]  norm_emax;
  logic [22:0] peak_norm;
  logic [4:0]  norm_shift;
  logic        norm_zero;
  logic        recip_busy;
  logic        recip_run;
  logic        recip_ready;
  logic        recip_take;
  logic [17:0] recip_value;
  logic [4:0]  recip_shift;
  logic        scale_busy;
  logic        scale_done;
  logic [15:0] scale_value;
  logic        scale_saturated;
  logic [31:0] scale_factor;
  logic [3:0]  scale_vec;
  logic [3:0]  scale_count;

  assign peak_take = peak_valid && norm_state == N_IDLE && norm_vec < 4'd9
                  && !recip_busy && !recip_run && !recip_ready && !scale_busy;

  logic [4:0] lead;

  always_comb begin
    lead = 5'd0;
    for (int i = 0; i < 23; i++) begin
      if (peak_abs[i]) begin
        lead = 5'(22 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      norm_state <= N_IDLE;
      norm_vec   <= '0;
    end else begin
      case (norm_state)
        N_IDLE:  if (peak_take) norm_state <= N_SHIFT;
        N_SHIFT: norm_state <= N_START;
        N_START: begin
          norm_state <= N_IDLE;
          norm_vec   <= norm_vec + 4'd1;
        end
        default: norm_state <= N_IDLE;
      endcase
    end
  end

  logic peak_clk;
  logic shift_clk;
  logic start_clk;

  attn_icg u_peak_icg (
    .clk         (clk),
    .enable      (peak_take),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  attn_icg u_shift_icg (
    .clk         (clk),
    .enable      (norm_state == N_SHIFT),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  attn_icg u_start_icg (
    .clk         (clk),
    .enable      (norm_state == N_START),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_abs  <= peak_key[23:1] + {22'd0, peak_key[0]};
    norm_emax <= peak_emax;
  end

  always_ff @(posedge shift_clk) begin
    peak_norm  <= peak_abs << lead;
    norm_shift <= lead;
    norm_zero  <= peak_abs == 23'd0;
  end

  always_ff @(posedge start_clk) begin
    recip_shift <= norm_shift;
    scale_vec   <= norm_vec;
  end

  // RECIPROCAL
  attn_quant_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .scan_en  (scan_en),
    .start    (norm_state == N_START),
    .divisor  (peak_norm[22:7]),
    .busy     (recip_busy),
    .quotient (recip_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      recip_run   <= 1'b0;
      recip_ready <= 1'b0;
    end else begin
      if (norm_state == N_START) begin
        recip_run <= 1'b1;
      end else if (recip_run && !recip_busy) begin
        recip_run <= 1'b0;
      end
      if (recip_run && !recip_busy && norm_state != N_START) begin
        recip_ready <= 1'b1;
      end else if (recip_take) begin
        recip_ready <= 1'b0;
      end
    end
  end

  // SCALE AND FACTOR
  attn_quant_scale u_scale (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .scan_en   (scan_en),
    .start     (norm_state == N_START),
    .peak_norm (peak_norm),
    .shift     (norm_shift),
    .emax      (norm_emax),
    .key       (norm_vec == 4'd8),
    .zero      (norm_zero),
    .busy      (scale_busy),
    .done      (scale_done),
    .scale     (scale_value),
    .saturated (scale_saturated),
    .factor    (scale_factor)
  );

  assign factor_we   = scale_done && scale_vec != 4'd8;
  assign factor_head = scale_vec[2:0];
  assign factor      = scale_factor;
  assign scale_sat   = scale_done && scale_saturated;

  logic key_scale_clk;

  attn_icg u_key_scale_icg (
    .clk         (clk),
    .enable      (scale_done && scale_vec == 4'd8),
    .test_enable (scan_en),
    .gated_clk   (key_scale_clk)
  );

  always_ff @(posedge key_scale_clk) begin
    key_scale <= scale_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scale_count <= '0;
    end else if (scale_done) begin
      scale_count <= scale_count + 4'd1;
    end
  end

  // VECTOR OPENING
  logic        open;
  logic        opened;
  logic [3:0]  vec;
  logic [1:0]  slot;
  logic [17:0] vec_recip;
  logic [4:0]  vec_shift;
  logic [3:0]  rd_index;       // unit in [3:1], word pair of the unit in [0]
  logic        flight_valid [2];
  logic        in_flight;

  assign in_flight  = flight_valid[0] || flight_valid[1];
  assign open       = !opened && vec < 4'd9 && recip_ready && (vec != 4'd8 || kwb_free) && !in_flight;
  assign recip_take = open;

  // WORD PAIR READS
  // Words 2o and 2o+1 of unit (p, h) lie in the bank pair (p >> 1) ^ o. A pair is
  // read only while no code word waits, so no stall comes before it lands, and
  // only when the buffer has room by then.
  logic [2:0] buf_count;
  logic       pending_valid;
  logic       rd_go;
  logic       rd_room;
  logic       stall;
  logic [1:0] rd_pair;
  logic       rd_bank_pair;
  logic [3:0] rd_banks;

  assign rd_pair      = rd_index[3:2];
  assign rd_bank_pair = rd_pair[1] ^ rd_index[0];
  assign rd_banks     = rd_bank_pair ? 4'b1100 : 4'b0011;
  assign rd_room      = (!flight_valid[0] && !flight_valid[1])
                     || (!flight_valid[0] && flight_valid[1] && buf_count == 3'd0);
  assign rd_go        = opened && rd_room && !pending_valid && (rd_banks & ~bank_free) == 4'h0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      opened   <= 1'b0;
      vec      <= '0;
      slot     <= '0;
      rd_index <= '0;
    end else if (open) begin
      opened   <= 1'b1;
      rd_index <= '0;
    end else if (rd_go) begin
      rd_index <= rd_index + 4'd1;
      if (rd_index == 4'd15) begin
        opened <= 1'b0;
        vec    <= vec + 4'd1;
        slot   <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      end
    end
  end

  logic open_clk;

  attn_icg u_open_icg (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    vec_recip <= recip_value;
    vec_shift <= recip_shift;
  end

  // READ FLIGHT
  typedef struct packed {
    logic       key;
    logic       last;
    logic [2:0] head;
    logic [1:0] pair;
    logic       half;
  } unit_t;

  typedef struct packed {
    logic       second;       // words 2 and 3 of the unit
    unit_t      unit;
  } read_t;

  typedef struct packed {
    logic [1:0] group;
    unit_t      unit;
  } word_t;

  read_t rd_meta;
  read_t flight_meta [2];

  assign rd_meta.second    = rd_index[0];
  assign rd_meta.unit.key  = vec == 4'd8;
  assign rd_meta.unit.last = rd_index[3:1] == 3'd7;
  assign rd_meta.unit.head = vec[2:0];
  assign rd_meta.unit.pair = rd_pair;
  assign rd_meta.unit.half = rd_index[1];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
    end else begin
      flight_valid[0] <= rd_go;
      flight_valid[1] <= flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    flight_meta[0] <= rd_meta;
    flight_meta[1] <= flight_meta[0];
  end

  // PAIR BUFFER
  // Pass 2 stored word (p, k) as -y where the parity of p & k is odd.
  logic             land;
  logic             consume;
  logic             buf_clk;
  read_t            buf_meta;
  logic [17:0]      buf_recip;
  logic [4:0]       buf_shift;
  logic [1:0][95:0] buf_words;
  logic [1:0]       group;
  logic             group_negate;
  logic [95:0]      group_word;

  assign land         = flight_valid[1];
  assign consume      = buf_count != 3'd0 && !stall;
  assign group        = {buf_meta.second, buf_count == 3'd1};
  assign group_negate = ^(group & buf_meta.unit.pair);
  assign group_word   = buf_words[buf_meta.unit.pair[0] ^ group[0]];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      buf_count <= '0;
    end else if (land) begin
      buf_count <= 3'd2;
    end else if (consume) begin
      buf_count <= buf_count - 3'd1;
    end
  end

  attn_icg u_buf_icg (
    .clk         (clk),
    .enable      (land),
    .test_enable (scan_en),
    .gated_clk   (buf_clk)
  );

  logic [1:0][127:0] land_words;

  assign land_words = (flight_meta[1].unit.pair[1] ^ flight_meta[1].second)
                    ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};

  for (genvar w = 0; w < 2; w++) begin : g_buf
    for (genvar e = 0; e < 4; e++) begin : g_slot
      always_ff @(posedge buf_clk) begin
        buf_words[w][24*e +: 24] <= land_words[w][32*e +: 24];
      end
    end
  end

  always_ff @(posedge buf_clk) begin
    buf_meta  <= flight_meta[1];
    buf_recip <= vec_recip;
    buf_shift <= vec_shift;
  end

  // LANES
  logic            clk_q;
  logic            s_valid [5];
  word_t           s_meta  [5];
  logic [3:0][7:0] codes;

  attn_icg u_lane_icg (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (clk_q)
  );

  for (genvar e = 0; e < 4; e++) begin : g_lane
    attn_quant_lane u_lane (
      .clk_q    (clk_q),
      .value    (group_word[24*e +: 24]),
      .negate   (group_negate),
      .shift    (buf_shift[2:0]),
      .recip    (buf_recip),
      .key_s3   (s_meta[2].unit.key),
      .key_s4   (s_meta[3].unit.key),
      .code     (codes[e])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int i = 0; i < 5; i++) begin
        s_valid[i] <= 1'b0;
      end
    end else if (!stall) begin
      s_valid[0] <= consume;
      for (int i = 1; i < 5; i++) begin
        s_valid[i] <= s_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk_q) begin
    s_meta[0].group <= group;
    s_meta[0].unit  <= buf_meta.unit;
    for (int i = 1; i < 5; i++) begin
      s_meta[i] <= s_meta[i-1];
    end
  end

  // CODE WORDS
  logic         complete;
  logic [2:0][31:0] assembly;
  logic [127:0] pending_word;
  unit_t        pending_meta;
  logic         cw_go;
  word_t        out_meta;

  assign out_meta = s_meta[4];
  assign complete = s_valid[4] && out_meta.group == 2'd3;
  assign cw_go    = pending_valid && bank_free[{1'b0, pending_meta.half}];
  assign stall    = complete && !out_meta.unit.key && pending_valid && !cw_go;

  for (genvar g = 0; g < 3; g++) begin : g_assembly
    logic group_clk;

    attn_icg u_icg (
      .clk         (clk),
      .enable      (s_valid[4] && !stall && out_meta.group == 2'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      assembly[g] <= codes;
    end
  end

  logic pending_clk;

  attn_icg u_pending_icg (
    .clk         (clk),
    .enable      (complete && !stall && !out_meta.unit.key),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= {codes, assembly[2], assembly[1], assembly[0]};
    pending_meta <= out_meta.unit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else if (complete && !stall && !out_meta.unit.key) begin
      pending_valid <= 1'b1;
    end else if (cw_go) begin
      pending_valid <= 1'b0;
    end
  end

  // KEY CODES
  logic [15:0][7:0] unit_codes;

  assign unit_codes = {codes, assembly[2], assembly[1], assembly[0]};
  assign key_we     = complete && out_meta.unit.key;
  assign key_pair   = out_meta.unit.pair;
  assign key_half   = out_meta.unit.half;

  for (genvar j = 0; j < 8; j++) begin : g_nibble
    assign key_codes[4*j +: 4]      = unit_codes[4 * (j / 2) + (j % 2)][3:0];
    assign key_codes[32 + 4*j +: 4] = unit_codes[4 * (j / 2) + 2 + (j % 2)][3:0];
  end

  // BANK PORT
  always_comb begin
    bank_ce    = 4'h0;
    bank_we    = cw_go;
    bank_addr  = PASS2_BASE + {2'd0, slot, 3'd0} + {4'd0, rd_pair, rd_index[1]};
    bank_wdata = pending_word;
    if (cw_go) begin
      bank_ce   = pending_meta.half ? 4'b0010 : 4'b0001;
      bank_addr = {2'd0, pending_meta.head, pending_meta.pair};
    end else if (rd_go) begin
      bank_ce = rd_banks;
    end
  end

  // PROGRESS
  logic query_last;
  logic key_last;

  assign query_last = cw_go && pending_meta.last;
  assign key_last   = key_we && out_meta.unit.last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      vec_done <= '0;
    end else begin
      vec_done <= vec_done + 4'(query_last) + 4'(key_last);
    end
  end

  assign step_done = vec_done == 4'd9 && scale_count == 4'd9;

  // CHECKS
  // A random start can leave the reset flops giving a false release for a few
  // edges, so the checks wait for RESET_FLOPS asserted edges in a row. The guard
  // is a bit, which starts at 0 without giving synthesis a start value.
  // It is sampled because disable iff reads current values.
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

  assert property (@(posedge clk) disable iff (!$sampled(checks_armed) || !rst_n || clear)
                   open |-> recip_shift <= 5'd7)
    else $error("quantizer shift above 7 for a non-zero peak");
  assert property (@(posedge clk) disable iff (!$sampled(checks_armed) || !rst_n || clear)
                   land |-> buf_count == 3'd0 || (buf_count == 3'd1 && consume))
    else $error("quantizer pair landed on a full buffer");
  assert property (@(posedge clk) disable iff (!$sampled(checks_armed) || !rst_n || clear)
                   in_flight |-> !stall)
    else $error("quantizer stalled with a pair in flight");

endmodule
