// One normalizer lane: divides a head's accumulators by its softmax sum and rounds them to BF16.
module attn_norm_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_next,
  input  logic        res_valid,
  input  logic [31:0] res_data,
  input  logic        res_last,
  output logic        header_arrival,   // the S beat is taken into the input register
  output logic        norm_valid,
  output logic [15:0] norm_data,
  output logic        norm_last
);

  typedef enum logic [1:0] {
    BEAT_SUM,
    BEAT_MAX,
    BEAT_ACC
  } beat_kind_t;

  logic stall;

  // STALL FLOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // INPUT REGISTER
  beat_kind_t  beat_kind;
  logic        in_valid;
  beat_kind_t  in_kind;
  logic [31:0] in_data;
  logic        in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_kind <= BEAT_SUM;
      in_valid <= 1'b0;
      in_kind <= BEAT_SUM;
      in_last <= 1'b0;
    end else if (!stall) begin
      in_valid <= res_valid;
      if (res_valid) begin
        in_kind <= beat_kind;
        in_last <= res_last;
        if (res_last) begin
          beat_kind <= BEAT_SUM;
        end else if (beat_kind == BEAT_SUM) begin
          beat_kind <= BEAT_MAX;
        end else begin
          beat_kind <= BEAT_ACC;
        end
      end
    end
  end

  logic in_clk;

  attn_icg u_in_icg (
    .clk         (clk),
    .enable      (!stall && res_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= res_data;
  end

  assign header_arrival = !stall && res_valid && beat_kind == BEAT_SUM;

  logic take_sum;
  logic take_max;
  logic take_acc;

  assign take_sum = !stall && in_valid && in_kind == BEAT_SUM;
  assign take_max = !stall && in_valid && in_kind == BEAT_MAX;
  assign take_acc = !stall && in_valid && in_kind == BEAT_ACC;

  // RECIPROCAL OF THE SUM
  logic        recip_busy;
  logic [17:0] recip;

  attn_norm_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .stall    (stall),
    .start    (take_sum),
    .divisor  ({1'b1, in_data[22:8]}),
    .busy     (recip_busy),
    .quotient (recip)
  );

  // STEP PARAMETERS
  // The new step's reciprocal and exponent offset are held apart until the division ends,
  // because the previous step's last accumulators may still be in the pipeline.
  logic        params_pending;
  logic        max_seen;
  logic [7:0]  sum_exp;
  logic [17:0] pending_offset;
  logic [17:0] active_offset;
  logic [17:0] active_recip;
  logic [17:0] max_diff;
  logic        params_load;

  assign params_load = !stall && params_pending && max_seen && !recip_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_pending <= 1'b0;
      max_seen <= 1'b0;
    end else if (take_sum) begin
      params_pending <= 1'b1;
      max_seen <= 1'b0;
    end else if (params_load) begin
      params_pending <= 1'b0;
    end else if (take_max) begin
      max_seen <= 1'b1;
    end
  end

  // Biased BF16 exponent of the output, before the product's own normalization, is
  // ae + M - m - se + 102, with ae and se biased FP32 exponents.
  assign max_diff = {{2{in_data[31]}}, in_data[31:16]} - {{2{in_data[15]}}, in_data[15:0]};

  logic sum_clk;
  logic max_clk;
  logic params_clk;

  attn_icg u_sum_icg (
    .clk         (clk),
    .enable      (take_sum),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  attn_icg u_max_icg (
    .clk         (clk),
    .enable      (take_max),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  attn_icg u_params_icg (
    .clk         (clk),
    .enable      (params_load),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_exp <= in_data[30:23];
  end

  always_ff @(posedge max_clk) begin
    pending_offset <= max_diff - {10'd0, sum_exp} + 18'd102;
  end

  always_ff @(posedge params_clk) begin
    active_offset <= pending_offset;
    active_recip <= recip;
  end

  // STAGE 1: ACCUMULATOR MANTISSA
  logic        acc_sign;
  logic [7:0]  acc_exp;
  logic        acc_round;
  logic [16:0] acc_rounded;
  logic        s1_valid;
  logic        s1_last;
  logic        s1_zero;
  logic        s1_sign;
  logic [14:0] s1_aq;                 // aq below its leading one
  logic [17:0] s1_exp;

  assign acc_sign = in_data[31];
  assign acc_exp = in_data[30:23];
  assign acc_round = in_data[7] && (in_data[8] || in_data[6:0] != 7'd0);
  assign acc_rounded = {1'b0, 1'b1, in_data[22:8]} + {16'd0, acc_round};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= take_acc;
    end
  end

  logic s1_clk;

  attn_icg u_s1_icg (
    .clk         (clk),
    .enable      (take_acc),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_last <= in_last;
    s1_zero <= acc_exp == 8'd0;
    s1_sign <= acc_sign;
    s1_aq <= acc_rounded[16] ? 15'd0 : acc_rounded[14:0];
    s1_exp <= {10'd0, acc_exp} + active_offset + {17'd0, acc_rounded[16]};
  end

  // STAGE 2: PARTIAL PRODUCTS
  // r[17:16] is 01, or 10 for r = 2^17, so the top partial product is aq or 2 * aq.
  logic [15:0] aq;
  logic        s2_valid;
  logic        s2_last;
  logic        s2_zero;
  logic        s2_sign;
  logic [17:0] s2_exp;
  logic [19:0] s2_part [4];
  logic [16:0] s2_top;

  assign aq = {1'b1, s1_aq};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clk;

  attn_icg u_s2_icg (
    .clk         (clk),
    .enable      (!stall && s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_last <= s1_last;
    s2_zero <= s1_zero;
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    for (int k = 0; k < 4; k++) begin
      s2_part[k] <= aq * active_recip[4*k +: 4];
    end
    s2_top <= active_recip[17] ? {aq, 1'b0} : {1'b0, aq};
  end

  // STAGE 3: PRODUCT AND EXPONENT RANGE
  // x = aq * r lies in (2^31, 2^33), and rounding adds at most one more to the exponent,
  // so the range checks are made here for the three possible exponents.
  logic        s3_valid;
  logic        s3_last;
  logic        s3_zero;
  logic        s3_sign;
  logic [32:0] s3_product;
  logic [7:0]  s3_exp;
  logic [2:0]  s3_over;
  logic [2:0]  s3_under;
  logic [17:0] exp_step [3];
  logic [32:0] product;

  assign exp_step[0] = s2_exp;
  assign exp_step[1] = s2_exp + 18'd1;
  assign exp_step[2] = s2_exp + 18'd2;

  always_comb begin
    product = 33'(s2_top) << 16;
    for (int k = 0; k < 4; k++) begin
      product = product + (33'(s2_part[k]) << (4 * k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (!stall) begin
      s3_valid <= s2_valid;
    end
  end

  logic s3_clk;

  attn_icg u_s3_icg (
    .clk         (clk),
    .enable      (!stall && s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_last <= s2_last;
    s3_zero <= s2_zero;
    s3_sign <= s2_sign;
    s3_exp <= s2_exp[7:0];
    s3_product <= product;
    for (int k = 0; k < 3; k++) begin
      s3_over[k] <= !exp_step[k][17] && exp_step[k][16:0] >= 17'd255;
      s3_under[k] <= exp_step[k][17] || exp_step[k][16:0] == 17'd0;
    end
  end

  // STAGE 4: BF16 ROUNDING
  logic        lead;
  logic [7:0]  mantissa;
  logic        guard;
  logic        sticky;
  logic [8:0]  mantissa_rounded;
  logic [1:0]  exp_rise;
  logic        over;
  logic        under;
  logic [15:0] bf16;

  assign lead = s3_product[32];
  assign mantissa = lead ? s3_product[32:25] : s3_product[31:24];
  assign guard = lead ? s3_product[24] : s3_product[23];
  assign sticky = lead ? s3_product[23:0] != 24'd0 : s3_product[22:0] != 23'd0;
  assign mantissa_rounded = {1'b0, mantissa} + {8'd0, guard && (sticky || mantissa[0])};
  assign exp_rise = {1'b0, lead} + {1'b0, mantissa_rounded[8]};
  assign over = s3_over[exp_rise];
  assign under = s3_under[exp_rise];

  always_comb begin
    if (s3_zero || under) begin
      bf16 = 16'h0000;
    end else if (over) begin
      bf16 = {s3_sign, 15'h7F7F};
    end else begin
      bf16 = {s3_sign, s3_exp + {6'd0, exp_rise}, mantissa_rounded[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else if (!stall) begin
      norm_valid <= s3_valid;
    end
  end

  logic out_clk;

  attn_icg u_out_icg (
    .clk         (clk),
    .enable      (!stall && s3_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    norm_data <= bf16;
    norm_last <= s3_last;
  end

  // PIPELINE CHECKS
  // A random start can leave the reset flops giving a false release for a few
  // edges, so the checks wait for RESET_FLOPS asserted edges in a row. The guard
  // is a bit, which starts at 0 without giving synthesis a start value.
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && take_acc) begin
      assert (!params_pending)
        else $error("accumulator beat reached the lane before its reciprocal was ready");
    end
  end

endmodule
