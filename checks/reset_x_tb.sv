// Holds both resets for their minimum length from an unknown start and checks the control outputs.
`ifdef ATTN_L32
`define ATTN_TOP colmar_attn_l32
`else
`define ATTN_TOP colmar_attn
`endif
`timescale 1ns/1ps

module reset_x_tb;

  import attn_pkg::*;

  localparam realtime CLK_PERIOD = 0.7407ns;
  localparam realtime CFG_PERIOD = 10ns;
  localparam int RST_CYCLES = 64;       // rst_n: 64 clk and 4 cfg_clk cycles
  localparam int CFG_RST_CYCLES = 8;    // cfg_rst_n: 8 cfg_clk and 8 clk cycles
  localparam int CHECK_CYCLES = 512;    // clk cycles watched after the later release

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   cfg_clk = 1'b0;
  logic                   cfg_rst_n = 1'b0;
  logic                   kv_tready;
  logic                   q_tready;
  logic                   out_tvalid;
  logic                   out_tlast;
  logic [255:0]           out_tdata;
  logic                   kwb_valid;
  logic                   kwb_last;
  logic [63:0]            kwb_data;
  logic                   cfg_ack;
  logic [31:0]            cfg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // DESIGN
  `ATTN_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .kv_tvalid  (1'b0),
    .kv_tready  (kv_tready),
    .kv_tdata   ('0),
    .kv_tuser   ('0),
    .kv_tlast   (1'b0),
    .q_tvalid   (1'b0),
    .q_tready   (q_tready),
    .q_tdata    ('0),
    .q_tlast    (1'b0),
    .out_tvalid (out_tvalid),
    .out_tready (1'b1),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .kwb_valid  (kwb_valid),
    .kwb_ready  (1'b1),
    .kwb_data   (kwb_data),
    .kwb_last   (kwb_last),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // RESETS
  bit clk_watch = 1'b0;
  bit cfg_watch = 1'b0;

  initial begin
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    clk_watch = 1'b1;
  end

  initial begin
    repeat (CFG_RST_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_watch = 1'b1;
  end

  // MONITORS
  // Data outputs (out_tdata, kwb_data, cfg_rdata) come from registers without
  // a reset and may stay unknown.
  int unsigned clk_checks = 0;
  int unsigned cfg_checks = 0;
  int unsigned unknown [string];
  realtime     first_unknown [string];

  function automatic void judge(string name, logic [SCAN_CHAINS-1:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk)
    if (clk_watch) begin
      judge("kv_tready", kv_tready);
      judge("q_tready", q_tready);
      judge("out_tvalid", out_tvalid);
      judge("out_tlast", out_tlast);
      judge("kwb_valid", kwb_valid);
      judge("kwb_last", kwb_last);
      judge("scan_out", scan_out);
      clk_checks++;
    end

  always @(negedge cfg_clk)
    if (cfg_watch) begin
      judge("cfg_ack", cfg_ack);
      cfg_checks++;
    end

  // RESULT
  initial begin
    wait (clk_watch && cfg_watch);
    repeat (CHECK_CYCLES) @(negedge clk);
    if (unknown.size() == 0) begin
      $display("PASS reset_x: no control output unknown in %0d clk and %0d cfg_clk cycles after resets of %0d clk and %0d cfg_clk cycles",
               clk_checks, cfg_checks, RST_CYCLES, CFG_RST_CYCLES);
    end else begin
      foreach (unknown[name])
        $display("%s unknown at %0d checks from %0.1f ns", name, unknown[name], first_unknown[name] / 1ns);
      $display("FAIL reset_x: %0d control outputs unknown after resets of %0d clk and %0d cfg_clk cycles",
               unknown.size(), RST_CYCLES, CFG_RST_CYCLES);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
