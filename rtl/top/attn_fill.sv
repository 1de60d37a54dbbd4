// KV fill port with half bookkeeping, bank write entries and scale word assembly.
module attn_fill (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // FILL PORT
  input  logic               kv_tvalid,
  output logic               kv_tready,
  input  logic [511:0]       kv_tdata,
  input  logic [17:0]        kv_tuser,
  input  logic               kv_tlast,

  // STATUS PULSES
  output logic               st_kv_empty,
  output logic               st_kv_misplaced_last,
  output logic               st_kv_framing,
  output logic               st_kv_short_half,
  output logic               st_kv_nonfinite,

  // HALVES
  output logic [1:0]         k_full,
  output logic [1:0]         v_full,
  output logic [1:0][7:0]    half_n,
  output logic [1:0]         half_end,
  input  logic [1:0]         k_release,
  input  logic [1:0]         v_release,

  // PLANNED READS
  input  logic [3:0]         k_read_bank,
  input  logic [3:0]         v_read_bank,

  // BANK WRITES
  output logic [3:0]         k_write_valid,
  output logic [3:0][7:0]    k_write_addr,
  output logic [3:0][127:0]  k_write_data,
  input  logic [3:0]         k_write_done,
  output logic [3:0]         v_write_valid,
  output logic [3:0][7:0]    v_write_addr,
  output logic [3:0][127:0]  v_write_data,
  input  logic [3:0]         v_write_done,
  output logic               scale_write_valid,
  output logic [7:0]         scale_write_addr,
  output logic [31:0]        scale_write_data,
  input  logic               scale_write_done
);

  localparam int BEAT_W = 531;                  // {tlast, tuser, tdata}
  localparam logic [14:0] FP16_MAX = 15'h7bff;  // 65504

  // PORT BUFFER
  logic [1:0][BEAT_W-1:0] port_beat;
  logic [1:0]             port_valid;
  logic [1:0]             port_valid_next;
  logic                   port_wr;
  logic                   port_rd;
  logic                   port_take;
  logic                   port_pop;

  assign port_take = kv_tvalid && kv_tready;

  // A free entry follows the port, so the wide enables need no handshake term.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!port_valid[e]) begin
        port_beat[e] <= {kv_tlast, kv_tuser, kv_tdata};
      end
    end
  end

  always_comb begin
    port_valid_next = port_valid;
    if (port_pop) begin
      port_valid_next[port_rd] = 1'b0;
    end
    if (port_take) begin
      port_valid_next[port_wr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_wr <= 1'b0;
      port_rd <= 1'b0;
      kv_tready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      port_wr <= port_wr ^ port_take;
      port_rd <= port_rd ^ port_pop;
      kv_tready <= !(&port_valid_next);
    end
  end

  // HEAD BEAT
  // The beat at the head of the port buffer is classified in place.
  logic [511:0] beat_data;
  logic [17:0]  beat_user;
  logic         beat_valid;
  logic [15:0]  beat_scale;        // after the non-finite replacement
  logic         beat_nonfinite;
  logic         beat_is_v;
  logic         beat_end;
  logic         beat_last;
  logic         beat_retire;

  assign {beat_last, beat_user, beat_data} = port_beat[port_rd];
  assign beat_valid = port_valid[port_rd];
  assign beat_nonfinite = &beat_user[14:10];
  assign beat_scale = beat_nonfinite ? {beat_user[15], FP16_MAX} : beat_user[15:0];
  assign beat_is_v = beat_user[16];
  assign beat_end = beat_user[17];
  assign port_pop = beat_retire;

  // HALF STATE
  logic        fill_half;
  logic [7:0]  k_count;            // K beats taken into the half
  logic [7:0]  v_count;            // V beats taken
  logic [7:0]  v_left;             // V beats still due
  logic        in_v_part;
  logic        discarding;
  logic        pending_valid;
  logic [15:0] pending_scale;      // even token waiting for its pair
  logic [1:0]  close_pending;

  // BEAT CLASSIFICATION
  logic error_empty;
  logic error_last;
  logic error_framing;
  logic error;
  logic take_k;
  logic take_v;
  logic close;
  logic v_at_last;

  assign v_at_last = v_left == 8'd1;

  always_comb begin
    error_empty = 1'b0;
    error_last = 1'b0;
    error_framing = 1'b0;
    take_k = 1'b0;
    take_v = 1'b0;
    close = 1'b0;
    if (beat_valid && !discarding) begin
      if (!beat_is_v) begin
        error_framing = in_v_part || k_count[7];
        error_last = beat_last;
        take_k = !(in_v_part || k_count[7] || beat_last);
      end else if (!in_v_part && k_count == 8'd0) begin
        error_empty = 1'b1;
      end else if (beat_last != v_at_last) begin
        error_last = beat_last;
        error_framing = !beat_last;
      end else begin
        take_v = 1'b1;
        close = beat_last;
      end
    end
  end

  assign error = error_empty || error_last || error_framing;

  // SCALE WORD ASSEMBLY
  // With an odd K count the last K scale still waits when the first V beat
  // comes, so that beat first spends one cycle flushing it alone.
  logic        flush;
  logic        scale_need;
  logic [31:0] scale_word;
  logic [7:0]  scale_addr;

  assign flush = take_v && !in_v_part && pending_valid;

  always_comb begin
    if (flush) begin
      scale_need = 1'b1;
      scale_word = {16'd0, pending_scale};
      scale_addr = {fill_half, 1'b0, k_count[6:1]};
    end else if (take_k) begin
      scale_need = k_count[0];
      scale_word = {beat_scale, pending_scale};
      scale_addr = {fill_half, 1'b0, k_count[6:1]};
    end else begin
      scale_need = take_v && (v_count[0] || close);
      scale_word = v_count[0] ? {beat_scale, pending_scale} : {16'd0, beat_scale};
      scale_addr = {fill_half, 1'b1, v_count[6:1]};
    end
  end

  // COMMIT AND RETIRE
  logic       entry_ready;
  logic       scale_room;
  logic       k_part_free;
  logic       v_part_free;
  logic       k_go;
  logic       v_go;
  logic       flush_go;
  logic       scale_push;

  assign k_part_free = !k_full[fill_half] && !close_pending[fill_half];
  assign v_part_free = !v_full[fill_half] && !close_pending[fill_half];

  assign k_go = take_k && entry_ready && k_part_free && (!scale_need || scale_room);
  assign v_go = take_v && !flush && entry_ready && v_part_free && (!scale_need || scale_room);
  assign flush_go = flush && scale_room;
  assign scale_push = scale_need && (k_go || v_go || flush_go);

  assign beat_retire = beat_valid && (discarding || error || k_go || v_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      k_count <= '0;
      v_count <= '0;
      v_left <= '0;
      in_v_part <= 1'b0;
      discarding <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (flush_go) begin
        pending_valid <= 1'b0;
      end
      if (beat_retire && discarding) begin
        discarding <= !beat_last;
      end
      if (beat_retire && error) begin
        discarding <= !beat_last;
        k_count <= '0;
        v_count <= '0;
        v_left <= '0;
        in_v_part <= 1'b0;
        pending_valid <= 1'b0;
      end
      if (k_go) begin
        k_count <= k_count + 8'd1;
        v_left <= v_left + 8'd1;
        pending_valid <= !k_count[0];
      end
      if (v_go) begin
        in_v_part <= 1'b1;
        v_count <= v_count + 8'd1;
        v_left <= v_left - 8'd1;
        pending_valid <= !v_count[0] && !close;
      end
      if (v_go && close) begin
        fill_half <= !fill_half;
        k_count <= '0;
        v_count <= '0;
        v_left <= '0;
        in_v_part <= 1'b0;
      end
    end
  end

  // PENDING SCALE
  logic pending_load;
  logic pending_clk;

  assign pending_load = (k_go && !k_count[0]) || (v_go && !v_count[0]);

  attn_icg u_pending_icg (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_scale <= beat_scale;
  end

  // HALF RECORDS
  always_ff @(posedge clk) begin
    if (v_go && close) begin
      half_n[fill_half] <= k_count;
      half_end[fill_half] <= beat_end || !k_count[7];
    end
  end

  // WRITE ENTRIES
  // A committed beat stays in one of two entries until each of its four bank
  // words is written. Commits alternate between the entries, so entry_next is
  // also the older one while both hold words, and it goes first at every bank.
  logic [1:0][511:0] entry_data;
  logic [1:0][3:0]   entry_left;     // bank words still to write
  logic [1:0]        entry_is_v;
  logic [1:0][7:0]   entry_addr;
  logic              entry_next;     // entry of the next commit
  logic [1:0]        entry_done;     // every word left is sure to be written this cycle
  logic [1:0]        entry_follow;
  logic [1:0]        entry_commit;
  logic [1:0]        data_clk;
  logic [1:0]        meta_clk;
  logic [3:0]        write_entry;    // entry that a bank writes from
  logic [3:0]        written;

  // A word is sure to be written when its bank has no read planned, because a
  // stall only takes reads away. The next entry then follows a beat at the
  // port head from registers alone, without waiting for the commit decision.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [511:0] data;
    logic         is_v;
    logic [7:0]   addr;

    assign entry_done[e] = (entry_left[e] & (entry_is_v[e] ? v_read_bank : k_read_bank)) == 4'd0;
    assign entry_follow[e] = beat_valid && entry_next == e[0] && entry_done[e];
    assign entry_commit[e] = (k_go || v_go) && entry_next == e[0];

    attn_icg u_data_icg (
      .clk         (clk),
      .enable      (entry_follow[e]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[e])
    );

    always_ff @(posedge data_clk[e]) begin
      data <= beat_data;
    end

    attn_icg u_meta_icg (
      .clk         (clk),
      .enable      (entry_commit[e]),
      .test_enable (scan_en),
      .gated_clk   (meta_clk[e])
    );

    always_ff @(posedge meta_clk[e]) begin
      is_v <= v_go;
      addr <= {fill_half, v_go ? v_count[6:0] : k_count[6:0]};
    end

    assign entry_data[e] = data;
    assign entry_is_v[e] = is_v;
    assign entry_addr[e] = addr;
  end

  assign entry_ready = entry_done[entry_next];

  // WRITE SELECT
  for (genvar b = 0; b < 4; b++) begin : g_write
    assign write_entry[b] = entry_left[entry_next][b] ? entry_next : !entry_next;
    assign k_write_valid[b] = entry_left[write_entry[b]][b] && !entry_is_v[write_entry[b]];
    assign v_write_valid[b] = entry_left[write_entry[b]][b] && entry_is_v[write_entry[b]];
    assign k_write_addr[b] = entry_addr[write_entry[b]];
    assign v_write_addr[b] = entry_addr[write_entry[b]];
    assign k_write_data[b] = entry_data[write_entry[b]][128*b +: 128];
    assign v_write_data[b] = entry_data[write_entry[b]][128*b +: 128];
    assign written[b] = k_write_done[b] || v_write_done[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_left <= '0;
      entry_next <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (written[b]) begin
          entry_left[write_entry[b]][b] <= 1'b0;
        end
      end
      if (k_go || v_go) begin
        entry_left[entry_next] <= 4'hf;
        entry_next <= !entry_next;
      end
    end
  end

  // SCALE QUEUE
  logic [1:0] scale_holds;

  // A scale word is pushed at most every second beat, so the scale queue
  // needs no look at the read plan to keep up.
  attn_kv_queue #(.WIDTH(32)) u_squeue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (scale_push),
    .push_addr    (scale_addr),
    .push_data    (scale_word),
    .read_planned (1'b1),
    .write_done   (scale_write_done),
    .room         (scale_room),
    .head_valid   (scale_write_valid),
    .head_addr    (scale_write_addr),
    .head_data    (scale_write_data),
    .holds_half   (scale_holds)
  );

  // FULL FLAGS
  // A closed half is marked full only once every word of it has reached its
  // SRAM.
  logic [1:0] queued;

  for (genvar h = 0; h < 2; h++) begin : g_full
    assign queued[h] = (entry_left[0] != 4'd0 && entry_addr[0][7] == h[0])
                    || (entry_left[1] != 4'd0 && entry_addr[1][7] == h[0])
                    || scale_holds[h];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        k_full[h] <= 1'b0;
        v_full[h] <= 1'b0;
        close_pending[h] <= 1'b0;
      end else begin
        if (close_pending[h] && !queued[h]) begin
          k_full[h] <= 1'b1;
          v_full[h] <= 1'b1;
          close_pending[h] <= 1'b0;
        end
        if (k_release[h]) begin
          k_full[h] <= 1'b0;
        end
        if (v_release[h]) begin
          v_full[h] <= 1'b0;
        end
        if (v_go && close && fill_half == h[0]) begin
          close_pending[h] <= 1'b1;
        end
      end
    end
  end

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_kv_empty <= 1'b0;
      st_kv_misplaced_last <= 1'b0;
      st_kv_framing <= 1'b0;
      st_kv_short_half <= 1'b0;
      st_kv_nonfinite <= 1'b0;
    end else begin
      st_kv_empty <= beat_retire && error_empty;
      st_kv_misplaced_last <= beat_retire && error_last;
      st_kv_framing <= beat_retire && error_framing;
      st_kv_short_half <= v_go && close && !beat_end && !k_count[7];
      st_kv_nonfinite <= (k_go || v_go) && beat_nonfinite;
    end
  end

  // FILL CHECKS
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
    if (checks_armed && rst_n) begin
      assert (!(k_go && k_full[fill_half]) && !(v_go && v_full[fill_half]))
        else $error("fill write queued for a half that compute has not released");
      for (int b = 0; b < 4; b++) begin
        assert (!(k_write_done[b] && k_full[k_write_addr[b][7]]) && !(v_write_done[b] && v_full[v_write_addr[b][7]]))
          else $error("bank %0d written in a half that compute has not released", b);
      end
      assert (!(scale_write_done && (scale_write_addr[6] ? v_full[scale_write_addr[7]] : k_full[scale_write_addr[7]])))
        else $error("scale word written in a half that compute has not released");
      assert (!((k_release & ~k_full) != 2'b00 || (v_release & ~v_full) != 2'b00))
        else $error("release of a half that is not full");
      for (int b = 0; b < 4; b++) begin
        assert ((!k_write_valid[b] || k_read_bank[b] || k_write_done[b]) && (!v_write_valid[b] || v_read_bank[b] || v_write_done[b]))
          else $error("bank %0d word not written while its bank is free", b);
      end
    end
  end

  // ENTRY CHECKS
  // A shadow of the words written since each commit, kept apart from
  // entry_left, so that a write or a reuse of an entry is checked against
  // what the banks really took.
  bit [1:0]      check_holds;      // entry holds a committed beat
  bit [1:0][3:0] check_written;
  bit [1:0][3:0] written_now;

  always_comb begin
    written_now = '0;
    for (int b = 0; b < 4; b++) begin
      if (written[b]) begin
        written_now[write_entry[b]][b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_holds <= '0;
      check_written <= '0;
    end else begin
      check_written <= check_written | written_now;
      for (int e = 0; e < 2; e++) begin
        if (entry_commit[e]) begin
          check_holds[e] <= 1'b1;
          check_written[e] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (!written[b] || (check_holds[write_entry[b]] && !check_written[write_entry[b]][b]))
          else $error("bank %0d written twice for one beat", b);
        assert (!(k_write_done[b] && v_write_done[b]))
          else $error("K and V bank %0d written from one entry", b);
      end
      for (int e = 0; e < 2; e++) begin
        assert (!((entry_follow[e] || entry_commit[e]) && check_holds[e] && (check_written[e] | written_now[e]) != 4'hf))
          else $error("entry %0d reused before all its words are written", e);
        for (int h = 0; h < 2; h++) begin
          assert (!(entry_left[e] != 4'd0 && entry_addr[e][7] == h[0] && (entry_is_v[e] ? v_full[h] : k_full[h])))
            else $error("half %0d marked full with a word of entry %0d still to write", h, e);
        end
      end
    end
  end

endmodule
