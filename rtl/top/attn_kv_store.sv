// K and V banks and the scale SRAM with read-first arbitration and the read merge.
module attn_kv_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stall_next,
  input  logic                 scan_en,

  // READ REQUESTS
  input  logic [3:0]           k_read_bank,         // planned K read, one-hot
  input  logic [7:0]           k_read_addr,
  input  logic [3:0]           v_read_bank,
  input  logic [7:0]           v_read_addr,
  input  logic                 scale_read,
  input  logic [7:0]           scale_read_addr,

  // READ DATA
  input  logic [3:0]           k_merge_sel,
  input  logic [3:0]           v_merge_sel,
  output logic [127:0]         k_read_data,
  output logic [127:0]         v_read_data,
  output logic [31:0]          scale_read_data,

  // WRITE QUEUE HEADS
  input  logic [3:0]           k_write_valid,
  input  logic [3:0][7:0]      k_write_addr,
  input  logic [3:0][127:0]    k_write_data,
  output logic [3:0]           k_write_done,
  input  logic [3:0]           v_write_valid,
  input  logic [3:0][7:0]      v_write_addr,
  input  logic [3:0][127:0]    v_write_data,
  output logic [3:0]           v_write_done,
  input  logic                 scale_write_valid,
  input  logic [7:0]           scale_write_addr,
  input  logic [31:0]          scale_write_data,
  output logic                 scale_write_done
);

  // PORT ARBITRATION
  // A planned read is issued only when the stall flops stay clear, so that no
  // read is in flight across a freeze. A write waits while its port reads.
  logic [3:0]           k_read;
  logic [3:0]           v_read;
  logic                 scale_issue;
  logic [3:0]           k_ce;
  logic [3:0]           v_ce;
  logic [3:0][7:0]      k_addr;
  logic [3:0][7:0]      v_addr;
  logic [3:0]           k_capture;
  logic [3:0]           v_capture;
  logic                 scale_capture;
  logic [3:0][127:0]    k_word;
  logic [3:0][127:0]    v_word;

  assign k_read = k_read_bank & {4{!stall_next}};
  assign v_read = v_read_bank & {4{!stall_next}};
  assign scale_issue = scale_read & !stall_next;

  assign k_write_done = k_write_valid & ~k_read;
  assign v_write_done = v_write_valid & ~v_read;
  assign scale_write_done = scale_write_valid & !scale_issue;

  assign k_ce = k_read | k_write_valid;
  assign v_ce = v_read | v_write_valid;

  for (genvar b = 0; b < 4; b++) begin : g_addr
    assign k_addr[b] = k_read[b] ? k_read_addr : k_write_addr[b];
    assign v_addr[b] = v_read[b] ? v_read_addr : v_write_addr[b];
  end

  // CAPTURE ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_capture <= '0;
      v_capture <= '0;
      scale_capture <= 1'b0;
    end else begin
      k_capture <= k_read;
      v_capture <= v_read;
      scale_capture <= scale_issue;
    end
  end

  // K BANKS
  attn_sram_256x128 u_kbank_0 (
    .clk         (clk),
    .ce          (k_ce[0]),
    .we          (k_write_done[0]),
    .addr        (k_addr[0]),
    .wdata       (k_write_data[0]),
    .capture     (k_capture[0]),
    .test_enable (scan_en),
    .rdata       (k_word[0])
  );

  attn_sram_256x128 u_kbank_1 (
    .clk         (clk),
    .ce          (k_ce[1]),
    .we          (k_write_done[1]),
    .addr        (k_addr[1]),
    .wdata       (k_write_data[1]),
    .capture     (k_capture[1]),
    .test_enable (scan_en),
    .rdata       (k_word[1])
  );

  attn_sram_256x128 u_kbank_2 (
    .clk         (clk),
    .ce          (k_ce[2]),
    .we          (k_write_done[2]),
    .addr        (k_addr[2]),
    .wdata       (k_write_data[2]),
    .capture     (k_capture[2]),
    .test_enable (scan_en),
    .rdata       (k_word[2])
  );

  attn_sram_256x128 u_kbank_3 (
    .clk         (clk),
    .ce          (k_ce[3]),
    .we          (k_write_done[3]),
    .addr        (k_addr[3]),
    .wdata       (k_write_data[3]),
    .capture     (k_capture[3]),
    .test_enable (scan_en),
    .rdata       (k_word[3])
  );

  // V BANKS
  attn_sram_256x128 u_vbank_0 (
    .clk         (clk),
    .ce          (v_ce[0]),
    .we          (v_write_done[0]),
    .addr        (v_addr[0]),
    .wdata       (v_write_data[0]),
    .capture     (v_capture[0]),
    .test_enable (scan_en),
    .rdata       (v_word[0])
  );

  attn_sram_256x128 u_vbank_1 (
    .clk         (clk),
    .ce          (v_ce[1]),
    .we          (v_write_done[1]),
    .addr        (v_addr[1]),
    .wdata       (v_write_data[1]),
    .capture     (v_capture[1]),
    .test_enable (scan_en),
    .rdata       (v_word[1])
  );

  attn_sram_256x128 u_vbank_2 (
    .clk         (clk),
    .ce          (v_ce[2]),
    .we          (v_write_done[2]),
    .addr        (v_addr[2]),
    .wdata       (v_write_data[2]),
    .capture     (v_capture[2]),
    .test_enable (scan_en),
    .rdata       (v_word[2])
  );

  attn_sram_256x128 u_vbank_3 (
    .clk         (clk),
    .ce          (v_ce[3]),
    .we          (v_write_done[3]),
    .addr        (v_addr[3]),
    .wdata       (v_write_data[3]),
    .capture     (v_capture[3]),
    .test_enable (scan_en),
    .rdata       (v_word[3])
  );

  // SCALE SRAM
  attn_sram_256x32 u_scale (
    .clk         (clk),
    .ce          (scale_issue | scale_write_valid),
    .we          (scale_write_done),
    .addr        (scale_issue ? scale_read_addr : scale_write_addr),
    .wdata       (scale_write_data),
    .capture     (scale_capture),
    .test_enable (scan_en),
    .rdata       (scale_read_data)
  );

  // READ MERGE
  // Pairs 0 and 1 lie west of the feeder and pairs 2 and 3 east of it. Each
  // chain ORs in one bank at a time, so no cut carries more than one word.
  logic [127:0] k_west;
  logic [127:0] k_east;
  logic [127:0] v_west;
  logic [127:0] v_east;

  assign k_west = (k_word[0] & {128{k_merge_sel[0]}}) | (k_word[1] & {128{k_merge_sel[1]}});
  assign k_east = (k_word[3] & {128{k_merge_sel[3]}}) | (k_word[2] & {128{k_merge_sel[2]}});
  assign v_west = (v_word[0] & {128{v_merge_sel[0]}}) | (v_word[1] & {128{v_merge_sel[1]}});
  assign v_east = (v_word[3] & {128{v_merge_sel[3]}}) | (v_word[2] & {128{v_merge_sel[2]}});

  assign k_read_data = k_west | k_east;
  assign v_read_data = v_west | v_east;

  // PORT CHECKS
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
      assert (!(stall_next && (|k_read || |v_read || scale_issue)))
        else $error("SRAM read issued while stall_next is 1");
      assert ((k_read_bank & (k_read_bank - 4'd1)) == 4'd0 && (v_read_bank & (v_read_bank - 4'd1)) == 4'd0)
        else $error("two banks of one kind read in a cycle");
      assert (!(scale_issue && scale_write_done))
        else $error("scale SRAM read and write in one cycle");
      assert ((k_write_done & k_read) == 4'd0 && (v_write_done & v_read) == 4'd0)
        else $error("bank written in a cycle in which it reads");
    end
  end

endmodule
