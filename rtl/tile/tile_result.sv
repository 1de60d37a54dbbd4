// Result sequencer: header words, then the accumulator drain as FP32.
module tile_result
  import attn_pkg::*;
(
  input  logic               clk,
  input  logic               rst_q,
  input  logic               advance,
  input  logic               stall,          // the pin, for the output skid only
  input  logic               scan_en,
  input  logic               header_ready,
  input  logic [31:0]        sum_word,
  input  logic signed [14:0] max_n,
  input  logic signed [15:0] max_x,
  input  logic               step_done,
  output logic               read_active,
  output logic               read_turn,      // the last lane of a group is read this cycle
  output logic [6:0]         read_index,
  input  logic [ACC_W-1:0]   read_word,
  output logic               header_hold,    // the header still reads the softmax state
  output logic               res_valid,
  output logic [31:0]        res_data,
  output logic               res_last
);

  // The drain read leaves res_* four cycles later. The lead counts one cycle
  // more than HEADER_LEAD needs, because the output skid can hold a header
  // word one cycle longer than the drain word behind it.
  localparam int DRAIN_DEPTH = 4;
  localparam int LEAD_START  = HEADER_LEAD - DRAIN_DEPTH;
  localparam int LANE_IDX_W  = $clog2(LANES);

  typedef enum logic [1:0] {
    IDLE,
    HEADER_MAX,
    LEAD,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic        header_pending;
  logic        acc_ready;
  logic [4:0]  lead_count;
  logic        r1_valid;
  logic        r2_valid;
  logic        r3_valid;
  logic        r1_first, r1_last;
  logic        r2_first, r2_last;
  logic        r3_first, r3_last;
  logic [31:0] drain_word;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;

  assign header_hold = header_pending || phase == HEADER_MAX;
  assign read_turn   = read_active && read_index[LANE_IDX_W-1:0] == '1 && read_index != 7'd127;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase          <= IDLE;
      header_pending <= 1'b0;
      acc_ready      <= 1'b0;
      lead_count     <= '0;
      read_active    <= 1'b0;
      read_index     <= '0;
    end else if (advance) begin
      if (header_ready) begin
        header_pending <= 1'b1;
      end
      if (step_done) begin
        acc_ready <= 1'b1;
      end
      if (lead_count != 5'd31) begin
        lead_count <= lead_count + 1'b1;
      end

      case (phase)
        IDLE: begin
          if (header_pending) begin
            header_pending <= 1'b0;
            phase          <= HEADER_MAX;
          end
        end
        HEADER_MAX: begin
          lead_count <= '0;
          phase      <= LEAD;
        end
        LEAD: begin
          if (acc_ready && lead_count >= 5'(LEAD_START)) begin
            acc_ready   <= 1'b0;
            read_active <= 1'b1;
            read_index  <= '0;
            phase       <= DRAIN;
          end
        end
        DRAIN: begin
          if (read_active) begin
            read_index <= read_index + 1'b1;
            if (read_index == 7'd127) begin
              read_active <= 1'b0;
            end
          end
          if (r3_valid && r3_last) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // DRAIN PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= read_active;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  // ACCUMULATOR WORD
  logic             r1_clk;
  logic [ACC_W-1:0] r1_word;

  attn_icg u_icg_r1 (
    .clk         (clk),
    .enable      (advance && read_active),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_word  <= read_word;
    r1_first <= (read_index == 7'd0);
    r1_last  <= (read_index == 7'd127);
  end

  // MAGNITUDE
  logic             r2_clk;
  logic             r2_sign;
  logic [ACC_W-1:0] r2_mag;

  attn_icg u_icg_r2 (
    .clk         (clk),
    .enable      (advance && r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_sign  <= r1_word[ACC_W-1];
    r2_mag   <= r1_word[ACC_W-1] ? -r1_word : r1_word;
    r2_first <= r1_first;
    r2_last  <= r1_last;
  end

  // NORMALIZE
  logic [5:0]       mag_lead;
  logic             r3_clk;
  logic             r3_sign;
  logic             r3_zero;
  logic [5:0]       r3_exp;
  logic [24:0]      r3_norm;          // 24 bits and the guard bit
  logic             r3_sticky;
  logic [ACC_W-1:0] mag_norm;

  always_comb begin
    mag_lead = 6'd0;
    for (int b = 0; b < ACC_W; b++) begin
      if (r2_mag[b]) mag_lead = 6'(b);
    end
    mag_norm = r2_mag << (6'(ACC_W - 1) - mag_lead);
  end

  attn_icg u_icg_r3 (
    .clk         (clk),
    .enable      (advance && r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_sign   <= r2_sign;
    r3_zero   <= (r2_mag == '0);
    r3_exp    <= mag_lead;
    r3_norm   <= mag_norm[ACC_W-1 -: 25];
    r3_sticky <= |mag_norm[ACC_W-26:0];
    r3_first  <= r2_first;
    r3_last   <= r2_last;
  end

  // ROUND TO FP32
  logic [23:0] norm_man;
  logic        norm_guard;
  logic        norm_rest;
  logic [24:0] round_man;
  logic [7:0]  round_exp;

  assign norm_man   = r3_norm[24:1];
  assign norm_guard = r3_norm[0];
  assign norm_rest  = r3_sticky;
  assign round_man  = {1'b0, norm_man} + 25'(norm_guard && (norm_rest || norm_man[0]));
  assign round_exp  = 8'd127 + 8'(r3_exp) + 8'(round_man[24]);

  always_comb begin
    if (r3_zero) begin
      drain_word = 32'h0000_0000;
    end else if (round_man[24]) begin
      drain_word = {r3_sign, round_exp, 23'h00_0000};
    end else begin
      drain_word = {r3_sign, round_exp, round_man[22:0]};
    end
  end

  // RESULT WORD
  always_comb begin
    case (phase)
      IDLE: begin
        word_valid = header_pending;
        word_data  = sum_word;
      end
      HEADER_MAX: begin
        word_valid = 1'b1;
        word_data  = {max_x, 16'(max_n)};
      end
      DRAIN: begin
        word_valid = r3_valid;
        word_data  = drain_word;
      end
      default: begin
        word_valid = 1'b0;
        word_data  = drain_word;
      end
    endcase
    word_last = (phase == DRAIN) && r3_last;
  end

  // OUTPUT SKID
  // The pipeline freezes on the registered stall, one edge after the top,
  // which takes res_* at every edge where the stall pin is low. A word made
  // in the first cycle of a stall waits in the skid register, and leaves in
  // the first cycle after it, so res_* hold through every stalled cycle.
  logic        push;
  logic        take;
  logic        out_free;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  assign push     = advance && word_valid;
  assign take     = !stall && res_valid;
  assign out_free = !res_valid || take;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      res_valid  <= 1'b0;
      res_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      res_valid  <= skid_valid || push;
      res_last   <= skid_valid ? skid_last : push && word_last;
      skid_valid <= skid_valid && push;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The stall pin reaches one clock gate here, not the data inputs of the
  // result flops, because it arrives late in the cycle.
  logic out_clk;

  attn_icg u_icg_out (
    .clk         (clk),
    .enable      (out_free && (skid_valid || push)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_data <= skid_valid ? skid_data : word_data;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // RESULT TIMING CHECKS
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
      assert (!(header_ready && header_pending))
        else $error("tile_result: a header arrived before the previous one was sent");
      assert (!(step_done && acc_ready))
        else $error("tile_result: a step ended before the previous drain started");
      assert (!(r3_valid && r3_first && lead_count < 5'(HEADER_LEAD - 1)))
        else $error("tile_result: first accumulator less than HEADER_LEAD cycles after the header");
      assert (!(r3_valid && phase != DRAIN))
        else $error("tile_result: drain word outside the drain");
    end
    if (checks_armed && rst_q) begin
      assert (!(push && skid_valid && !out_free))
        else $error("tile_result: output skid overflow");
    end
  end

endmodule
