// Passes 1 and 2 of the rotation: fixed-point conversion and the seven butterfly stages.
module attn_rot_xform (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,          // restart at vector 0 of the next step
  input  logic                  scan_en,

  // VECTOR AVAILABILITY
  input  logic [3:0]            raw_vectors,    // vectors of the rotated step with raw beats and emax in
  input  logic [3:0]            quant_done,     // vectors whose codes are written
  output logic [3:0]            emax_vec,
  input  logic [7:0]            emax,

  // BANK ACCESS
  input  logic [3:0]            bank_free,
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [3:0][6:0]       bank_addr,
  output logic [3:0][127:0]     bank_wdata,
  input  logic [3:0][127:0]     bank_rdata,
  output logic                  write_wait,     // a write is ready
  output logic [3:0]            write_banks,

  // PEAK OF THE ROTATED VECTOR
  output logic                  peak_valid,
  output logic [23:0]           peak_key,       // {|y| - sign, sign} of the largest |y|
  output logic [7:0]            peak_emax,
  input  logic                  peak_take
);

  localparam logic [6:0] PASS1_BASE = 7'd72;
  localparam logic [6:0] PASS2_BASE = 7'd96;

  // An item is one raw beat in pass 1 or one unit of four words in pass 2, and
  // travels as two half beats.
  typedef struct packed {
    logic       pass2;
    logic [1:0] slot;
    logic [2:0] index;      // beat of the vector in pass 1, unit in pass 2
  } item_t;

  // PHASE STATE
  // Phases run in the order P1(0) P1(1) P2(0) P1(2) P2(1) .. P1(8) P2(7) P2(8), so
  // the drain of a pass 1 hides behind the next vector's pass 1.
  logic       active;
  logic       phase2;
  logic [1:0] phase_slot;
  logic [3:0] rd_index;     // item in [3:1], half in [0]
  logic [3:0] p1_vec;
  logic [1:0] p1_slot;
  logic [3:0] p2_vec;
  logic [1:0] p2_slot;
  logic [7:0] p1_ops;       // pass 1 write ops of the step
  logic [3:0] p2_done;      // vectors whose pass 2 writes are all done
  logic [7:0] emax_q;

  // PIPELINE STATE
  logic       flight_valid [2];
  logic       flight_half  [2];
  item_t      flight_item  [2];
  logic [7:0] flight_emax  [2];
  logic       n0_valid;
  logic       n0_half;
  item_t      n0_item;
  logic       r1_valid;
  logic       r1_half;
  item_t      r1_item;
  logic       n1_valid;
  logic       n1_half;
  item_t      n1_item;
  logic       h_valid;
  logic       r2_valid;
  item_t      r2_item;
  logic       n2_valid;
  item_t      n2_item;
  logic       n2_op;        // second half of a pass 1 pair is written
  logic [1:0] n2_pairs;     // bank pairs written for the current op
  logic       pb_valid;
  logic [2:0] halves;       // half beats issued and not yet out of N2
  logic       pair_valid;
  logic       half_valid;

  logic [7:0][20:0]  n0_data;
  logic [7:0]        n0_neg;
  logic [7:0]        n0_carry;
  logic [7:0][20:0]  r1_data;
  logic [7:0][21:0]  n1_data;
  logic [7:0][22:0]  h_data;
  logic [7:0][22:0]  r2_data;
  logic [15:0][23:0] n2_data;
  logic [15:0][20:0] pb_data;

  // PHASE CHOICE
  logic p1_ready;
  logic p2_ready;
  logic go_p1;
  logic go_p2;

  assign p1_ready = p1_vec < 4'd9 && p1_vec < raw_vectors && p1_vec < quant_done + 4'd3
                 && p1_vec <= p2_vec + 4'd1;
  assign p2_ready = p2_vec < p1_vec && p1_ops >= {p2_vec, 3'd0} + 8'd8 && p2_done == p2_vec
                 && !peak_valid && !pair_valid && !half_valid;
  assign go_p1    = !active && p1_ready;
  assign go_p2    = !active && !go_p1 && p2_ready;
  assign emax_vec = go_p2 ? p2_vec : p1_vec;

  // READ REQUEST
  logic       rd_half;
  logic       rd_req;
  logic [3:0] rd_banks;
  logic       leave_to_pb;
  logic       n2_leave;

  assign rd_half     = rd_index[0];
  assign leave_to_pb = n2_valid && !n2_item.pass2 && !n2_item.index[0];

  // At most seven half beats are in flight or in N0, R1, N1, H, R2 and N2 (two),
  // so a landing always finds N0 free or about to advance.
  assign rd_req   = active && (halves < 3'd7 || leave_to_pb);
  assign rd_banks = phase2 ? (rd_half ? 4'b1100 : 4'b0011) : (rd_half ? 4'b1000 : 4'b0100);

  // WRITE REQUEST
  // An op writes all four banks, or the free pair of them when a query read or
  // the stream holds the other. A pass 1 pair takes two ops, a pass 2 unit one.
  logic       wr_req;
  logic [3:0] wr_mask;
  logic       wr_go;
  logic [1:0] wr_pairs;
  logic       op_done;
  logic       wr_last;
  logic       rd_go;

  assign wr_req      = n2_valid && (n2_item.pass2 || n2_item.index[0]);
  assign write_wait  = wr_req;
  assign write_banks = wr_req ? {{2{!n2_pairs[1]}}, {2{!n2_pairs[0]}}} : 4'h0;
  assign wr_pairs    = {write_banks[2] && &bank_free[3:2], write_banks[0] && &bank_free[1:0]};
  assign wr_mask     = {{2{wr_pairs[1]}}, {2{wr_pairs[0]}}};
  assign wr_go       = wr_pairs != 2'b00;
  assign op_done     = wr_go && (n2_pairs | wr_pairs) == 2'b11;
  assign wr_last     = op_done && (n2_item.pass2 || n2_op);
  assign rd_go       = rd_req && (rd_banks & ~bank_free) == 4'h0 && (rd_banks & wr_mask) == 4'h0;
  assign n2_leave    = leave_to_pb || wr_last;

  // ADDRESSES
  // Word (p, k) holds lanes 2k, 2k+1 of beats 2p, 2p+1 in bank p ^ (k mod 4), in
  // both passes.
  logic [3:0][6:0] rd_addr;
  logic [3:0][6:0] wr_addr;
  logic [6:0]      rd_work;
  logic [6:0]      wr_pass1;
  logic [6:0]      wr_pass2;

  assign rd_work  = PASS1_BASE + {2'd0, phase_slot, 3'd0};
  assign wr_pass1 = PASS1_BASE + {2'd0, n2_item.slot, 3'd0} + {4'd0, n2_item.index[2:1], n2_op};
  assign wr_pass2 = PASS2_BASE + {2'd0, n2_item.slot, 3'd0};

  for (genvar b = 0; b < 4; b++) begin : g_addr
    assign rd_addr[b] = phase2 ? rd_work + {3'd0, 2'(b) ^ rd_index[2:1], rd_index[3]}
                               : {p1_vec - 4'd1, rd_index[3:1]};
    assign wr_addr[b] = n2_item.pass2 ? wr_pass2 + {3'd0, 2'(b) ^ n2_item.index[1:0], n2_item.index[2]}
                                      : wr_pass1;
  end

  // WRITE DATA
  // The pass 1 inputs are sign-flipped by pair, which permutes the outputs so that
  // bank b always takes lanes 2b and 2b+1 of the half being written.
  for (genvar b = 0; b < 4; b++) begin : g_wdata
    for (genvar e = 0; e < 4; e++) begin : g_slot
      localparam int LANE = 2 * b + (e % 2);
      logic [23:0] pass1_value;

      if (e < 2) begin : g_beat_a
        assign pass1_value = 24'($signed(n2_op ? pb_data[LANE + 8] : pb_data[LANE]));
      end else begin : g_beat_b
        assign pass1_value = n2_op ? n2_data[LANE + 8] : n2_data[LANE];
      end

      assign bank_wdata[b][32*e +: 32] = 32'($signed(n2_item.pass2 ? n2_data[4*b + e] : pass1_value));
    end
  end

  // BANK PORT
  logic [3:0] rd_mask;

  assign rd_mask = rd_go ? rd_banks : 4'h0;
  assign bank_ce = wr_mask | rd_mask;
  assign bank_we = wr_mask;

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign bank_addr[b] = wr_mask[b] ? wr_addr[b] : rd_addr[b];
  end

  // PHASE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active   <= 1'b0;
      phase2   <= 1'b0;
      rd_index <= '0;
      p1_vec   <= '0;
      p1_slot  <= '0;
      p2_vec   <= '0;
      p2_slot  <= '0;
      p1_ops   <= '0;
      p2_done  <= '0;
    end else begin
      if (op_done && !n2_item.pass2) begin
        p1_ops <= p1_ops + 8'd1;
      end
      if (wr_last && n2_item.pass2 && n2_item.index == 3'd7) begin
        p2_done <= p2_done + 4'd1;
      end

      if (go_p1) begin
        active  <= 1'b1;
        phase2  <= 1'b0;
        p1_vec  <= p1_vec + 4'd1;
        p1_slot <= (p1_slot == 2'd2) ? 2'd0 : p1_slot + 2'd1;
      end else if (go_p2) begin
        active  <= 1'b1;
        phase2  <= 1'b1;
        p2_vec  <= p2_vec + 4'd1;
        p2_slot <= (p2_slot == 2'd2) ? 2'd0 : p2_slot + 2'd1;
      end else if (rd_go) begin
        rd_index <= rd_index + 4'd1;
        if (rd_index == 4'd15) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go_p1) begin
      phase_slot <= p1_slot;
    end
    if (go_p2) begin
      phase_slot <= p2_slot;
    end
  end

  logic p1_clk;
  logic p2_clk;

  attn_icg u_p1_icg (
    .clk         (clk),
    .enable      (go_p1),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    emax_q <= emax;
  end

  attn_icg u_p2_icg (
    .clk         (clk),
    .enable      (go_p2),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    peak_emax <= emax;
  end

  // READ FLIGHT
  item_t rd_item;

  assign rd_item.pass2 = phase2;
  assign rd_item.slot  = phase_slot;
  assign rd_item.index = rd_index[3:1];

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
    flight_half[0] <= rd_half;
    flight_item[0] <= rd_item;
    flight_emax[0] <= emax_q;
    flight_half[1] <= flight_half[0];
    land_half      <= {8{flight_half[0]}};
    flight_item[1] <= flight_item[0];
    flight_emax[1] <= flight_emax[0];
  end

  // LANDING
  // Pass 1 flips the sign of lane l of pair p by the parity of (l >> 1) & p.
  // The half select is kept in one copy for each element, because it steers
  // every landing bit ahead of the conversion.
  logic             land;
  logic [1:0]       land_pair;
  logic [7:0][20:0] land_data;
  logic [7:0]       land_neg;
  logic [7:0]       land_carry;
  logic [7:0]       land_half;

  assign land      = flight_valid[1];
  assign land_pair = flight_item[1].index[2:1];

  for (genvar i = 0; i < 8; i++) begin : g_land
    logic [15:0]  raw_element;
    logic [15:0]  whole;
    logic         round_up;
    logic [127:0] pass2_word;
    logic         flip;

    assign raw_element = land_half[i] ? bank_rdata[3][16*i +: 16] : bank_rdata[2][16*i +: 16];

    attn_rot_conv u_conv (
      .bf16     (raw_element),
      .emax     (flight_emax[1]),
      .whole    (whole),
      .round_up (round_up)
    );

    localparam bit LANE_BIT1 = ((i >> 1) & 1) != 0;
    localparam bit LANE_BIT2 = ((i >> 2) & 1) != 0;

    assign flip       = (LANE_BIT1 && land_pair[0]) ^ (LANE_BIT2 && land_pair[1]);
    assign pass2_word = land_half[i] ? bank_rdata[2 + i / 4] : bank_rdata[i / 4];

    // Pass 2 flips word b of unit k by the parity of b & k, which moves output
    // word p to bank p ^ k.
    localparam bit BANK_BIT0 = ((i / 4) & 1) != 0;
    logic unit_flip;

    assign unit_flip = (BANK_BIT0 && flight_item[1].index[0]) ^ (flight_half[1] && flight_item[1].index[1]);

    assign land_data[i]  = flight_item[1].pass2 ? pass2_word[32*(i%4) +: 21] : {5'd0, whole};
    assign land_neg[i]   = flight_item[1].pass2 ? unit_flip : raw_element[15] ^ flip;
    assign land_carry[i] = flight_item[1].pass2 ? unit_flip : round_up ^ land_neg[i];
  end

  // PIPELINE CONTROL
  // The first half waits in H and the second in R2 until both move into N2 as
  // one item.
  logic n2_free;
  logic r2_advance;
  logic r2_free;
  logic n1_advance;
  logic n1_free;
  logic r1_advance;
  logic r1_free;
  logic n0_advance;

  assign n2_free    = !n2_valid || n2_leave;
  assign r2_advance = r2_valid && n2_free;
  assign r2_free    = !r2_valid || r2_advance;
  assign n1_advance = n1_valid && (n1_half ? r2_free : (!h_valid || r2_advance));
  assign n1_free    = !n1_valid || n1_advance;
  assign r1_advance = r1_valid && n1_free;
  assign r1_free    = !r1_valid || r1_advance;
  assign n0_advance = n0_valid && r1_free;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      n0_valid  <= 1'b0;
      r1_valid  <= 1'b0;
      n1_valid  <= 1'b0;
      h_valid   <= 1'b0;
      r2_valid  <= 1'b0;
      n2_valid  <= 1'b0;
      n2_op     <= 1'b0;
      n2_pairs  <= '0;
      pb_valid  <= 1'b0;
      halves    <= '0;
    end else begin
      halves <= halves + 3'(rd_go) - (n2_leave ? 3'd2 : 3'd0);

      if (land) begin
        n0_valid <= 1'b1;
      end else if (n0_advance) begin
        n0_valid <= 1'b0;
      end

      if (n0_advance) begin
        r1_valid <= 1'b1;
      end else if (r1_advance) begin
        r1_valid <= 1'b0;
      end

      if (r1_advance) begin
        n1_valid <= 1'b1;
      end else if (n1_advance) begin
        n1_valid <= 1'b0;
      end

      if (n1_advance && !n1_half) begin
        h_valid <= 1'b1;
      end else if (r2_advance) begin
        h_valid <= 1'b0;
      end

      if (n1_advance && n1_half) begin
        r2_valid <= 1'b1;
      end else if (r2_advance) begin
        r2_valid <= 1'b0;
      end

      if (r2_advance) begin
        n2_valid <= 1'b1;
      end else if (n2_leave) begin
        n2_valid <= 1'b0;
      end

      if (op_done) begin
        n2_pairs <= '0;
        n2_op    <= !wr_last;
      end else if (wr_go) begin
        n2_pairs <= n2_pairs | wr_pairs;
      end

      if (leave_to_pb) begin
        pb_valid <= 1'b1;
      end else if (wr_last && !n2_item.pass2) begin
        pb_valid <= 1'b0;
      end
    end
  end

  // DATA REGISTERS
  logic [7:0][22:0]  level2;
  logic [15:0][23:0] stage_b;
  logic              n0_clk;
  logic              n1_clk;
  logic              h_clk;
  logic              r2_clk;
  logic              n2_clk;
  logic              pb_clk;

  attn_icg u_n0_icg (
    .clk         (clk),
    .enable      (land),
    .test_enable (scan_en),
    .gated_clk   (n0_clk)
  );

  always_ff @(posedge n0_clk) begin
    n0_item  <= flight_item[1];
    n0_half  <= flight_half[1];
    n0_data  <= land_data;
    n0_neg   <= land_neg;
    n0_carry <= land_carry;
  end

  logic [7:0][20:0] level0;
  logic [7:0][21:0] level1;
  logic             r1_clk;

  attn_rot_bfly #(
    .SPAN  (1),
    .W_IN  (21),
    .W_OUT (21)
  ) u_level0 (
    .bypass (n0_item.pass2),
    .x      (n0_data),
    .negate (n0_neg),
    .carry  (n0_carry),
    .y      (level0)
  );

  attn_icg u_r1_icg (
    .clk         (clk),
    .enable      (n0_advance),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_item <= n0_item;
    r1_half <= n0_half;
    r1_data <= level0;
  end

  attn_rot_bfly #(
    .SPAN  (2),
    .W_IN  (21),
    .W_OUT (22)
  ) u_level1 (
    .bypass (1'b0),
    .x      (r1_data),
    .negate (8'h00),
    .carry  (8'h00),
    .y      (level1)
  );

  attn_icg u_n1_icg (
    .clk         (clk),
    .enable      (r1_advance),
    .test_enable (scan_en),
    .gated_clk   (n1_clk)
  );

  always_ff @(posedge n1_clk) begin
    n1_item <= r1_item;
    n1_half <= r1_half;
    n1_data <= level1;
  end

  for (genvar i = 0; i < 4; i++) begin : g_level2
    logic signed [22:0] a;
    logic signed [22:0] b;

    assign a           = 23'($signed(n1_data[i]));
    assign b           = 23'($signed(n1_data[i+4]));
    assign level2[i]   = a + b;
    assign level2[i+4] = a - b;
  end

  attn_icg u_h_icg (
    .clk         (clk),
    .enable      (n1_advance && !n1_half),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_data <= level2;
  end

  attn_icg u_r2_icg (
    .clk         (clk),
    .enable      (n1_advance && n1_half),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_item <= n1_item;
    r2_data <= level2;
  end

  attn_rot_cross u_cross (
    .first  (h_data),
    .second (r2_data),
    .y      (stage_b)
  );

  attn_icg u_n2_icg (
    .clk         (clk),
    .enable      (r2_advance),
    .test_enable (scan_en),
    .gated_clk   (n2_clk)
  );

  always_ff @(posedge n2_clk) begin
    n2_item <= r2_item;
    n2_data <= stage_b;
  end

  attn_icg u_pb_icg (
    .clk         (clk),
    .enable      (leave_to_pb),
    .test_enable (scan_en),
    .gated_clk   (pb_clk)
  );

  for (genvar n = 0; n < 16; n++) begin : g_pb
    always_ff @(posedge pb_clk) begin
      pb_data[n] <= n2_data[n][20:0];
    end
  end

  // PEAK SEARCH
  // |y| is compared as {y ^ sign, sign}, which orders exactly as |y| and needs no
  // negation; the consumer adds the sign bit back.
  logic        peak_in;
  logic [23:0] key      [16];
  logic [23:0] key_pair [8];
  logic [23:0] pair_q   [8];
  logic [23:0] key_quad [4];
  logic [23:0] key_half [2];
  logic [23:0] half_q   [2];
  logic        pair_first;
  logic        pair_last;
  logic        half_first;
  logic        half_last;
  logic [23:0] unit_key;
  logic [23:0] running;
  logic [23:0] merged;

  assign peak_in = wr_last && n2_item.pass2;

  for (genvar n = 0; n < 16; n++) begin : g_key
    assign key[n] = {n2_data[n][22:0] ^ {23{n2_data[n][23]}}, n2_data[n][23]};
  end

  logic pair_clk;
  logic half_clk;
  logic running_clk;

  attn_icg u_pair_icg (
    .clk         (clk),
    .enable      (peak_in),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  attn_icg u_half_icg (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  attn_icg u_running_icg (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_key_pair
    assign key_pair[i] = (key[2*i] > key[2*i+1]) ? key[2*i] : key[2*i+1];

    always_ff @(posedge pair_clk) begin
      pair_q[i] <= key_pair[i];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_key_quad
    assign key_quad[i] = (pair_q[2*i] > pair_q[2*i+1]) ? pair_q[2*i] : pair_q[2*i+1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_key_half
    assign key_half[i] = (key_quad[2*i] > key_quad[2*i+1]) ? key_quad[2*i] : key_quad[2*i+1];

    always_ff @(posedge half_clk) begin
      half_q[i] <= key_half[i];
    end
  end

  assign unit_key = (half_q[0] > half_q[1]) ? half_q[0] : half_q[1];
  assign merged   = (half_first || unit_key > running) ? unit_key : running;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      pair_valid <= peak_in;
      half_valid <= pair_valid;
      if (half_valid && half_last) begin
        peak_valid <= 1'b1;
      end else if (peak_take) begin
        peak_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_first <= n2_item.index == 3'd0;
    pair_last  <= n2_item.index == 3'd7;
  end

  always_ff @(posedge half_clk) begin
    half_first <= pair_first;
    half_last  <= pair_last;
  end

  always_ff @(posedge running_clk) begin
    running <= merged;
  end

  assign peak_key = running;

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
                   land |-> !n0_valid || n0_advance)
    else $error("rotation landing found N0 occupied");
  assert property (@(posedge clk) disable iff (!$sampled(checks_armed) || !rst_n || clear)
                   leave_to_pb |-> !pb_valid)
    else $error("pair buffer overwritten");

endmodule
