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
  output logic                  bank_we,
  output logic [3:0][6:0]       bank_addr,
  output logic [3:0][127:0]     bank_wdata,
  input  logic [3:0][127:0]     bank_rdata,

  // PEAK OF THE ROTATED VECTOR
  output logic                  peak_valid,
  output logic [23:0]           peak_key,       // {|y| - sign, sign} of the largest |y|
  output logic [7:0]            peak_emax,
  input  logic                  peak_take
);

  localparam logic [6:0] WORK_BASE = 7'd72;

  typedef enum logic [1:0] {
    ST_WAIT,
    ST_P1,
    ST_P1_DRAIN,
    ST_P2
  } state_t;

  // An item is one raw beat in pass 1 or one unit of four words in pass 2.
  typedef struct packed {
    logic       pass2;
    logic [1:0] slot;
    logic [2:0] index;      // beat of the vector in pass 1, unit in pass 2
  } item_t;

  // ISSUE STATE
  state_t     state;
  logic [3:0] vec;
  logic [1:0] slot;
  logic [3:0] rd_index;
  logic [3:0] p1_ops;
  logic [7:0] emax_q;

  // PIPELINE STATE
  logic       flight_valid [2];
  logic       flight_half  [2];
  item_t      flight_item  [2];
  logic       n0_valid;
  logic [1:0] n0_halves;
  item_t      n0_item;
  logic       n1_valid;
  item_t      n1_item;
  logic       n2_valid;
  item_t      n2_item;
  logic       n2_second;    // the pass 1 pair's second write is next
  logic       pb_valid;
  logic [1:0] items;
  logic       quad_valid;
  logic       unit_valid;

  logic [15:0][20:0] n0_data;
  logic [15:0][21:0] n1_data;
  logic [15:0][23:0] n2_data;
  logic [15:0][20:0] pb_data;

  // VECTOR OPENING
  logic open;
  logic vec_room;
  logic p2_start;

  assign vec_room = vec < quant_done + 4'd3;
  assign open     = state == ST_WAIT && vec < 4'd9 && vec < raw_vectors && vec_room;
  assign emax_vec = vec;

  // Pass 2 waits for the last pass 1 write and for the peak search to be empty.
  assign p2_start = state == ST_P1_DRAIN && p1_ops == 4'd8 && !peak_valid && !quad_valid && !unit_valid;

  // READ REQUEST
  logic       rd_pass2;
  logic       rd_half;
  logic       rd_first;
  logic       credit;
  logic       rd_req;
  logic [3:0] rd_banks;
  logic       leave_to_pb;

  assign rd_pass2    = state == ST_P2;
  assign rd_half     = rd_index[0];
  assign rd_first    = rd_pass2 || !rd_half;
  assign leave_to_pb = n2_valid && !n2_item.pass2 && !n2_item.index[0];

  // Items in flight or in N0 to N2 never exceed three, so a landing always finds
  // N0 free or about to advance.
  assign credit   = items < 2'd3 || leave_to_pb;
  assign rd_req   = (state == ST_P1 || state == ST_P2) && (!rd_first || credit);
  assign rd_banks = rd_pass2 ? 4'hF : (rd_half ? 4'b1000 : 4'b0100);

  // WRITE REQUEST
  logic wr_req;
  logic wr_go;
  logic rd_go;
  logic n2_leave;

  assign wr_req   = n2_valid && (n2_item.pass2 || n2_item.index[0]);
  assign wr_go    = wr_req && bank_free == 4'hF;
  assign rd_go    = rd_req && !wr_go && (rd_banks & ~bank_free) == 4'h0;
  assign n2_leave = leave_to_pb || (wr_go && (n2_item.pass2 || n2_second));

  // ADDRESSES
  logic [3:0][6:0] rd_addr;
  logic [3:0][6:0] wr_addr;
  logic [6:0]      rd_work;
  logic [6:0]      wr_work;

  assign rd_work = WORK_BASE + {2'd0, slot, 3'd0};
  assign wr_work = WORK_BASE + {2'd0, n2_item.slot, 3'd0};

  for (genvar b = 0; b < 4; b++) begin : g_addr
    assign rd_addr[b] = rd_pass2
                      ? rd_work + {3'd0, 2'(b) ^ rd_index[1:0], rd_index[2]}
                      : {vec, rd_index[3:1]};
    assign wr_addr[b] = n2_item.pass2
                      ? wr_work + {3'd0, 2'(b) ^ n2_item.index[1:0], n2_item.index[2]}
                      : wr_work + {4'd0, n2_item.index[2:1], n2_second};
  end

  // WRITE DATA
  // Word (p, k) holds lanes 2k, 2k+1 of beats 2p, 2p+1 and lies in bank p ^ (k mod 4).
  logic [3:0][127:0] word;
  logic [1:0]        rotation;

  assign rotation = n2_item.pass2 ? n2_item.index[1:0] : n2_item.index[2:1];

  for (genvar r = 0; r < 4; r++) begin : g_word
    for (genvar e = 0; e < 4; e++) begin : g_slot
      localparam int P1_LANE = 2 * r + (e & 1);
      logic [23:0] p1_value;

      if (e < 2) begin : g_beat_a
        assign p1_value = 24'($signed(n2_second ? pb_data[P1_LANE + 8] : pb_data[P1_LANE]));
      end else begin : g_beat_b
        assign p1_value = n2_second ? n2_data[P1_LANE + 8] : n2_data[P1_LANE];
      end

      assign word[r][32*e +: 32] = 32'($signed(n2_item.pass2 ? n2_data[4*r + e] : p1_value));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_wdata
    assign bank_wdata[b] = word[2'(b) ^ rotation];
  end

  // BANK PORT
  always_comb begin
    bank_ce   = 4'h0;
    bank_we   = wr_go;
    bank_addr = rd_addr;
    if (wr_go) begin
      bank_ce   = 4'hF;
      bank_addr = wr_addr;
    end else if (rd_go) begin
      bank_ce   = rd_banks;
    end
  end

  // ISSUE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state    <= ST_WAIT;
      vec      <= '0;
      slot     <= '0;
      rd_index <= '0;
      p1_ops   <= '0;
    end else begin
      if (wr_go && !n2_item.pass2) begin
        p1_ops <= p1_ops + 4'd1;
      end

      case (state)
        ST_WAIT: begin
          if (open) begin
            state    <= ST_P1;
            rd_index <= '0;
            p1_ops   <= '0;
          end
        end
        ST_P1: begin
          if (rd_go) begin
            rd_index <= rd_index + 4'd1;
            if (rd_index == 4'd15) begin
              state <= ST_P1_DRAIN;
            end
          end
        end
        ST_P1_DRAIN: begin
          if (p2_start) begin
            state    <= ST_P2;
            rd_index <= '0;
          end
        end
        ST_P2: begin
          if (rd_go) begin
            rd_index <= rd_index + 4'd1;
            if (rd_index == 4'd7) begin
              state <= ST_WAIT;
              vec   <= vec + 4'd1;
              slot  <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            end
          end
        end
        default: state <= ST_WAIT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      emax_q <= emax;
    end
    if (p2_start) begin
      peak_emax <= emax_q;
    end
  end

  // READ FLIGHT
  item_t rd_item;

  assign rd_item.pass2 = rd_pass2;
  assign rd_item.slot  = slot;
  assign rd_item.index = rd_pass2 ? rd_index[2:0] : rd_index[3:1];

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
    flight_half[1] <= flight_half[0];
    flight_item[1] <= flight_item[0];
  end

  // LANDING
  logic              land;
  logic              land_new;
  logic [15:0][20:0] land_data;
  logic [127:0]      raw_word;

  assign land     = flight_valid[1];
  assign land_new = land && (flight_item[1].pass2 || !flight_half[1]);
  assign raw_word = flight_half[1] ? bank_rdata[3] : bank_rdata[2];

  for (genvar i = 0; i < 8; i++) begin : g_conv
    logic signed [16:0] fixed;

    attn_rot_conv u_conv (
      .bf16  (raw_word[16*i +: 16]),
      .emax  (emax_q),
      .fixed (fixed)
    );

    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int N = 8 * h + i;
      localparam int P = N / 4;
      localparam int E = N % 4;
      logic [127:0] pass2_word;

      assign pass2_word   = bank_rdata[2'(P) ^ flight_item[1].index[1:0]];
      assign land_data[N] = flight_item[1].pass2 ? pass2_word[32*E +: 21] : 21'($signed(fixed));
    end
  end

  // PIPELINE CONTROL
  logic n2_free;
  logic n1_advance;
  logic n1_free;
  logic n0_advance;

  assign n2_free    = !n2_valid || n2_leave;
  assign n1_advance = n1_valid && n2_free;
  assign n1_free    = !n1_valid || n1_advance;
  assign n0_advance = n0_valid && n0_halves == 2'b11 && n1_free;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      n0_valid  <= 1'b0;
      n0_halves <= '0;
      n1_valid  <= 1'b0;
      n2_valid  <= 1'b0;
      n2_second <= 1'b0;
      pb_valid  <= 1'b0;
      items     <= '0;
    end else begin
      items <= items + 2'(rd_go && rd_first) - 2'(n2_leave);

      if (land_new) begin
        n0_valid  <= 1'b1;
        n0_halves <= flight_item[1].pass2 ? 2'b11 : 2'b01;
      end else begin
        if (n0_advance) begin
          n0_valid <= 1'b0;
        end
        if (land) begin
          n0_halves[1] <= 1'b1;
        end
      end

      if (n0_advance) begin
        n1_valid <= 1'b1;
      end else if (n1_advance) begin
        n1_valid <= 1'b0;
      end

      if (n1_advance) begin
        n2_valid <= 1'b1;
      end else if (n2_leave) begin
        n2_valid <= 1'b0;
      end

      if (wr_go && !n2_item.pass2) begin
        n2_second <= !n2_second;
      end

      if (leave_to_pb) begin
        pb_valid <= 1'b1;
      end else if (wr_go && !n2_item.pass2 && n2_second) begin
        pb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_new) begin
      n0_item <= flight_item[1];
    end
    if (n0_advance) begin
      n1_item <= n0_item;
    end
    if (n1_advance) begin
      n2_item <= n1_item;
    end
  end

  // DATA REGISTERS
  logic [15:0][21:0] stage_a;
  logic [15:0][23:0] stage_b;
  logic              n0_clk [2];
  logic              n1_clk;
  logic              n2_clk;
  logic              pb_clk;

  for (genvar h = 0; h < 2; h++) begin : g_n0
    attn_icg u_icg (
      .clk         (clk),
      .enable      (land && (flight_item[1].pass2 || flight_half[1] == h)),
      .test_enable (scan_en),
      .gated_clk   (n0_clk[h])
    );

    always_ff @(posedge n0_clk[h]) begin
      n0_data[8*h +: 8] <= land_data[8*h +: 8];
    end
  end

  attn_rot_bfly #(
    .FIRST (0),
    .W_IN  (21),
    .W_OUT (22)
  ) u_stage_a (
    .bypass (n0_item.pass2),
    .x      (n0_data),
    .y      (stage_a)
  );

  attn_icg u_n1_icg (
    .clk         (clk),
    .enable      (n0_advance),
    .test_enable (scan_en),
    .gated_clk   (n1_clk)
  );

  always_ff @(posedge n1_clk) begin
    n1_data <= stage_a;
  end

  attn_rot_bfly #(
    .FIRST (2),
    .W_IN  (22),
    .W_OUT (24)
  ) u_stage_b (
    .bypass (1'b0),
    .x      (n1_data),
    .y      (stage_b)
  );

  attn_icg u_n2_icg (
    .clk         (clk),
    .enable      (n1_advance),
    .test_enable (scan_en),
    .gated_clk   (n2_clk)
  );

  always_ff @(posedge n2_clk) begin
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
  logic [23:0] key       [16];
  logic [23:0] key_pair  [8];
  logic [23:0] key_quad  [4];
  logic [23:0] quad_q    [4];
  logic        quad_first;
  logic        quad_last;
  logic [23:0] half_key  [2];
  logic [23:0] unit_key;
  logic [23:0] unit_q;
  logic        unit_first;
  logic        unit_last;
  logic [23:0] running;
  logic [23:0] merged;

  assign peak_in = wr_go && n2_item.pass2;

  for (genvar n = 0; n < 16; n++) begin : g_key
    assign key[n] = {n2_data[n][22:0] ^ {23{n2_data[n][23]}}, n2_data[n][23]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_key_pair
    assign key_pair[i] = (key[2*i] > key[2*i+1]) ? key[2*i] : key[2*i+1];
  end

  for (genvar i = 0; i < 4; i++) begin : g_key_quad
    assign key_quad[i] = (key_pair[2*i] > key_pair[2*i+1]) ? key_pair[2*i] : key_pair[2*i+1];

    always_ff @(posedge clk) begin
      if (peak_in) begin
        quad_q[i] <= key_quad[i];
      end
    end
  end

  assign half_key[0] = (quad_q[0] > quad_q[1]) ? quad_q[0] : quad_q[1];
  assign half_key[1] = (quad_q[2] > quad_q[3]) ? quad_q[2] : quad_q[3];
  assign unit_key    = (half_key[0] > half_key[1]) ? half_key[0] : half_key[1];
  assign merged      = (unit_first || unit_q > running) ? unit_q : running;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      quad_valid <= 1'b0;
      unit_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      quad_valid <= peak_in;
      unit_valid <= quad_valid;
      if (unit_valid && unit_last) begin
        peak_valid <= 1'b1;
      end else if (peak_take) begin
        peak_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_in) begin
      quad_first <= n2_item.index == 3'd0;
      quad_last  <= n2_item.index == 3'd7;
    end
    if (quad_valid) begin
      unit_q     <= unit_key;
      unit_first <= quad_first;
      unit_last  <= quad_last;
    end
    if (unit_valid) begin
      running <= merged;
    end
  end

  assign peak_key = running;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || clear)
                   land_new |-> !n0_valid || n0_advance)
    else $error("rotation landing found N0 occupied");
  assert property (@(posedge clk) disable iff (!rst_n || clear)
                   leave_to_pb |-> !pb_valid)
    else $error("pair buffer overwritten");

endmodule
