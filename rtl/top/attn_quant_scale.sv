// Iterative FP16 scale A x 2^(emax - 142) / Q of a vector and the FP32 score factor of a query.
module attn_quant_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        start,
  input  logic [22:0] peak_norm,      // A' = A x 2^s, in [2^22, 2^23) unless zero
  input  logic [4:0]  shift,
  input  logic [7:0]  emax,
  input  logic        key,            // Q = 7, else Q = 127
  input  logic        zero,
  output logic        busy,
  output logic        done,
  output logic [15:0] scale,
  output logic        saturated,
  output logic [31:0] factor
);

  localparam logic [23:0] FACTOR_SIG = 24'h8293EE;   // significand of 0x3A8293EE

  typedef enum logic [2:0] {
    S_IDLE,
    S_DIVIDE,
    S_EXPONENT,
    S_ROUND,
    S_DECODE,
    S_MULTIPLY,
    S_PACK
  } state_t;

  state_t state;
  logic [3:0] count;

  // CLOCK GATES
  logic operand_clk;
  logic divide_clk;
  logic quotient_clk;
  logic exponent_clk;
  logic round_clk;
  logic multiply_clk;
  logic decode_clk;
  logic pack_clk;

  attn_icg u_operand_icg (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  attn_icg u_divide_icg (
    .clk         (clk),
    .enable      (start || state == S_DIVIDE),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  attn_icg u_quotient_icg (
    .clk         (clk),
    .enable      (!start && state == S_DIVIDE),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  attn_icg u_exponent_icg (
    .clk         (clk),
    .enable      (state == S_EXPONENT),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  attn_icg u_round_icg (
    .clk         (clk),
    .enable      (state == S_ROUND),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  attn_icg u_multiply_icg (
    .clk         (clk),
    .enable      (state == S_DECODE || state == S_MULTIPLY),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  attn_icg u_decode_icg (
    .clk         (clk),
    .enable      (state == S_DECODE),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  attn_icg u_pack_icg (
    .clk         (clk),
    .enable      (state == S_PACK),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // OPERANDS
  logic [23:0] dividend;
  logic [6:0]  divisor;
  logic [4:0]  shift_q;
  logic [7:0]  emax_q;
  logic        key_q;
  logic        zero_q;

  always_ff @(posedge operand_clk) begin
    divisor <= key ? 7'd7 : 7'd127;
    shift_q <= shift;
    emax_q  <= emax;
    key_q   <= key;
    zero_q  <= zero;
  end

  // DIVISION BY Q, TWO BITS A CYCLE
  // The quotient is below 2^23 / 7, so its three top bits are always 0 and are
  // shifted out of a 21-bit register.
  logic [20:0] quotient;
  logic [6:0]  remainder;
  logic [7:0]  trial_a;
  logic [6:0]  rem_a;
  logic [7:0]  trial_b;
  logic [6:0]  rem_b;

  assign trial_a = {remainder, dividend[23]} - {1'b0, divisor};
  assign rem_a   = trial_a[7] ? {remainder[5:0], dividend[23]} : trial_a[6:0];
  assign trial_b = {rem_a, dividend[22]} - {1'b0, divisor};
  assign rem_b   = trial_b[7] ? {rem_a[5:0], dividend[22]} : trial_b[6:0];

  always_ff @(posedge divide_clk) begin
    if (start) begin
      dividend  <= {1'b0, peak_norm};
      remainder <= '0;
    end else begin
      dividend  <= {dividend[21:0], 2'b00};
      remainder <= rem_b;
    end
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[18:0], !trial_a[7], !trial_b[7]};
  end

  // EXPONENT AND ROUNDING POSITION
  // be is the biased FP16 exponent before rounding. Below 1 the value is a
  // subnormal and the rounding position moves up to the 2^-24 grid.
  logic [4:0]        length;
  logic signed [9:0] biased;
  logic signed [9:0] position;
  logic [4:0]        position_q;
  logic [4:0]        exp_field_q;
  logic              overflow_q;

  assign length   = key_q ? (quotient[20] ? 5'd21 : 5'd20) : (quotient[16] ? 5'd17 : 5'd16);
  assign biased   = $signed({5'd0, length}) + $signed({2'd0, emax_q}) - 10'sd128 - $signed({5'd0, shift_q});
  assign position = (biased >= 10'sd1) ? $signed({5'd0, length}) - 10'sd11
                                       : $signed({5'd0, length}) - 10'sd10 - biased;

  always_ff @(posedge exponent_clk) begin
    position_q  <= (position > 10'sd24) ? 5'd24 : position[4:0];
    exp_field_q <= (biased >= 10'sd1 && biased <= 10'sd30) ? 5'(biased - 10'sd1) : 5'd0;
    overflow_q  <= biased > 10'sd30;
  end

  // ROUNDING TO THE FP16 GRID
  logic [47:0] aligned;
  logic [23:0] whole;
  logic        round_up;
  logic [16:0] encoded;

  assign aligned  = {3'd0, quotient, 24'd0} >> position_q;
  assign whole    = aligned[47:24];
  assign round_up = aligned[23] && (|aligned[22:0] || remainder != 7'd0 || whole[0]);
  assign encoded  = {2'd0, exp_field_q, 10'd0} + {5'd0, whole[11:0]} + {16'd0, round_up};

  always_ff @(posedge round_clk) begin
    if (zero_q) begin
      scale     <= 16'h0000;
      saturated <= 1'b0;
    end else if (overflow_q || encoded >= 17'h0_7C00) begin
      scale     <= 16'h7BFF;
      saturated <= 1'b1;
    end else begin
      scale     <= encoded[15:0];
      saturated <= 1'b0;
    end
  end

  // DECODE FOR THE FACTOR
  logic [10:0]       sig;
  logic signed [7:0] sig_exp;
  logic [10:0]       sub_sig;
  logic [3:0]        sub_zeros;

  always_comb begin
    sub_zeros = 4'd10;
    for (int i = 0; i < 10; i++) begin
      if (scale[i]) begin
        sub_zeros = 4'(10 - i);
      end
    end
  end

  assign sub_sig = {1'b0, scale[9:0]} << sub_zeros;

  always_ff @(posedge decode_clk) begin
    if (scale[14:10] != 5'd0) begin
      sig_exp <= $signed({3'd0, scale[14:10]}) - 8'sd25;
    end else begin
      sig_exp <= -8'sd24 - $signed({4'd0, sub_zeros});
    end
  end

  always_ff @(posedge multiply_clk) begin
    if (state == S_MULTIPLY) begin
      sig <= {sig[9:0], 1'b0};
    end else if (scale[14:10] != 5'd0) begin
      sig <= {1'b1, scale[9:0]};
    end else begin
      sig <= sub_sig;
    end
  end

  // SHIFT AND ADD MULTIPLY BY C
  logic [34:0] product;

  always_ff @(posedge multiply_clk) begin
    if (state == S_DECODE) begin
      product <= '0;
    end else begin
      product <= {product[33:0], 1'b0} + (sig[10] ? {11'd0, FACTOR_SIG} : 35'd0);
    end
  end

  // FP32 PACKING
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic [24:0] mant_round;
  logic [7:0]  field;

  always_comb begin
    if (product[34]) begin
      mantissa = product[34:11];
      guard    = product[10];
      sticky   = |product[9:0];
    end else begin
      mantissa = product[33:10];
      guard    = product[9];
      sticky   = |product[8:0];
    end
  end

  assign mant_round = {1'b0, mantissa} + {24'd0, guard && (sticky || mantissa[0])};
  assign field      = 8'(sig_exp + 8'sd117 + (product[34] ? 8'sd11 : 8'sd10) + (mant_round[24] ? 8'sd1 : 8'sd0));

  always_ff @(posedge pack_clk) begin
    if (zero_q || key_q || scale == 16'h0000) begin
      factor <= 32'd0;
    end else begin
      factor <= {1'b0, field, mant_round[24] ? 23'd0 : mant_round[22:0]};
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= S_IDLE;
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= state == S_PACK;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_DIVIDE;
            count <= 4'd11;
          end
        end
        S_DIVIDE: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= S_EXPONENT;
          end
        end
        S_EXPONENT: state <= S_ROUND;
        S_ROUND:    state <= S_DECODE;
        S_DECODE: begin
          state <= S_MULTIPLY;
          count <= 4'd10;
        end
        S_MULTIPLY: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= S_PACK;
          end
        end
        S_PACK:     state <= S_IDLE;
        default:    state <= S_IDLE;
      endcase
    end
  end

  assign busy = state != S_IDLE || done;

endmodule
