module tb_outctl_stream;
  timeunit 1ps;
  timeprecision 10fs;

  import attn_pkg::*;

  localparam int MAX_RES_BEATS = 65536;
  localparam int MAX_OUT_BEATS = 16384;
  localparam int STEP_BEATS    = 2 + DIM;
  localparam int TIMEOUT       = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #370.35 clk = ~clk;

  // STIMULUS
  logic [256:0] res_mem [MAX_RES_BEATS];
  logic [256:0] out_mem [MAX_OUT_BEATS];
  logic [31:0]  meta [3];
  int           res_count;
  int           out_count;
  int           step_count;
  int           hold_delay;
  int           bad_expect;
  string        data_dir;

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      $fatal(1, "no +data=DIR given");
    end
    if (!$value$plusargs("hold_delay=%d", hold_delay)) begin
      hold_delay = 1;
    end
    bad_expect = $test$plusargs("bad_expect");
    $readmemh({data_dir, "/meta.hex"}, meta);
    $readmemh({data_dir, "/res.hex"}, res_mem);
    $readmemh({data_dir, "/out.hex"}, out_mem);
    res_count = int'(meta[0]);
    out_count = int'(meta[1]);
    step_count = int'(meta[2]);
    if (bad_expect != 0) begin
      out_mem[5][0] = ~out_mem[5][0];
    end
  end

  // DEVICE UNDER TEST
  logic               stall_next;
  logic [HEADS-1:0]   res_valid;
  logic [255:0]       res_data;
  logic [HEADS-1:0]   res_last;
  logic               norm_valid;
  logic [127:0]       norm_data;
  logic               norm_last;
  logic               hdr_pulse;
  logic               out_tvalid;
  logic               out_tready;
  logic [255:0]       out_tdata;
  logic               out_tlast;
  logic               out_hold;
  logic               prev_done;
  logic               ev_step;

  attn_norm u_norm (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .stall_next (stall_next),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .norm_valid (norm_valid),
    .norm_data  (norm_data),
    .norm_last  (norm_last),
    .hdr_pulse  (hdr_pulse)
  );

  attn_out u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .stall_next (stall_next),
    .norm_valid (norm_valid),
    .norm_data  (norm_data),
    .norm_last  (norm_last),
    .hdr_pulse  (hdr_pulse),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .out_hold   (out_hold),
    .prev_done  (prev_done),
    .ev_step    (ev_step)
  );

  // STALL
  // The bench delays out_hold by hold_delay registers before the stall flops, and adds
  // bursts from the other causes.
  logic       stall;
  logic [3:0] hold_line;
  logic       other_cause;
  int         other_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      hold_line <= '0;
      other_cause <= 1'b0;
      other_left = 0;
    end else begin
      stall <= stall_next;
      hold_line <= {hold_line[2:0], out_hold};
      if (other_left > 0) begin
        other_left--;
      end else if ($urandom_range(59) == 0) begin
        other_left = $urandom_range(12, 1);
      end
      other_cause <= other_left > 0;
    end
  end

  assign stall_next = (hold_delay == 0 ? out_hold : hold_line[hold_delay-1]) || other_cause;

  // TILE RESULT PORTS
  // All eight tiles present a beat in the same cycle and hold it while the stall flop is set.
  logic         tile_valid;
  logic [255:0] tile_data;
  logic         tile_last;
  logic         tile_sum;
  int           res_index;
  int           since_sum;
  int           step_gap;
  logic         exact_lead;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
      tile_sum <= 1'b0;
      res_index = 0;
      since_sum = 0;
      step_gap = 0;
      exact_lead <= 1'b0;
    end else if (!stall) begin
      int  beat;
      logic send;

      beat = res_index % STEP_BEATS;
      since_sum++;
      send = 1'b0;
      if (res_index < res_count) begin
        case (beat)
          0: send = step_gap == 0;
          1: send = $urandom_range(2) != 0;
          2: send = since_sum >= HEADER_LEAD && (exact_lead || $urandom_range(3) == 0);
          default: send = exact_lead || $urandom_range(7) != 0;
        endcase
      end
      if (step_gap > 0) begin
        step_gap--;
      end
      tile_valid <= send;
      if (send) begin
        tile_data <= res_mem[res_index][255:0];
        tile_last <= res_mem[res_index][256];
        tile_sum <= beat == 0;
        if (beat == 0) begin
          since_sum = 0;
          exact_lead <= $urandom_range(1) == 0;
        end
        if (beat == STEP_BEATS - 1) begin
          step_gap = $urandom_range(3) == 0 ? 0 : $urandom_range(30);
        end
        res_index++;
      end
    end
  end

  assign res_valid = {HEADS{tile_valid}};
  assign res_data = tile_data;
  assign res_last = {HEADS{tile_last}};

  // OUTPUT SINK
  // Mode 0 is always ready, mode 1 raises out_tready only after it has seen out_tvalid,
  // mode 2 refuses at random and mode 3 refuses in long bursts.
  int out_index;
  int sink_mode;
  int refuse_left;

  assign sink_mode = (out_index / 64) % 4;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_tready <= 1'b0;
      refuse_left = 0;
    end else begin
      case (sink_mode)
        0: out_tready <= 1'b1;
        1: out_tready <= out_tvalid && $urandom_range(3) != 0;
        2: out_tready <= $urandom_range(2) == 0;
        default: begin
          if (refuse_left > 0) begin
            refuse_left--;
            out_tready <= 1'b0;
          end else begin
            out_tready <= 1'b1;
            if ($urandom_range(9) == 0) begin
              refuse_left = $urandom_range(60, 10);
            end
          end
        end
      endcase
    end
  end

  // CHECKS
  int           errors;
  int           headers_taken;
  int           steps_done;
  int           ev_count;
  int           idle_cycles;
  int           stall_cycles;
  int           hold_cycles;
  int           max_skid;
  logic         was_refused;
  logic [256:0] refused_beat;
  logic         last_moved;

  function automatic int skid_fill();
    int fill;
    fill = 0;
    for (int i = 0; i < 4; i++) begin
      fill += int'(u_out.entry_valid[i]);
    end
    return fill;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      errors = 0;
      headers_taken = 0;
      steps_done = 0;
      ev_count = 0;
      idle_cycles = 0;
      stall_cycles = 0;
      hold_cycles = 0;
      max_skid = 0;
      out_index = 0;
      was_refused = 1'b0;
      last_moved = 1'b0;
    end else begin
      if (prev_done != (headers_taken == steps_done)) begin
        $error("prev_done is %0d with %0d headers taken and %0d steps done", prev_done,
               headers_taken, steps_done);
        errors++;
      end
      if (ev_step != last_moved) begin
        $error("ev_step is %0d in the cycle after a last beat moved = %0d", ev_step, last_moved);
        errors++;
      end
      if (out_hold && !out_tvalid) begin
        $error("out_hold without a beat at the port");
        errors++;
      end
      if (was_refused && !(out_tvalid && {out_tlast, out_tdata} == refused_beat)) begin
        $error("a refused beat changed before it moved");
        errors++;
      end

      if (out_tvalid && out_tready) begin
        if (out_index >= out_count) begin
          $error("extra output beat %0d", out_index);
          errors++;
        end else if ({out_tlast, out_tdata} !== out_mem[out_index]) begin
          $error("beat %0d: got %0d/%h, expected %0d/%h", out_index, out_tlast, out_tdata,
                 out_mem[out_index][256], out_mem[out_index][255:0]);
          errors++;
        end
        out_index++;
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end

      if (ev_step) begin
        ev_count++;
      end
      if (tile_valid && tile_sum && !stall) begin
        headers_taken++;
      end
      if (out_tvalid && out_tready && out_tlast) begin
        steps_done++;
      end
      last_moved = out_tvalid && out_tready && out_tlast;
      was_refused = out_tvalid && !out_tready;
      refused_beat = {out_tlast, out_tdata};
      stall_cycles += int'(stall);
      hold_cycles += int'(out_hold);
      if (skid_fill() > max_skid) begin
        max_skid = skid_fill();
      end

      if (idle_cycles > TIMEOUT) begin
        $fatal(1, "no output beat for %0d cycles after beat %0d", TIMEOUT, out_index);
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    wait (out_index == out_count && res_index == res_count);
    repeat (200) @(posedge clk);
    if (ev_count != step_count) begin
      $error("%0d ev_step pulses for %0d steps", ev_count, step_count);
      errors++;
    end
    if (!prev_done) begin
      $error("prev_done is 0 after the last step");
      errors++;
    end
    $display("tb_outctl_stream: %0d beats, %0d steps, hold delay %0d, %0d stall cycles, %0d hold cycles, skid peak %0d, %0d errors",
             out_index, steps_done, hold_delay, stall_cycles, hold_cycles, max_skid, errors);
    if (errors != 0) begin
      $fatal(1, "tb_outctl_stream failed");
    end
    $display("PASS tb_outctl_stream");
    $finish;
  end

endmodule
