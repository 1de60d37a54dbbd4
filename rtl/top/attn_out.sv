// Output packer, four-beat skid buffer and output stream port.
module attn_out
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall_next,
  input  logic                 norm_valid,
  input  logic [16*HEADS-1:0]  norm_data,
  input  logic                 norm_last,
  input  logic                 hdr_pulse,
  output logic                 out_tvalid,
  input  logic                 out_tready,
  output logic [255:0]         out_tdata,
  output logic                 out_tlast,
  output logic                 out_hold,
  output logic                 prev_done,
  output logic                 ev_step
);

  localparam int SKID_DEPTH = 4;

  logic stall;

  // STALL FLOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // BEAT PACKER
  // The even dimension waits in half_data, and the odd one completes the beat.
  logic                half_full;
  logic [16*HEADS-1:0] half_data;
  logic                push;
  logic [256:0]        push_beat;

  assign push = !stall && norm_valid && half_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= 1'b0;
    end else if (!stall && norm_valid) begin
      half_full <= !half_full;
    end
  end

  logic half_clk;

  attn_icg u_half_icg (
    .clk         (clk),
    .enable      (!stall && norm_valid && !half_full),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= norm_data;
  end

  assign push_beat[256] = norm_last;

  for (genvar h = 0; h < HEADS; h++) begin : g_interleave
    assign push_beat[32*h +: 16] = half_data[16*h +: 16];
    assign push_beat[32*h + 16 +: 16] = norm_data[16*h +: 16];
  end

  // SKID BUFFER
  // Entry 0 is the port register, and the entries shift towards it as beats leave.
  logic [SKID_DEPTH-1:0] entry_valid;
  logic [256:0]          entry [SKID_DEPTH];
  logic                  pop;
  logic [SKID_DEPTH:0]   valid_above;          // entry_valid with an empty entry above the top

  assign pop = entry_valid[0] && out_tready;
  assign valid_above = {1'b0, entry_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      case ({push, pop})
        2'b10: entry_valid <= {entry_valid[SKID_DEPTH-2:0], 1'b1};
        2'b01: entry_valid <= {1'b0, entry_valid[SKID_DEPTH-1:1]};
        default: entry_valid <= entry_valid;
      endcase
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic load_new;

    if (i == 0) begin : g_first
      assign load_new = push && (pop ? !entry_valid[1] : !entry_valid[0]);
    end else begin : g_other
      assign load_new = push && (pop ? entry_valid[i] && !valid_above[i+1]
                                     : entry_valid[i-1] && !entry_valid[i]);
    end

    // Each entry keeps its own register, because the entries run on different clocks.
    logic [256:0] beat;

    // Entry 0 drives the port and keeps the free clock.
    if (i == 0) begin : g_port
      logic load_above;

      assign load_above = pop && !load_new;

      always_ff @(posedge clk) begin
        if (load_new) begin
          beat <= push_beat;
        end else if (load_above) begin
          beat <= entry[i+1];
        end
      end
    end else if (i < SKID_DEPTH - 1) begin : g_shift
      logic load_above;
      logic entry_clk;

      assign load_above = pop && !load_new;

      attn_icg u_entry_icg (
        .clk         (clk),
        .enable      (load_new || load_above),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (load_new) begin
          beat <= push_beat;
        end else begin
          beat <= entry[i+1];
        end
      end
    end else begin : g_top
      logic entry_clk;

      attn_icg u_entry_icg (
        .clk         (clk),
        .enable      (load_new),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        beat <= push_beat;
      end
    end

    assign entry[i] = beat;
  end

  assign out_tvalid = entry_valid[0];
  assign out_tdata = entry[0][255:0];
  // The skid entries have no reset, so tlast is qualified by the valid bit to
  // keep the port known after reset.
  assign out_tlast = entry_valid[0] && entry[0][256];

  // BACK-PRESSURE CAUSE
  logic ready_q;
  logic presented_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      presented_q <= 1'b0;
    end else begin
      ready_q <= out_tready;
      presented_q <= out_tvalid;
    end
  end

  assign out_hold = (presented_q && !ready_q) || entry_valid[1];

  // STEP ACCOUNTING
  logic       last_accepted;
  logic [2:0] steps_open;

  assign last_accepted = pop && out_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_open <= '0;
      ev_step <= 1'b0;
    end else begin
      steps_open <= steps_open + {2'd0, hdr_pulse} - {2'd0, last_accepted};
      ev_step <= last_accepted;
    end
  end

  assign prev_done = steps_open == 3'd0;

  // SKID CHECKS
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
      assert (!(push && entry_valid[SKID_DEPTH-1] && !pop))
        else $error("skid buffer overflow");
      assert (!(norm_valid && !stall && norm_last && !half_full))
        else $error("step ended on an even dimension");
      assert (!(hdr_pulse && steps_open == 3'd7))
        else $error("open step count overflow");
    end
  end

endmodule
