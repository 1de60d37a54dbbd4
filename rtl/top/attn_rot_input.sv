// Query stream port with framing, raw staging writes and the exponent maximum of each vector.
module attn_rot_input (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // QUERY PORT
  input  logic                 q_tvalid,
  output logic                 q_tready,
  input  logic [255:0]         q_tdata,
  input  logic                 q_tlast,

  // BUFFER STATE
  input  logic [1:0]           held_next,      // complete steps not released, next cycle
  input  logic                 fill_buf,
  input  logic                 free_valid,     // a buffer is released
  input  logic                 free_buf,

  // RAW WRITES
  output logic                 raw_we,
  output logic [6:0]           raw_addr,
  output logic [255:0]         raw_data,

  // STEP EVENTS
  output logic                 fill_start,     // first beat of a step
  output logic                 fill_done,      // beat 72 with q_tlast
  output logic                 fill_abort,     // misplaced or missing q_tlast
  output logic [1:0][3:0]      vec_count,      // vectors of each buffer with their emax stored

  // EMAX READ
  input  logic                 rd_buf,
  input  logic [3:0]           rd_vec,
  output logic [7:0]           rd_emax,

  // STATUS
  output logic                 st_q_misplaced_last,
  output logic                 st_q_nonfinite
);

  // INPUT REGISTER
  logic         in_valid;
  logic         in_last;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= q_tvalid && q_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= q_tdata;
    in_last <= q_tlast;
  end

  // FRAMING
  logic       dropping;
  logic [6:0] beat;
  logic       take;
  logic       beat_end;
  logic       dropping_next;
  logic [6:0] beat_next;
  logic       done_next;

  assign take       = in_valid && !dropping;
  assign beat_end   = beat == 7'd71;
  assign fill_start = take && beat == 7'd0;
  assign fill_done  = take && beat_end && in_last;
  assign fill_abort = take && (beat_end != in_last);

  always_comb begin
    dropping_next = dropping;
    beat_next     = beat;
    if (in_valid) begin
      if (dropping) begin
        dropping_next = !in_last;
      end else begin
        dropping_next = beat_end && !in_last;
        beat_next     = (in_last || beat_end) ? 7'd0 : beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      beat     <= '0;
    end else begin
      dropping <= dropping_next;
      beat     <= beat_next;
    end
  end

  // READY
  // A step that completes in the input register takes the last free buffer, so
  // ready is computed a cycle ahead, from the beat accepted now.
  assign done_next = q_tvalid && q_tready && q_tlast && !dropping_next && beat_next == 7'd71;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_tready <= 1'b0;
    end else begin
      q_tready <= held_next == 2'd0 || (held_next == 2'd1 && !done_next);
    end
  end

  assign raw_we   = take;
  assign raw_addr = beat;
  assign raw_data = in_data;

  // NON-FINITE ELEMENTS
  logic [15:0] elem_inf;
  logic [15:0] elem_live;
  logic        step_nonfinite;

  for (genvar i = 0; i < 16; i++) begin : g_elem
    assign elem_inf[i]  = in_data[16*i+7 +: 8] == 8'hFF;
    assign elem_live[i] = in_data[16*i+7 +: 8] != 8'h00 && !elem_inf[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_nonfinite <= 1'b0;
    end else if (take) begin
      step_nonfinite <= !(in_last || beat_end) && (|elem_inf || (step_nonfinite && !fill_start));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_q_misplaced_last <= 1'b0;
      st_q_nonfinite      <= 1'b0;
    end else begin
      st_q_misplaced_last <= fill_abort;
      st_q_nonfinite      <= fill_done && (|elem_inf || step_nonfinite);
    end
  end

  // EMAX, FIRST HALF OF THE TREE
  logic [7:0] exponent [16];
  logic [7:0] pair_max [8];
  logic [7:0] quad_max [4];

  for (genvar i = 0; i < 16; i++) begin : g_exp
    assign exponent[i] = elem_live[i] ? in_data[16*i+7 +: 8] : 8'h00;
  end

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign pair_max[i] = (exponent[2*i] > exponent[2*i+1]) ? exponent[2*i] : exponent[2*i+1];
  end

  logic       tree_valid;
  logic       tree_first;
  logic       tree_last;
  logic [3:0] tree_vec;
  logic       tree_buf;
  logic [7:0] tree_max [4];

  for (genvar i = 0; i < 4; i++) begin : g_quad
    assign quad_max[i] = (pair_max[2*i] > pair_max[2*i+1]) ? pair_max[2*i] : pair_max[2*i+1];

    always_ff @(posedge clk) begin
      tree_max[i] <= quad_max[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= take && !fill_abort;
    end
  end

  always_ff @(posedge clk) begin
    tree_first <= beat[2:0] == 3'd0;
    tree_last  <= beat[2:0] == 3'd7;
    tree_vec   <= beat[6:3];
    tree_buf   <= fill_buf;
  end

  // EMAX, SECOND HALF AND RUNNING MAXIMUM
  logic [7:0] half_max [2];
  logic [7:0] beat_max;
  logic [7:0] run_max;
  logic [7:0] vec_max;
  logic       run_clk;

  assign half_max[0] = (tree_max[0] > tree_max[1]) ? tree_max[0] : tree_max[1];
  assign half_max[1] = (tree_max[2] > tree_max[3]) ? tree_max[2] : tree_max[3];
  assign beat_max    = (half_max[0] > half_max[1]) ? half_max[0] : half_max[1];
  assign vec_max     = (tree_first || beat_max > run_max) ? beat_max : run_max;

  attn_icg u_run_icg (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_max <= vec_max;
  end

  // EMAX TABLE
  // Each entry is a register of its own behind its own clock gate, read through a
  // packed copy, because the sign-off reading maps no memory written under
  // several clocks.
  logic                 store;
  logic [1:0][8:0][7:0] table_all;

  assign store = tree_valid && tree_last;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    for (genvar v = 0; v < 9; v++) begin : g_vec
      logic       entry_clk;
      logic [7:0] table_q;

      attn_icg u_icg (
        .clk         (clk),
        .enable      (store && tree_buf == b && tree_vec == v),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        table_q <= vec_max;
      end

      assign table_all[b][v] = table_q;
    end

    // An abort clears the count in the same edge as a store of the dropped step,
    // and wins over it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vec_count[b] <= '0;
      end else if (((fill_start || fill_abort) && fill_buf == b) || (free_valid && free_buf == b)) begin
        vec_count[b] <= '0;
      end else if (store && tree_buf == b) begin
        vec_count[b] <= vec_count[b] + 4'd1;
      end
    end
  end

  assign rd_emax = table_all[rd_buf][rd_vec];

endmodule
