// Value accumulators as a ring of beat groups that turns once per V beat.
module tile_accum
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_q,
  input  logic                   advance,
  input  logic                   scan_en,
  input  logic                   vvalid,
  input  logic                   vlast,
  input  logic [BEAT_BITS-1:0]   v_beat,
  input  logic                   token_valid,
  input  logic signed [27:0]     token_w,
  input  logic [5:0]             token_shift,
  input  logic                   token_first,
  input  logic                   token_last,
  output logic                   v_start,
  output logic                   token_done,
  output logic                   step_done,     // the step's accumulators are complete at this edge
  input  logic                   read_active,
  input  logic                   read_turn,     // move the next group to the read position
  input  logic [6:0]             read_index,
  output logic [ACC_W-1:0]       read_word
);

  localparam int BEAT_IDX_W = $clog2(TOKEN_BEATS);
  localparam int LANE_IDX_W = $clog2(LANES);
  localparam int LAST       = TOKEN_BEATS - 1;

  // V BEAT INDEX
  logic [BEAT_IDX_W-1:0] v_index;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      v_index <= '0;
    end else if (advance && vvalid) begin
      v_index <= (v_index == BEAT_IDX_W'(LAST)) ? '0 : v_index + 1'b1;
    end
  end

  assign v_start    = vvalid && v_index == '0;
  assign token_done = advance && vvalid && v_index == BEAT_IDX_W'(LAST);

  // RING CONTROL
  // Position 0 holds the group of the V beat in the pin registers. A turn
  // shifts it into the last position and adds the previous beat's terms to
  // the group before it, so the shift and the sum fall in different cycles.
  // After a step's last beat the ring turns TOKEN_BEATS more times, which
  // completes the last sum and brings group 0 back to position 0.
  logic [BEAT_IDX_W:0] flush_count;
  logic                flushing;
  logic                turn;

  assign flushing = (flush_count != '0);
  assign turn     = advance && (vvalid || flushing || read_turn);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      flush_count <= '0;
    end else if (advance) begin
      if (token_done && vlast) begin
        flush_count <= (BEAT_IDX_W + 1)'(TOKEN_BEATS);
      end else if (flushing) begin
        flush_count <= flush_count - 1'b1;
      end
    end
  end

  assign step_done = advance && flush_count == (BEAT_IDX_W + 1)'(1);

  // TERMS OF THE PREVIOUS BEAT
  // The value codes are kept as radix-4 digits, d0 = v0 - 2 v1 and
  // d1 = v1 + v2 - 2 v3, and the weight with its negation, so that each
  // partial product row is a plain four-way choice. The weight is held once
  // for every eight lanes, because its fan-out sets the sum's critical path.
  localparam int COPIES = LANES / 8;

  logic                       term_clk;
  logic                       term_valid;
  logic signed [27:0]         term_w     [COPIES];
  logic signed [27:0]         term_w_neg [COPIES];
  logic [LANES-1:0][1:0][2:0] term_digit;   // negative, magnitude 2, magnitude 1

  function automatic logic [2:0] digit_code(input logic low, input logic mid, input logic high);
    logic [2:0] digit;
    digit = 3'(low) + 3'(mid) - {1'b0, high, 1'b0};
    case (digit)
      3'b001:  return 3'b001;
      3'b111:  return 3'b101;
      3'b010:  return 3'b010;
      3'b110:  return 3'b110;
      default: return 3'b000;
    endcase
  endfunction

  attn_icg u_icg_term (
    .clk         (clk),
    .enable      (turn),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_valid <= vvalid;
    for (int c = 0; c < COPIES; c++) begin
      term_w[c]     <= token_w;
      term_w_neg[c] <= -token_w;
    end
    for (int l = 0; l < LANES; l++) begin
      term_digit[l][0] <= digit_code(v_beat[4*l], 1'b0, v_beat[4*l+1]);
      term_digit[l][1] <= digit_code(v_beat[4*l+1], v_beat[4*l+2], v_beat[4*l+3]);
    end
  end

  // PARTIAL PRODUCT ROWS
  logic signed [28:0] row [LANES][2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int d = 0; d < 2; d++) begin
        logic               negative;
        logic               one;
        logic               two;
        logic signed [28:0] w_one;
        logic signed [28:0] w_one_neg;
        logic signed [28:0] w_two;
        logic signed [28:0] w_two_neg;
        w_one     = 29'(term_w[l / 8]);
        w_one_neg = 29'(term_w_neg[l / 8]);
        w_two     = {term_w[l / 8], 1'b0};
        w_two_neg = {term_w_neg[l / 8], 1'b0};
        {negative, two, one} = term_digit[l][d];
        row[l][d] = ({29{one && !negative}} & w_one)
                  | ({29{one && negative}} & w_one_neg)
                  | ({29{two && !negative}} & w_two)
                  | ({29{two && negative}} & w_two_neg);
      end
    end
  end

  // RING
  // The sum is split over two turns: the low 31 bits, which the terms reach,
  // are added first, and the upper bits take the carry, -1 to +1, one turn
  // later. The group in between is never read.
  localparam int LOW_W = 31;

  logic [ACC_W-1:0]   ring       [TOKEN_BEATS][LANES];
  logic [ACC_W-1:0]   shifted    [LANES];
  logic [ACC_W-1:0]   low_added  [LANES];
  logic [ACC_W-1:0]   high_added [LANES];
  logic signed [1:0]  carry      [LANES];
  logic signed [1:0]  carry_q    [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [LOW_W+1:0] low_sum;
      logic [LOW_W-1:0] row_low [2];

      shifted[l] = token_first ? '0 : ACC_W'($signed(ring[0][l]) >>> token_shift);

      row_low[0] = LOW_W'(row[l][0]);
      row_low[1] = LOW_W'($signed({row[l][1], 2'b00}));
      low_sum    = (LOW_W+2)'(ring[LAST][l][LOW_W-1:0]) + (LOW_W+2)'(row_low[0]) + (LOW_W+2)'(row_low[1]);
      if (term_valid) begin
        low_added[l] = {ring[LAST][l][ACC_W-1:LOW_W], low_sum[LOW_W-1:0]};
        carry[l]     = 2'(3'(low_sum[LOW_W+1:LOW_W]) - 3'(row[l][0][28]) - 3'(row[l][1][28]));
      end else begin
        low_added[l] = ring[LAST][l];
        carry[l]     = 2'sd0;
      end

      high_added[l] = {ring[LAST-1][l][ACC_W-1:LOW_W] + (ACC_W-LOW_W)'(carry_q[l]), ring[LAST-1][l][LOW_W-1:0]};
    end
  end

  always_ff @(posedge term_clk) begin
    for (int l = 0; l < LANES; l++) begin
      carry_q[l] <= carry[l];
    end
  end

  for (genvar p = 0; p < TOKEN_BEATS; p++) begin : g_position
    logic             position_clk;
    logic [ACC_W-1:0] position [LANES];

    attn_icg u_icg (
      .clk         (clk),
      .enable      (turn),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (p == LAST) begin
          position[l] <= shifted[l];
        end else if (p == LAST - 1) begin
          position[l] <= low_added[l];
        end else if (p == LAST - 2) begin
          position[l] <= high_added[l];
        end else begin
          position[l] <= ring[p + 1][l];
        end
      end
    end

    assign ring[p] = position;
  end

  // DRAIN READ
  assign read_word = ring[0][read_index[LANE_IDX_W-1:0]];

  // VALUE STAGE CHECKS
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
      assert (!(vvalid && (read_active || flushing)))
        else $error("tile_accum: V beat arrived while the accumulators were flushed or drained");
      assert (!(v_start && token_valid && vlast != token_last))
        else $error("tile_accum: V and K disagree on the step's last token");
      assert (!(read_turn && !read_active))
        else $error("tile_accum: ring turned outside the drain");
      assert (!(turn && !vvalid && (token_shift != '0 || token_first)))
        else $error("tile_accum: ring turned with a token's shift outside its V beats");
    end
  end

endmodule
