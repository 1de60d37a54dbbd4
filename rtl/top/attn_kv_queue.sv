// Two-word write queue in front of one SRAM port.
module attn_kv_queue #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [7:0]       push_addr,
  input  logic [WIDTH-1:0] push_data,
  input  logic             read_planned,    // the port reads this cycle unless the stall holds it
  input  logic             write_done,
  output logic             room,
  output logic             head_valid,
  output logic [7:0]       head_addr,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       holds_half
);

  logic [1:0]             valid;
  logic [1:0][7:0]        addr;
  logic [1:0][WIDTH-1:0]  data;
  logic                   wr_ptr;
  logic                   rd_ptr;

  // A full queue still has room when no read is planned, because its head is
  // then written this cycle whatever the stall does.
  assign room = !(&valid) || !read_planned;

  // ENTRIES
  // A free entry follows the push bus, and so does a head that is sure to be
  // written this cycle, so the data enables need no handshake term.
  logic [1:0] entry_clk;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [7:0]       entry_addr;
    logic [WIDTH-1:0] entry_data;

    attn_icg u_entry_icg (
      .clk         (clk),
      .enable      (!valid[e] || (rd_ptr == e[0] && !read_planned)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_addr <= push_addr;
      entry_data <= push_data;
    end

    assign addr[e] = entry_addr;
    assign data[e] = entry_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      wr_ptr <= 1'b0;
      rd_ptr <= 1'b0;
    end else begin
      if (write_done) begin
        valid[rd_ptr] <= 1'b0;
      end
      if (push) begin
        valid[wr_ptr] <= 1'b1;
      end
      wr_ptr <= wr_ptr ^ push;
      rd_ptr <= rd_ptr ^ write_done;
    end
  end

  assign head_valid = valid[rd_ptr];
  assign head_addr = addr[rd_ptr];
  assign head_data = data[rd_ptr];

  for (genvar h = 0; h < 2; h++) begin : g_holds
    assign holds_half[h] = (valid[0] && addr[0][7] == h[0]) || (valid[1] && addr[1][7] == h[0]);
  end

  // QUEUE CHECKS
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
      assert (!push || room)
        else $error("write queue overflow");
      assert (!write_done || head_valid)
        else $error("write reported from an empty queue");
      assert (!(head_valid && !read_planned) || write_done)
        else $error("queue head not written on a free port");
    end
  end

endmodule
