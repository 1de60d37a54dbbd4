// Shifts a known pattern through every scan chain of a stitched netlist.
`ifdef ATTN_L32
`define ATTN_TOP colmar_attn_l32
`define SCAN_TILE attn_tile_l32
`else
`define ATTN_TOP colmar_attn
`define SCAN_TILE attn_tile
`endif
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 100;
`else
  localparam int CHAINS = 10;
`endif
  localparam int TAIL = 256;            // shifts checked beyond the longest chain
  localparam realtime PERIOD = 10ns;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  bit          pattern [CHAINS][];

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
`ifdef TOP_LEVEL
  `ATTN_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (clk),
    .cfg_rst_n  (rst_n),
    .kv_tvalid  (1'b0),
    .kv_tdata   ('0),
    .kv_tuser   ('0),
    .kv_tlast   (1'b0),
    .q_tvalid   (1'b0),
    .q_tdata    ('0),
    .q_tlast    (1'b0),
    .out_tready (1'b0),
    .kwb_ready  (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_TILE dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall      (1'b0),
    .bc_k       ('0),
    .bc_v       ('0),
    .bc_kscale  ('0),
    .bc_vscale  ('0),
    .bc_kvalid  (1'b0),
    .bc_kfirst  (1'b0),
    .bc_klast   (1'b0),
    .bc_vvalid  (1'b0),
    .bc_vlast   (1'b0),
    .bc_qload   (1'b0),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // PATTERN
  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    string       lengths_file;
    int unsigned longest;
    int unsigned shortest;
    int unsigned shifts;
    int unsigned state;
    int unsigned errors [CHAINS];
    int          first_error [CHAINS];
    int          broken;
    string       broken_list;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL scan_shift: no +lengths= file");
      $fatal(1);
    end
    $readmemh(lengths_file, length);

    longest = 0;
    shortest = '1;
    foreach (length[c]) begin
      if (length[c] == 0) begin
        $display("FAIL scan_shift: %s gives no length for chain %0d", lengths_file, c);
        $fatal(1);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      shortest = (length[c] < shortest) ? length[c] : shortest;
    end
    shifts = longest + TAIL;

    foreach (pattern[c]) begin
      pattern[c] = new[shifts];
      state = 32'h2545_f491 + c * 32'h9e37_79b9;
      for (int t = 0; t < shifts; t++) begin
        state = next_state(state);
        pattern[c][t] = state[7];
      end
    end

    // SHIFT
    // Every SDFH gives only QN, so a chain of odd length returns the pattern
    // inverted. A bit driven before shift t leaves the chain at shift t + length.
    foreach (errors[c]) begin
      errors[c] = 0;
      first_error[c] = -1;
    end
    for (int t = 0; t < shifts; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          automatic logic expected = pattern[c][t - length[c]] ^ length[c][0];
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) begin
              first_error[c] = t;
              $display("chain %0d: shift %0d gave %b, expected %b", c, t, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
        scan_in[c] = pattern[c][t];
      end
    end

    // RESULT
    broken = 0;
    broken_list = "";
    foreach (errors[c]) begin
      if (errors[c] > 0) begin
        broken++;
        broken_list = {broken_list, $sformatf(" %0d (%0d bad of %0d)", c, errors[c], shifts - length[c])};
      end
    end
    if (broken == 0) begin
      $display("PASS scan_shift: %0d chains of %0d to %0d flops return the pattern after %0d shifts at %0.0f ns",
               CHAINS, shortest, longest, shifts, PERIOD / 1ns);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains broken:%s", broken, CHAINS, broken_list);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule
