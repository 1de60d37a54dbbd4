module tb_outctl_regs;
  timeunit 1ps;
  timeprecision 10fs;

  import attn_pkg::*;

  localparam realtime CLK_PERIOD     = 740.7;
  localparam realtime CFG_PERIOD     = 10000.0;
  localparam realtime RST_MIN        = 64 * CLK_PERIOD;     // 64 clk cycles, above 4 cfg_clk cycles
  localparam realtime CFG_RST_MIN    = 8 * CFG_PERIOD;      // 8 cfg_clk cycles, above 8 clk cycles
  localparam int      CLK_ANSWER_MAX = 12;
  localparam int      SWEEP_CYCLES   = 110;                 // clk cycles from a request to past its return to idle

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CFG_STATUS   = 16'h0004;
  localparam logic [15:0] ADDR_CFG_SCRATCH  = 16'h0008;
  localparam logic [15:0] ADDR_SCRATCH      = 16'h0100;
  localparam logic [15:0] ADDR_STATUS       = 16'h0104;
  localparam logic [15:0] ADDR_LANES        = 16'h0108;
  localparam logic [15:0] ADDR_STEPS        = 16'h0110;
  localparam logic [15:0] ADDR_TOKENS       = 16'h0114;
  localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0118;
  localparam logic [15:0] ADDR_ROT_CYCLES   = 16'h011C;

  // CLOCKS AND RESET PINS
  logic cfg_clk = 1'b0;
  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic cfg_rst_n_pin = 1'b0;
  logic scan_mode = 1'b0;

  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  initial begin
    #($urandom_range(740) * 1.0);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic        rst_sync_n;
  logic        cfg_rst_sync_n;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  status_pulse;
  logic        ev_step;
  logic        ev_token;
  logic        stall_next;
  logic [31:0] rot_cycles = 32'd777;

  attn_reset_sync u_reset (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n_pin),
    .cfg_rst_n      (cfg_rst_n_pin),
    .scan_mode      (scan_mode),
    .rst_sync_n     (rst_sync_n),
    .cfg_rst_sync_n (cfg_rst_sync_n)
  );

  attn_regs u_regs (
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_rst_sync_n),
    .rst_pin_n            (rst_n_pin),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .st_kv_empty          (status_pulse[0]),
    .st_kv_misplaced_last (status_pulse[1]),
    .st_kv_framing        (status_pulse[2]),
    .st_kv_short_half     (status_pulse[3]),
    .st_kv_nonfinite      (status_pulse[4]),
    .st_q_misplaced_last  (status_pulse[5]),
    .st_q_nonfinite       (status_pulse[6]),
    .st_scale_sat         (status_pulse[7]),
    .ev_step              (ev_step),
    .ev_token             (ev_token),
    .stall_next           (stall_next),
    .rot_cycles           (rot_cycles)
  );

  // CLK-SIDE EVENTS AND MODEL
  // The model counts the events that the bench drives, with the same synchronous reset.
  logic        events_on = 1'b0;
  logic [7:0]  pulse_request = '0;      // one-cycle STATUS pulses asked for by the sequence
  int unsigned step_pulses_left = 0;
  logic [31:0] model_steps;
  logic [31:0] model_tokens;
  logic [31:0] model_stall_cycles;
  logic        model_stall;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      model_steps <= '0;
      model_tokens <= '0;
      model_stall_cycles <= '0;
      model_stall <= 1'b0;
    end else begin
      model_steps <= model_steps + 32'(ev_step);
      model_tokens <= model_tokens + 32'(ev_token);
      model_stall <= stall_next;
      model_stall_cycles <= model_stall_cycles + 32'(model_stall);
    end

    status_pulse <= pulse_request;
    pulse_request <= '0;
    ev_step <= (events_on && $urandom_range(7) == 0) || step_pulses_left != 0;
    if (step_pulses_left != 0) begin
      step_pulses_left--;
    end
    ev_token <= events_on && $urandom_range(3) == 0;
    stall_next <= events_on && $urandom_range(1) == 0;
  end

  // ACKNOWLEDGE MONITOR
  int   cyc = 0;                // index of the current cfg_clk cycle
  int   edges_after_fall = 0;   // cfg_clk edges since cfg_rst_n_pin fell
  int   errors = 0;
  int   bad_expect;
  logic expecting = 1'b0;       // a request is outstanding
  int   last_latency = 0;
  int   max_clk_latency = 0;      // of clk-register reads that were not aborted

  always @(posedge cfg_clk) begin
    if (cfg_ack && !expecting && cfg_rst_sync_n) begin
      $display("ERROR %0t: acknowledge with no request outstanding", $realtime);
      errors++;
    end
    cyc++;
    if (!cfg_rst_n_pin) begin
      edges_after_fall++;
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // REQUESTS
  function automatic logic is_cfg_addr(input logic [15:0] addr);
    return addr[15:2] <= 14'h0002;
  endfunction

  // Every task starts and ends at a falling edge of cfg_clk and drives the request for the
  // cycle that follows, so the next call is in the cycle after the acknowledge.
  task automatic request(input logic we, input logic [15:0] addr, input logic [31:0] wdata);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_we = $urandom_range(1);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic wait_answer(input int request_cycle, input int limit, output logic answered,
                             output logic [31:0] rdata, output int latency);
    answered = 1'b0;
    rdata = 'x;
    latency = 0;
    while (cyc - request_cycle <= limit) begin
      if (cfg_ack) begin
        answered = 1'b1;
        rdata = cfg_rdata;
        latency = cyc - request_cycle;
        @(negedge cfg_clk);
        expecting = 1'b0;
        return;
      end
      @(negedge cfg_clk);
    end
    expecting = 1'b0;
  endtask

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int latency);
    int   request_cycle;
    logic answered;

    request_cycle = cyc;
    expecting = 1'b1;
    request(we, addr, wdata);
    wait_answer(request_cycle, 40, answered, rdata, latency);
    if (!answered) begin
      fail($sformatf("no answer to %s of 0x%04h", we ? "write" : "read", addr));
    end
    last_latency = latency;
    if (!is_cfg_addr(addr) && rdata !== '0 && latency > max_clk_latency) begin
      max_clk_latency = latency;
    end
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    int          latency;

    access(1'b0, addr, '0, rdata, latency);
    if (rdata !== expected) begin
      fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
    end
    if (is_cfg_addr(addr) ? latency != 2 : latency > CLK_ANSWER_MAX) begin
      fail($sformatf("read 0x%04h answered in cycle %0d", addr, latency));
    end
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int          latency;

    access(1'b1, addr, wdata, rdata, latency);
    if (rdata !== '0) begin
      fail($sformatf("write 0x%04h answered with 0x%08h", addr, rdata));
    end
    if (is_cfg_addr(addr) ? latency != 2 : latency > CLK_ANSWER_MAX) begin
      fail($sformatf("write 0x%04h answered in cycle %0d", addr, latency));
    end
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] rdata);
    int latency;

    access(1'b0, addr, '0, rdata, latency);
  endtask

  task automatic counter_check(input logic [15:0] addr, input string name);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] rdata;

    low = addr == ADDR_STEPS ? model_steps : addr == ADDR_TOKENS ? model_tokens
          : model_stall_cycles;
    read_value(addr, rdata);
    high = addr == ADDR_STEPS ? model_steps : addr == ADDR_TOKENS ? model_tokens
           : model_stall_cycles;
    if (rdata - low > high - low) begin
      fail($sformatf("%s read 0x%08h outside the window 0x%08h to 0x%08h", name, rdata, low, high));
    end
  endtask

  // Waits until the cfg_clk side sees rst_n released, so clk registers are served again.
  task automatic wait_clk_ready();
    logic [31:0] rdata;

    for (int i = 0; i < 20; i++) begin
      read_value(ADDR_CFG_STATUS, rdata);
      if (!rdata[8]) begin
        return;
      end
    end
    fail("clk_in_reset stays set");
  endtask

  // NORMAL OPERATION
  task automatic test_cfg_registers();
    logic [31:0] value;

    read_check(ADDR_ID, bad_expect != 0 ? 32'hC0A7_0002 : 32'hC0A7_0001);
    read_check(ADDR_CFG_STATUS, '0);
    read_check(ADDR_CFG_SCRATCH, '0);
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      write_check(ADDR_CFG_SCRATCH, value);
      read_check(ADDR_CFG_SCRATCH, value);
    end
    write_check(ADDR_CFG_SCRATCH | 16'h0003, 32'h1234_5678);
    read_check(ADDR_CFG_SCRATCH | 16'h0001, 32'h1234_5678);
    write_check(ADDR_CFG_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_CFG_STATUS, '0);
  endtask

  task automatic test_overrun();
    logic [31:0] rdata;
    int          request_cycle;
    int          latency;
    logic        answered;

    // second request in the cycle after the first
    request_cycle = cyc;
    expecting = 1'b1;
    request(1'b0, ADDR_ID, '0);
    request(1'b1, ADDR_CFG_SCRATCH, 32'hDEAD_0001);
    wait_answer(request_cycle, 40, answered, rdata, latency);
    if (!answered || rdata !== 32'hC0A7_0001 || latency != 2) begin
      fail("first of two requests not answered in cycle 2");
    end
    repeat (4) @(negedge cfg_clk);
    read_check(ADDR_CFG_STATUS, 32'h0000_0002);
    read_check(ADDR_CFG_SCRATCH, 32'h1234_5678);
    write_check(ADDR_CFG_STATUS, 32'h0000_0001);
    read_check(ADDR_CFG_STATUS, 32'h0000_0002);
    write_check(ADDR_CFG_STATUS, 32'h0000_0002);
    read_check(ADDR_CFG_STATUS, '0);

    // second request in the acknowledge cycle
    request_cycle = cyc;
    expecting = 1'b1;
    request(1'b0, ADDR_ID, '0);
    @(negedge cfg_clk);
    request(1'b1, ADDR_CFG_SCRATCH, 32'hDEAD_0002);
    if (cyc - request_cycle != 3) begin
      fail("bench lost its cycle count");
    end
    repeat (4) @(negedge cfg_clk);
    expecting = 1'b0;
    read_check(ADDR_CFG_STATUS, 32'h0000_0002);
    read_check(ADDR_CFG_SCRATCH, 32'h1234_5678);
    write_check(ADDR_CFG_STATUS, 32'h0000_0002);

    // a request during a clk access
    request_cycle = cyc;
    expecting = 1'b1;
    request(1'b0, ADDR_LANES, '0);
    @(negedge cfg_clk);
    request(1'b1, ADDR_SCRATCH, 32'hDEAD_0003);
    wait_answer(request_cycle, 40, answered, rdata, latency);
    if (!answered || rdata !== 32'(LANES)) begin
      fail("clk access with an overrun not answered");
    end
    read_check(ADDR_CFG_STATUS, 32'h0000_0002);
    read_check(ADDR_SCRATCH, '0);
    write_check(ADDR_CFG_STATUS, 32'h0000_0003);
    read_check(ADDR_CFG_STATUS, '0);
  endtask

  task automatic test_clk_registers();
    logic [31:0] value;
    logic [7:0]  status;

    read_check(ADDR_LANES, 32'(LANES));
    read_check(ADDR_SCRATCH, '0);
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      write_check(ADDR_SCRATCH, value);
      read_check(ADDR_SCRATCH, value);
    end
    write_check(ADDR_SCRATCH | 16'h0002, 32'hA5A5_0F0F);
    read_check(ADDR_SCRATCH | 16'h0003, 32'hA5A5_0F0F);

    // STATUS bits, one at a time, then W1C
    read_check(ADDR_STATUS, '0);
    status = '0;
    for (int b = 0; b < 8; b++) begin
      @(negedge clk);
      pulse_request = 8'(1 << b);
      repeat (4) @(negedge clk);
      @(negedge cfg_clk);
      status[b] = 1'b1;
      read_check(ADDR_STATUS, 32'(status));
    end
    write_check(ADDR_STATUS, 32'h0000_0055);
    status &= ~8'h55;
    read_check(ADDR_STATUS, 32'(status));
    write_check(ADDR_STATUS, 32'hFFFF_FF00);
    read_check(ADDR_STATUS, 32'(status));
    write_check(ADDR_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_STATUS, '0);

    // read-only registers ignore writes
    write_check(ADDR_LANES, 32'hFFFF_FFFF);
    read_check(ADDR_LANES, 32'(LANES));
    write_check(ADDR_STEPS, 32'hFFFF_FFFF);
    read_check(ADDR_STEPS, model_steps);
    write_check(ADDR_ROT_CYCLES, 32'hFFFF_FFFF);
    read_check(ADDR_ROT_CYCLES, rot_cycles);
    @(negedge clk);
    rot_cycles = 32'd1013;
    @(negedge cfg_clk);
    read_check(ADDR_ROT_CYCLES, 32'd1013);

    // counters under traffic, back to back
    events_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      counter_check(ADDR_STEPS, "STEPS");
      counter_check(ADDR_TOKENS, "TOKENS");
      counter_check(ADDR_STALL_CYCLES, "STALL_CYCLES");
    end
    events_on = 1'b0;
    repeat (4) @(negedge cfg_clk);
    read_check(ADDR_STEPS, model_steps);
    read_check(ADDR_TOKENS, model_tokens);
    read_check(ADDR_STALL_CYCLES, model_stall_cycles);
  endtask

  task automatic test_other_addresses();
    logic [15:0] others [12] = '{16'h000C, 16'h0010, 16'h00FC, 16'h010C, 16'h0120, 16'h0200,
                                 16'h1100, 16'h8100, 16'h8004, 16'h4108, 16'hFFFC, 16'h0180};

    write_check(ADDR_SCRATCH, 32'h0BAD_CAFE);
    write_check(ADDR_CFG_SCRATCH, 32'h0000_BEEF);
    foreach (others[i]) begin
      logic [31:0] rdata;
      int          latency;

      access(1'b0, others[i], '0, rdata, latency);
      if (rdata !== '0 || latency > CLK_ANSWER_MAX) begin
        fail($sformatf("unused address 0x%04h read 0x%08h in cycle %0d", others[i], rdata, latency));
      end
      access(1'b1, others[i], 32'hFFFF_FFFF, rdata, latency);
    end
    read_check(ADDR_SCRATCH, 32'h0BAD_CAFE);
    read_check(ADDR_CFG_SCRATCH, 32'h0000_BEEF);
    read_check(ADDR_STATUS, '0);
  endtask

  // A clk access while rst_n is held is aborted in cycle 2, and cfg_clk registers are served.
  task automatic test_clk_in_reset();
    @(negedge cfg_clk);
    rst_n_pin = 1'b0;
    repeat (4) @(negedge cfg_clk);
    read_check(ADDR_CFG_STATUS, 32'h0000_0100);
    begin
      logic [31:0] rdata;

      read_value(ADDR_ROT_CYCLES, rdata);
      if (rdata !== '0 || last_latency != 2) begin
        fail($sformatf("clk read in reset gave 0x%08h in cycle %0d", rdata, last_latency));
      end
      access(1'b1, ADDR_SCRATCH, 32'h5EED_0001, rdata, last_latency);
      if (rdata !== '0 || last_latency != 2) begin
        fail($sformatf("clk write in reset answered 0x%08h in cycle %0d", rdata, last_latency));
      end
    end
    read_check(ADDR_CFG_STATUS, 32'h0000_0101);
    write_check(ADDR_CFG_SCRATCH, 32'h0000_0042);
    read_check(ADDR_CFG_SCRATCH, 32'h0000_0042);
    #(RST_MIN);
    rst_n_pin = 1'b1;
    @(negedge cfg_clk);
    wait_clk_ready();
    read_check(ADDR_CFG_STATUS, 32'h0000_0001);
    write_check(ADDR_CFG_STATUS, 32'h0000_0001);
    read_check(ADDR_SCRATCH, '0);
    read_check(ADDR_CFG_SCRATCH, 32'h0000_0042);
  endtask

  // Counters are preset near the top to see them wrap.
  task automatic test_wrap();
    @(negedge clk);
    u_regs.u_clk.steps = 32'hFFFF_FFFA;
    model_steps = 32'hFFFF_FFFA;
    step_pulses_left = 9;
    repeat (20) @(negedge clk);
    @(negedge cfg_clk);
    read_check(ADDR_STEPS, 32'h0000_0003);
  endtask

  // RESET TRIALS
  // kind 0 reads SCRATCH, 1 writes SCRATCH, 2 reads STEPS.
  logic [31:0] trial_scratch;
  logic [31:0] trial_steps;
  int          outcome_count [string];
  logic        pulse_done;

  task automatic trial_prepare();
    logic [31:0] rdata;

    wait_clk_ready();
    trial_scratch = $urandom | 32'h1;
    write_check(ADDR_SCRATCH, trial_scratch);
    read_check(ADDR_SCRATCH, trial_scratch);
    step_pulses_left = $urandom_range(5, 1);
    repeat (12) @(negedge clk);
    @(negedge cfg_clk);
    trial_steps = model_steps;
    read_check(ADDR_STEPS, trial_steps);
    write_check(ADDR_CFG_STATUS, 32'h3);
    write_check(ADDR_CFG_SCRATCH, 32'h0000_C0DE);
  endtask

  task automatic trial_start(input int kind, output int request_cycle, output logic [31:0] wdata);
    wdata = $urandom | 32'h1;
    request_cycle = cyc;
    expecting = 1'b1;
    case (kind)
      0: request(1'b0, ADDR_SCRATCH, '0);
      1: request(1'b1, ADDR_SCRATCH, wdata);
      default: request(1'b0, ADDR_STEPS, '0);
    endcase
  endtask

  // rst_n alone, asserted d clk cycles after the request is driven
  task automatic trial_rst(input int kind, input int delay);
    int          request_cycle;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] scratch;
    logic        answered;
    int          latency;
    string       outcome;

    trial_prepare();
    trial_start(kind, request_cycle, wdata);
    pulse_done = 1'b0;
    fork
      begin
        #(delay * CLK_PERIOD + $urandom_range(99) * 1.0);
        rst_n_pin = 1'b0;
        #(RST_MIN);
        rst_n_pin = 1'b1;
        pulse_done = 1'b1;
      end
    join_none
    wait_answer(request_cycle, CLK_ANSWER_MAX, answered, rdata, latency);
    wait (pulse_done);
    @(negedge cfg_clk);

    // The first request after the internal reset ends is aborted in cycle 2 or served.
    wait (rst_sync_n == 1'b1);
    @(negedge cfg_clk);
    begin
      logic [31:0] first_rdata;
      int          first_latency;

      read_value(ADDR_ROT_CYCLES, first_rdata);
      first_latency = last_latency;
      if (!(first_rdata === '0 && first_latency == 2
            || first_rdata === rot_cycles && first_latency <= CLK_ANSWER_MAX)) begin
        fail($sformatf("rst_n at %0d: first access after the reset read 0x%08h in cycle %0d",
                       delay, first_rdata, first_latency));
      end
    end

    wait_clk_ready();
    read_value(ADDR_CFG_STATUS, status);
    read_value(ADDR_SCRATCH, scratch);
    read_check(ADDR_CFG_SCRATCH, 32'h0000_C0DE);
    read_check(ADDR_STATUS, '0);
    read_check(ADDR_STEPS, '0);
    read_check(ADDR_TOKENS, '0);
    read_check(ADDR_STALL_CYCLES, '0);
    read_check(ADDR_ROT_CYCLES, rot_cycles);

    if (!answered) begin
      fail($sformatf("rst_n at %0d: access %0d not answered", delay, kind));
      outcome = "lost";
    end else if (kind == 1) begin
      outcome = status[0] ? "write aborted" : "write completed";
      if (rdata !== '0) begin
        fail($sformatf("rst_n at %0d: write answered with 0x%08h", delay, rdata));
      end
    end else if (rdata === (kind == 0 ? trial_scratch : trial_steps) && rdata !== '0) begin
      outcome = "read completed";
    end else if (rdata === '0 && status[0]) begin
      outcome = "read aborted";
    end else begin
      outcome = "wrong";
      fail($sformatf("rst_n at %0d: read %0d gave 0x%08h with aborted %0d", delay, kind, rdata,
                     status[0]));
    end
    if (scratch !== '0 && !(kind == 1 && scratch === wdata)) begin
      fail($sformatf("rst_n at %0d: SCRATCH is 0x%08h after the reset", delay, scratch));
    end
    outcome_count[$sformatf("rst_n %s", outcome)]++;
  endtask

  // cfg_rst_n alone, asserted d clk cycles after the request is driven
  task automatic trial_cfg_rst(input int kind, input int delay);
    int          request_cycle;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        answered;
    logic        late_ack;
    int          latency;
    realtime     fall_time;
    string       outcome;

    trial_prepare();
    trial_start(kind, request_cycle, wdata);
    fall_time = $realtime + delay * CLK_PERIOD + $urandom_range(99) * 1.0;
    fork
      begin
        #(fall_time - $realtime);
        cfg_rst_n_pin = 1'b0;
        #(CFG_RST_MIN);
        cfg_rst_n_pin = 1'b1;
      end
    join_none
    edges_after_fall = 0;

    // An acknowledge may still leave before the reset takes hold at the 4th cfg_clk edge
    // after the pin falls, and it must then be a correct answer. The loop ends in the first
    // cycle after the internal reset ends.
    answered = 1'b0;
    late_ack = 1'b0;
    forever begin
      if (cfg_ack) begin
        if (answered || edges_after_fall >= 4) begin
          late_ack = 1'b1;
        end
        answered = 1'b1;
        rdata = cfg_rdata;
      end
      @(negedge cfg_clk);
      if (edges_after_fall >= 4 && cfg_rst_n_pin && cfg_rst_sync_n) begin
        break;
      end
    end
    expecting = 1'b0;
    if (late_ack) begin
      fail($sformatf("cfg_rst_n at %0d: acknowledge after the reset took hold", delay));
    end

    // The request in the first cycle after the reset ends is taken normally.
    begin
      logic [31:0] scratch;
      int          first_cycle;
      logic        first_answered;

      first_cycle = cyc;
      expecting = 1'b1;
      request(1'b0, ADDR_SCRATCH, '0);
      wait_answer(first_cycle, CLK_ANSWER_MAX, first_answered, scratch, latency);
      if (!first_answered) begin
        fail($sformatf("cfg_rst_n at %0d: first request after the reset not answered", delay));
      end
      if (kind == 1 ? !(scratch === trial_scratch && !answered || scratch === wdata)
                    : scratch !== trial_scratch) begin
        fail($sformatf("cfg_rst_n at %0d: SCRATCH is 0x%08h after access %0d", delay, scratch,
                       kind));
      end
      if (kind == 1) begin
        outcome = scratch === wdata ? "write performed" : "write not performed";
      end else begin
        outcome = answered ? "read answered" : "read dropped";
      end
    end
    if (answered && rdata !== (kind == 0 ? trial_scratch : kind == 1 ? '0 : trial_steps)) begin
      fail($sformatf("cfg_rst_n at %0d: answer 0x%08h before the reset", delay, rdata));
    end
    read_check(ADDR_CFG_SCRATCH, '0);
    read_check(ADDR_CFG_STATUS, '0);
    outcome_count[$sformatf("cfg_rst_n %s", outcome)]++;
  endtask

  // both resets, with random overlap
  task automatic trial_both(input int delay);
    int          request_cycle;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        answered;
    int          latency;

    trial_prepare();
    trial_start($urandom_range(2), request_cycle, wdata);
    fork
      begin
        #(delay * CLK_PERIOD + $urandom_range(9999) * 1.0);
        cfg_rst_n_pin = 1'b0;
        #(CFG_RST_MIN + $urandom_range(20000) * 1.0);
        cfg_rst_n_pin = 1'b1;
      end
      begin
        #(delay * CLK_PERIOD + $urandom_range(9999) * 1.0);
        rst_n_pin = 1'b0;
        #(RST_MIN + $urandom_range(20000) * 1.0);
        rst_n_pin = 1'b1;
      end
    join
    expecting = 1'b0;
    repeat (8) @(negedge cfg_clk);
    wait_clk_ready();
    read_check(ADDR_SCRATCH, '0);
    read_check(ADDR_STEPS, '0);
    read_check(ADDR_CFG_SCRATCH, '0);
    read_check(ADDR_CFG_STATUS, '0);
  endtask

  // SEQUENCE
  initial begin
    bad_expect = $test$plusargs("bad_expect");

    // scan bypass
    scan_mode = 1'b1;
    #1000;
    rst_n_pin = 1'b1;
    cfg_rst_n_pin = 1'b1;
    #1;
    if (rst_sync_n !== 1'b1 || cfg_rst_sync_n !== 1'b1) begin
      fail("scan_mode does not bypass the reset synchronizers");
    end
    rst_n_pin = 1'b0;
    cfg_rst_n_pin = 1'b0;
    #1;
    if (rst_sync_n !== 1'b0 || cfg_rst_sync_n !== 1'b0) begin
      fail("scan_mode does not bypass the reset synchronizers");
    end
    scan_mode = 1'b0;
    $display("tb_outctl_regs: scan bypass checked at %0t", $realtime);

    // both resets from a random start state
    #(CFG_RST_MIN);
    rst_n_pin = 1'b1;
    cfg_rst_n_pin = 1'b1;
    @(negedge cfg_clk);
    wait (cfg_rst_sync_n == 1'b1);
    @(negedge cfg_clk);
    wait_clk_ready();
    $display("tb_outctl_regs: out of reset at %0t", $realtime);

    test_cfg_registers();
    $display("tb_outctl_regs: test_cfg_registers done at %0t", $realtime);
    test_overrun();
    $display("tb_outctl_regs: test_overrun done at %0t", $realtime);
    test_clk_registers();
    $display("tb_outctl_regs: test_clk_registers done at %0t", $realtime);
    test_other_addresses();
    $display("tb_outctl_regs: test_other_addresses done at %0t", $realtime);
    test_wrap();
    test_clk_in_reset();
    $display("tb_outctl_regs: test_clk_in_reset done at %0t", $realtime);

    for (int delay = 0; delay <= SWEEP_CYCLES; delay++) begin
      for (int kind = 0; kind < 3; kind++) begin
        trial_rst(kind, delay);
        trial_cfg_rst(kind, delay);
      end
    end
    for (int i = 0; i < 20; i++) begin
      trial_both($urandom_range(SWEEP_CYCLES));
    end

    foreach (outcome_count[name]) begin
      $display("tb_outctl_regs: %0d x %s", outcome_count[name], name);
    end
    $display("tb_outctl_regs: clk registers answered in at most %0d cycles", max_clk_latency);
    $display("tb_outctl_regs: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "tb_outctl_regs failed");
    end
    $display("PASS tb_outctl_regs");
    $finish;
  end

endmodule
