// =============================================================================
// regs_tb.sv: AHB-Lite registers, error log and crossing resets
// =============================================================================

`timescale 1ns/1ps

module regs_tb;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] ERR_STATUS = 12'h00C;
  localparam logic [11:0] ERR_ADDR   = 12'h010;
  localparam logic [11:0] ERR_INFO   = 12'h014;
  localparam logic [11:0] CE_COUNT   = 12'h018;
  localparam logic [11:0] UE_COUNT   = 12'h01C;
  localparam logic [11:0] QUIET      = 12'h020;

  localparam int  QUIET_RELOAD_BOUND  = 32;
  localparam int  QUIET_RELOAD_WINDOW = 64;
  localparam int  PHASE_STEPS         = 8;
  localparam int  RESET_DELAYS        = 32;
  localparam real HCLK_PERIOD         = 2.5;

  localparam int  MIRROR_RELOAD_BOUND  = 32;
  localparam int  MIRROR_RELOAD_WINDOW = 64;

  // Mirror delays count from a completed handshake. One handshake takes at
  // most 12 hclk cycles at ck_lo, so 16 delays reach each of its stages.
  localparam int  MIRROR_RESET_DELAYS  = 16;

  localparam logic [11:0] MIRRORED [6] = '{STATUS, ERR_STATUS, ERR_ADDR, ERR_INFO, CE_COUNT, UE_COUNT};

  // Command word sweep: ctl_clk phase in 61 ps steps over a whole ctl_clk
  // period, three writes in a pipelined burst or one hclk cycle apart, and
  // hresetn 0 to 20 hclk cycles after the data phase of the last write
  localparam real TAKE_PHASE_STEP    = 0.061;
  localparam int  TAKE_RESET_DELAYS  = 21;
  localparam int  TAKE_RESET_HOLD    = 3;
  localparam int  TAKE_SETTLE        = 48;
  localparam int  TAKE_REPORTS       = 10;   // misses reported in full, each sweep and before them

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic        ctl_clk = 1'b0;
  logic        ctl_rst = 1'b1;
  logic        rate_lo = 1'b0;
  logic        flush_busy = 1'b0;
  logic [3:0]  err_ce = '0;
  logic [3:0]  err_ue = '0;
  logic [31:0] err_syndrome = '0;
  logic        err_beat = 1'b0;
  logic [25:0] err_addr = '0;
  logic        err_write = 1'b0;
  logic        range_err = 1'b0;
  logic [25:0] range_addr = '0;
  logic        range_write = 1'b0;
  logic        quiet_active;
  logic        flush_start;

  int          errors = 0;
  int          flush_starts = 0;
  int          busy_left = 0;
  logic [31:0] value;
  logic        resp;
  real         period = 1.066667;
  real         ck_hi_period = 1.066667;
  real         ck_lo_period = 2.133333;
  real         ctl_resume = 0.0;
  int          reload_worst = 0;
  int          reload_cases = 0;
  int          mirror_worst = 0;
  int          mirror_cases = 0;
  logic [31:0] mirrored_values [6];

  // Command word crossing: the bound of the functional constraints on the
  // hclk-to-ctl_clk data, and the changes of the word and its takes
  real         crossing_bound = 0.0;
  realtime     command_changed = -1.0e9;
  realtime     command_changed_before = -1.0e9;
  logic [20:0] command_word;
  logic [20:0] command_word_before;
  int          take_count = 0;
  int          take_misses = 0;
  int          take_reported = 0;
  realtime     take_least_age = 1.0e9;

  iecc_regs dut (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .ctl_clk      (ctl_clk),
    .ctl_rst      (ctl_rst),
    .rate_lo      (rate_lo),
    .flush_busy   (flush_busy),
    .err_ce       (err_ce),
    .err_ue       (err_ue),
    .err_syndrome (err_syndrome),
    .err_beat     (err_beat),
    .err_addr     (err_addr),
    .err_write    (err_write),
    .range_err    (range_err),
    .range_addr   (range_addr),
    .range_write  (range_write),
    .quiet_active (quiet_active),
    .flush_start  (flush_start),
    .test_en      (1'b0)
  );

  always #1.25 hclk = ~hclk;

  // A phase step holds ctl_clk low until ctl_resume, as the clock mux does
  // while it switches, so that no phase is ever shortened.
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("ck_lo_period_ns=%f", ck_lo_period));
    ck_hi_period = period;
    #0.37;
    forever begin
      #(period / 2.0) ctl_clk = ~ctl_clk;
      if (!ctl_clk && ctl_resume > $realtime) begin
        #(ctl_resume - $realtime);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command word crossing
  // ---------------------------------------------------------------------------

  // The functional constraints bound the hclk-to-ctl_clk data at the
  // crossing bound instead of timing it, because the command word is stable
  // whenever the ctl_clk side can take it (Interface specification, section
  // Reset of the hclk domain). So at every ctl_clk rising edge at which
  // take is 1 outside ctl_rst, the word must have held its value for at
  // least that bound. The check runs through the whole bench.
  always @(dut.command_q) begin
    command_changed_before = command_changed;
    command_word_before    = command_word;
    command_changed        = $realtime;
    command_word           = dut.command_q;
  end

  // take is read in the edge's active region, before the edge moves the
  // registers that it comes from. The age is read 1 ps later, once a change
  // of the word at the same instant has been recorded; such a change counts
  // as an age of 0.
  always @(posedge ctl_clk) begin
    realtime     edge_time;
    realtime     changed;
    realtime     age;
    logic [20:0] word;
    logic [20:0] word_before;
    if ($isunknown(dut.take) && ctl_rst === 1'b0) begin
      fail($sformatf("command_take: take unknown at %0.3f ns", $realtime));
    end else if (dut.take === 1'b1 && ctl_rst === 1'b0) begin
      edge_time = $realtime;
      #0.001;
      if (command_changed <= edge_time) begin
        changed     = command_changed;
        word        = command_word;
        word_before = command_word_before;
      end else begin
        changed     = command_changed_before;
        word        = command_word_before;
        word_before = 'x;
      end
      age        = edge_time - changed;
      take_count = take_count + 1;
      if (age < take_least_age) begin
        take_least_age = age;
      end
      if (age < crossing_bound) begin
        take_misses = take_misses + 1;
        errors      = errors + 1;
        if (take_reported < TAKE_REPORTS) begin
          take_reported = take_reported + 1;
          $error("command_take: take at %0.3f ns, %0.3f ns after the command word changed, bound %0.3f ns; takes quiet %04h flush %0b clear %01h, word before quiet %04h flush %0b clear %01h",
                 edge_time, age, crossing_bound, word[20:5], word[4], word[3:0],
                 word_before[20:5], word_before[4], word_before[3:0]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduler model: busy for 20 cycles after each flush start
  // ---------------------------------------------------------------------------

  // The testbench drives and samples at falling edges, clear of the rising
  // edges at which the registers move.
  always @(negedge ctl_clk) begin
    if (flush_start) begin
      flush_starts = flush_starts + 1;
      busy_left = 20;
    end else if (busy_left > 0) begin
      busy_left = busy_left - 1;
    end
    flush_busy = (flush_start || busy_left > 0);
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endtask

  // One transfer, called at a falling edge: the address phase is the
  // current cycle and the data phase the next
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read, output logic error);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = addr;
    hsize  = size;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    if (hresp) begin
      // Two-cycle ERROR response
      if (hreadyout) begin
        fail("first ERROR cycle without a wait state");
      end
      @(negedge hclk);
      if (!hreadyout || !hresp) begin
        fail("second ERROR cycle wrong");
      end
    end else if (!hreadyout) begin
      fail("wait state without ERROR");
    end
    read  = hrdata;
    error = hresp;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    @(negedge hclk);
    transfer(1'b1, addr, 3'b010, data, unused, error);
    if (error) begin
      fail($sformatf("write to %03h got ERROR", addr));
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] read;
    logic        error;
    @(negedge hclk);
    transfer(1'b0, addr, 3'b010, 32'd0, read, error);
    if (error) begin
      fail($sformatf("%s: read of %03h got ERROR", what, addr));
    end else if (read !== expected) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, read, expected));
    end
  endtask

  // Polls until the register reads the expected value (crossing latency)
  task automatic wait_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] read;
    logic        error;
    @(negedge hclk);
    for (int n = 0; n < 40; n++) begin
      transfer(1'b0, addr, 3'b010, 32'd0, read, error);
      if (read === expected) begin
        return;
      end
    end
    fail($sformatf("%s: %03h stays %08h, expected %08h", what, addr, read, expected));
  endtask

  task automatic decode_event(input logic [3:0] ce, input logic [3:0] ue, input logic beat,
                              input logic [25:0] addr, input logic write, input logic [31:0] syndrome);
    @(negedge ctl_clk);
    err_ce       = ce;
    err_ue       = ue;
    err_beat     = beat;
    err_addr     = addr;
    err_write    = write;
    err_syndrome = syndrome;
    @(negedge ctl_clk);
    err_ce       = '0;
    err_ue       = '0;
  endtask

  task automatic range_event(input logic [25:0] addr, input logic write);
    @(negedge ctl_clk);
    range_err   = 1'b1;
    range_addr  = addr;
    range_write = write;
    @(negedge ctl_clk);
    range_err   = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // QUIET reload after an hclk reset
  // ---------------------------------------------------------------------------

  // Stage of the first handshake that carries the written QUIET, as the hclk
  // side sees it: 0 not loaded, 1 request, 2 acknowledge, 3 completed
  task automatic update_stage(inout int stage, input logic [15:0] written);
    if (stage == 0 && dut.command_q.quiet === written) begin
      stage = 1;
    end
    if (stage == 1 && dut.ack_h === 1'b1) begin
      stage = 2;
    end
    if (stage == 2 && dut.ack_h === 1'b0) begin
      stage = 3;
    end
  endtask

  // Writes QUIET, asserts hresetn after delay hclk cycles for hold cycles and
  // returns the hclk cycles from the release until the ctl_clk side holds
  // 1024 for good. The counting stops once the command word and the ctl_clk
  // side both hold 1024. The hclk side then sends only 1024, so the ctl_clk
  // copy cannot move again. A stale value that lands after the release is
  // counted in full.
  task automatic quiet_reload_case(input int step, input int delay, input int hold,
                                   output int cycles, output int stage);
    stage = 0;

    // First ctl_clk rise after the write's address phase at step/PHASE_STEPS of the period
    @(negedge hclk);
    ctl_resume = $realtime + 2.0 * HCLK_PERIOD + period * step / PHASE_STEPS - period / 2.0;
    @(negedge hclk);
    write_reg(QUIET, 32'h0000_0140);

    update_stage(stage, 16'h0140);
    for (int n = 0; n < delay; n++) begin
      @(negedge hclk);
      update_stage(stage, 16'h0140);
    end
    hresetn = 1'b0;
    repeat (hold) @(negedge hclk);
    hresetn = 1'b1;

    cycles = 0;
    while (cycles <= QUIET_RELOAD_WINDOW
           && !(dut.command_q.quiet === 16'd1024 && dut.cfg_quiet_q === 16'd1024)) begin
      @(negedge hclk);
      cycles = cycles + 1;
    end
  endtask

  task automatic quiet_reload_sweep(input real ctl_period);
    string stage_names[4] = '{"before", "request", "ack", "after"};
    int    stage_cases[4] = '{default: 0};
    int    stage_worst[4] = '{default: 0};
    int    cycles;
    int    stage;
    string name;

    period = ctl_period;
    repeat (8) @(negedge hclk);

    for (int hold = 1; hold <= 3; hold += 2) begin
      for (int delay = 0; delay < RESET_DELAYS; delay++) begin
        for (int step = 0; step < PHASE_STEPS; step++) begin
          quiet_reload_case(step, delay, hold, cycles, stage);
          name = $sformatf("ctl_clk %0.4f ns phase %0d/%0d, hresetn at %0d hclk cycles after the QUIET write (%s) held %0d",
                           ctl_period, step, PHASE_STEPS, delay, stage_names[stage], hold);
          if (cycles > QUIET_RELOAD_WINDOW) begin
            fail($sformatf("quiet_reload %s: ctl_clk QUIET not 1024 within %0d hclk cycles",
                           name, QUIET_RELOAD_WINDOW));
          end else if (cycles > QUIET_RELOAD_BOUND) begin
            fail($sformatf("quiet_reload %s: ctl_clk QUIET 1024 after %0d hclk cycles, bound %0d",
                           name, cycles, QUIET_RELOAD_BOUND));
          end
          stage_cases[stage] = stage_cases[stage] + 1;
          if (cycles > stage_worst[stage]) begin
            stage_worst[stage] = cycles;
          end
          if (cycles > reload_worst) begin
            reload_worst = cycles;
          end
          reload_cases = reload_cases + 1;
        end
      end
    end

    // Every stage must have been hit
    for (int k = 0; k < 4; k++) begin
      if (stage_cases[k] == 0) begin
        fail($sformatf("quiet_reload at ctl_clk %0.4f ns: no case asserts hresetn in stage %s",
                       ctl_period, stage_names[k]));
      end
    end
    $display("quiet_reload at ctl_clk %0.4f ns: %s %0d cases worst %0d, %s %0d cases worst %0d, %s %0d cases worst %0d, %s %0d cases worst %0d",
             ctl_period,
             stage_names[0], stage_cases[0], stage_worst[0], stage_names[1], stage_cases[1], stage_worst[1],
             stage_names[2], stage_cases[2], stage_worst[2], stage_names[3], stage_cases[3], stage_worst[3]);
  endtask

  // ---------------------------------------------------------------------------
  // Status mirror after an hclk reset
  // ---------------------------------------------------------------------------

  // Stage of the free-running handshake as the hclk side sees it
  function automatic int handshake_stage();
    case ({dut.request_h_q, dut.ack_h})
      2'b00:   return 0;
      2'b10:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic mirror_current();
    return dut.mirror_q.flush_busy   === flush_busy
        && dut.mirror_q.quiet        === dut.quiet_run_q
        && dut.mirror_q.rate_lo      === rate_lo
        && dut.mirror_q.err_status   === dut.err_status_q
        && dut.mirror_q.err_write    === dut.err_write_q
        && dut.mirror_q.err_addr     === dut.err_addr_q
        && dut.mirror_q.err_type     === dut.err_type_q
        && dut.mirror_q.err_word     === dut.err_word_q
        && dut.mirror_q.err_syndrome === dut.err_syndrome_q
        && dut.mirror_q.ce_count     === dut.ce_count_q
        && dut.mirror_q.ue_count     === dut.ue_count_q;
  endfunction

  // Steps the ctl_clk phase, waits for a completed handshake, asserts hresetn
  // delay hclk cycles later for hold cycles and returns the hclk cycles from
  // the release until the mirror holds the ctl_clk values. Nothing changes on
  // the ctl_clk side during the sweep, so the mirror can only hold 0 or those
  // values, and the first status word that lands after the release ends the
  // count. cleared is 0 if the mirror held anything but 0 during the reset.
  task automatic mirror_reload_case(input int step, input int delay, input int hold,
                                    output int cycles, output int stage, output logic cleared);
    @(negedge hclk);
    ctl_resume = $realtime + 2.0 * HCLK_PERIOD + period * step / PHASE_STEPS - period / 2.0;
    @(negedge hclk);
    while (dut.complete !== 1'b1) begin
      @(negedge hclk);
    end
    repeat (delay) @(negedge hclk);

    stage   = handshake_stage();
    cleared = 1'b1;
    hresetn = 1'b0;
    repeat (hold) begin
      @(negedge hclk);
      if (dut.mirror_q !== '0) begin
        cleared = 1'b0;
      end
    end
    hresetn = 1'b1;

    cycles = 0;
    while (cycles <= MIRROR_RELOAD_WINDOW && !mirror_current()) begin
      @(negedge hclk);
      cycles = cycles + 1;
    end
  endtask

  task automatic mirror_reload_sweep(input real ctl_period);
    string stage_names[4] = '{"load", "request", "complete", "ack fall"};
    int    stage_cases[4] = '{default: 0};
    int    stage_worst[4] = '{default: 0};
    int    cycles;
    int    stage;
    logic  cleared;
    string name;

    period = ctl_period;
    repeat (8) @(negedge hclk);

    for (int hold = 1; hold <= 3; hold += 2) begin
      for (int delay = 0; delay < MIRROR_RESET_DELAYS; delay++) begin
        for (int step = 0; step < PHASE_STEPS; step++) begin
          mirror_reload_case(step, delay, hold, cycles, stage, cleared);
          name = $sformatf("ctl_clk %0.4f ns phase %0d/%0d, hresetn at %0d hclk cycles after a completed handshake (%s) held %0d",
                           ctl_period, step, PHASE_STEPS, delay, stage_names[stage], hold);
          if (!cleared) begin
            fail($sformatf("mirror_reload %s: mirror not 0 during the reset", name));
          end
          if (cycles > MIRROR_RELOAD_WINDOW) begin
            fail($sformatf("mirror_reload %s: mirror not back within %0d hclk cycles",
                           name, MIRROR_RELOAD_WINDOW));
          end else if (cycles > MIRROR_RELOAD_BOUND) begin
            fail($sformatf("mirror_reload %s: mirror back after %0d hclk cycles, bound %0d",
                           name, cycles, MIRROR_RELOAD_BOUND));
          end
          for (int k = 0; k < 6; k++) begin
            expect_reg(MIRRORED[k], mirrored_values[k], $sformatf("mirror_reload %s", name));
          end
          stage_cases[stage] = stage_cases[stage] + 1;
          if (cycles > stage_worst[stage]) begin
            stage_worst[stage] = cycles;
          end
          if (cycles > mirror_worst) begin
            mirror_worst = cycles;
          end
          mirror_cases = mirror_cases + 1;
        end
      end
    end

    // Every stage must have been hit
    for (int k = 0; k < 4; k++) begin
      if (stage_cases[k] == 0) begin
        fail($sformatf("mirror_reload at ctl_clk %0.4f ns: no case asserts hresetn in stage %s",
                       ctl_period, stage_names[k]));
      end
    end
    $display("mirror_reload at ctl_clk %0.4f ns: %s %0d cases worst %0d, %s %0d cases worst %0d, %s %0d cases worst %0d, %s %0d cases worst %0d",
             ctl_period,
             stage_names[0], stage_cases[0], stage_worst[0], stage_names[1], stage_cases[1], stage_worst[1],
             stage_names[2], stage_cases[2], stage_worst[2], stage_names[3], stage_cases[3], stage_worst[3]);
  endtask

  // ---------------------------------------------------------------------------
  // Command word at hresetn
  // ---------------------------------------------------------------------------

  // Three writes, called at a falling edge: QUIET 0x00FF, CTRL with FLUSH
  // and ERR_STATUS 0xF, in one pipelined burst (gap 0) or with an idle hclk
  // cycle between them (gap 1). Returns at the falling edge that ends the
  // data phase of the last write.
  task automatic command_writes(input int gap);
    logic [11:0] addrs [3] = '{QUIET, CTRL, ERR_STATUS};
    logic [31:0] datas [3] = '{32'h0000_00FF, 32'h0000_0001, 32'h0000_000F};
    for (int k = 0; k < 3; k++) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b1;
      haddr  = addrs[k];
      hsize  = 3'b010;
      @(negedge hclk);
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = datas[k];
      if (gap > 0 || k == 2) begin
        @(negedge hclk);
      end
      if (!hreadyout || hresp) begin
        fail("command_take: write not taken without wait state");
      end
    end
  endtask

  // Sets the ctl_clk phase: the first rise after the hold is step phase
  // steps after the falling edge of hclk two cycles on. Writes the three
  // registers, asserts hresetn delay hclk cycles after the data phase of
  // the last write for three hclk cycles, and lets the handshake settle.
  // Returns the takes and the misses of the check during the case.
  task automatic command_take_case(input int gap, input int step, input int delay, output int takes, output int misses);
    int takes_before;
    int misses_before;
    @(negedge hclk);
    takes_before  = take_count;
    misses_before = take_misses;
    ctl_resume = $realtime + 2.0 * HCLK_PERIOD + TAKE_PHASE_STEP * step - period / 2.0;
    @(negedge hclk);
    command_writes(gap);
    repeat (delay) @(negedge hclk);
    hresetn = 1'b0;
    repeat (TAKE_RESET_HOLD) @(negedge hclk);
    hresetn = 1'b1;
    repeat (TAKE_SETTLE) @(negedge hclk);
    takes  = take_count - takes_before;
    misses = take_misses - misses_before;
  endtask

  task automatic command_take_sweep(input real ctl_period);
    int      takes;
    int      misses;
    int      cases = 0;
    int      failed = 0;
    int      gap_cases [2] = '{default: 0};
    int      gap_failed [2] = '{default: 0};
    int      sweep_takes = 0;
    int      idle = 0;
    realtime least_before;

    period = ctl_period;
    repeat (8) @(negedge hclk);
    least_before   = take_least_age;
    take_least_age = 1.0e9;
    take_reported  = 0;

    for (int gap = 0; gap <= 1; gap++) begin
      for (int delay = 0; delay < TAKE_RESET_DELAYS; delay++) begin
        for (int step = 0; step * TAKE_PHASE_STEP < ctl_period; step++) begin
          command_take_case(gap, step, delay, takes, misses);
          cases          = cases + 1;
          gap_cases[gap] = gap_cases[gap] + 1;
          sweep_takes    = sweep_takes + takes;
          if (misses > 0) begin
            failed          = failed + 1;
            gap_failed[gap] = gap_failed[gap] + 1;
          end
          if (takes == 0) begin
            idle = idle + 1;
          end
        end
      end
    end

    // Every case must take the word at least once, or it checks nothing
    if (idle > 0) begin
      fail($sformatf("command_take at ctl_clk %0.4f ns: %0d cases without a take", ctl_period, idle));
    end
    $display("command_take at ctl_clk %0.4f ns: %0d of %0d cases take the command word within %0.3f ns of a change (burst %0d of %0d, writes one cycle apart %0d of %0d); %0d takes, least age %0.3f ns",
             ctl_period, failed, cases, crossing_bound, gap_failed[0], gap_cases[0], gap_failed[1], gap_cases[1],
             sweep_takes, take_least_age);
    if (least_before < take_least_age) begin
      take_least_age = least_before;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int quiet_cycles;
    if (!$value$plusargs("crossing_bound_ns=%f", crossing_bound) || crossing_bound <= 0.0) begin
      fail("no crossing bound given (+crossing_bound_ns)");
    end
    repeat (6) @(negedge hclk);
    ctl_rst = 1'b0;

    if ($isunknown({hreadyout, hresp, irq, quiet_active, flush_start})) begin
      fail("unknown output in reset");
    end

    // First cycle after hresetn release
    @(negedge hclk);
    hresetn = 1'b1;
    expect_reg(ID, 32'h1ECC_0100, "ID in first cycle after hresetn");
    expect_reg(QUIET, 32'd1024, "QUIET reset value");
    expect_reg(CTRL, 32'd0, "CTRL reset value");
    expect_reg(ERR_STATUS, 32'd0, "ERR_STATUS reset value");

    // Write, read back, unmapped, read-only
    write_reg(QUIET, 32'hFFFF_0140);
    expect_reg(QUIET, 32'h0000_0140, "QUIET after write");
    expect_reg(12'h024, 32'd0, "unmapped offset");
    write_reg(12'h100, 32'hFFFF_FFFF);
    write_reg(ID, 32'h0);
    expect_reg(ID, 32'h1ECC_0100, "ID after write");

    // Transfers that are not a word get ERROR and have no effect
    transfer(1'b1, QUIET, 3'b001, 32'h0000_0777, value, resp);
    if (!resp) begin
      fail("halfword write not answered with ERROR");
    end
    transfer(1'b0, ID, 3'b000, 32'd0, value, resp);
    if (!resp) begin
      fail("byte read not answered with ERROR");
    end
    transfer(1'b1, QUIET + 12'd2, 3'b010, 32'h0000_0777, value, resp);
    if (!resp) begin
      fail("misaligned write not answered with ERROR");
    end
    expect_reg(QUIET, 32'h0000_0140, "QUIET after refused writes");

    // Corrected error on word 6, then two uncorrectable words, then a range error
    decode_event(4'b0100, 4'b0000, 1'b1, 26'h123_4567, 1'b0, 32'h005A_0000);
    wait_reg(ERR_STATUS, 32'h1, "CE logged");
    expect_reg(ERR_ADDR, 32'h0123_4567, "ERR_ADDR of the CE");
    expect_reg(ERR_INFO, {19'd0, 2'b01, 3'd6, 8'h5A}, "ERR_INFO of the CE");
    expect_reg(CE_COUNT, 32'd1, "CE_COUNT");
    decode_event(4'b0000, 4'b1001, 1'b0, 26'h000_0042, 1'b1, 32'h8100_0003);
    wait_reg(ERR_STATUS, 32'hB, "UE and overflow logged");
    expect_reg(ERR_ADDR, 32'h0123_4567, "ERR_ADDR keeps the first error");
    expect_reg(UE_COUNT, 32'd2, "UE_COUNT");
    range_event(26'h3FF_FFFF, 1'b1);
    wait_reg(ERR_STATUS, 32'hF, "RANGE logged");
    expect_reg(UE_COUNT, 32'd3, "UE_COUNT with the range error");

    // Interrupts and write-one-to-clear
    if (irq !== 1'b0) begin
      fail("irq set with no enable");
    end
    write_reg(CTRL, 32'h2);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b1) begin
      fail("irq not set by CE with IRQ_CE_EN");
    end
    write_reg(ERR_STATUS, 32'h1);
    expect_reg(ERR_STATUS, 32'hE, "CE cleared at once");
    expect_reg(CE_COUNT, 32'd0, "CE_COUNT cleared with CE");
    if (irq !== 1'b0) begin
      fail("irq still set after CE was cleared");
    end
    repeat (30) @(negedge hclk);
    expect_reg(ERR_STATUS, 32'hE, "CE stays cleared after the round trip");
    expect_reg(CE_COUNT, 32'd0, "CE_COUNT stays cleared");
    expect_reg(UE_COUNT, 32'd3, "UE_COUNT kept");
    write_reg(CTRL, 32'h4);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b1) begin
      fail("irq not set by UE with IRQ_UE_EN");
    end
    write_reg(ERR_STATUS, 32'hF);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0) begin
      fail("irq still set after every bit was cleared");
    end
    wait_reg(UE_COUNT, 32'd0, "UE_COUNT cleared with UE");

    // The next error is logged as the first again. The view masks the cleared
    // bits at once, so the error waits for the clear's round trip, which an
    // earlier handshake can delay.
    repeat (30) @(negedge hclk);
    range_event(26'h380_0001, 1'b0);
    wait_reg(ERR_STATUS, 32'h4, "RANGE alone");
    expect_reg(ERR_ADDR, 32'h0380_0001, "ERR_ADDR of the range error");
    expect_reg(ERR_INFO, {19'd0, 2'b11, 3'd0, 8'h00}, "ERR_INFO of the range error");
    write_reg(ERR_STATUS, 32'h4);
    write_reg(CTRL, 32'h0);

    // Flush: reads 1 at once and until the scheduler is done
    wait_reg(STATUS, 32'h0, "quiet time over");
    write_reg(CTRL, 32'h1);
    expect_reg(CTRL, 32'h1, "FLUSH reads 1 at once");
    expect_reg(STATUS, 32'h1, "FLUSH_BUSY at once");
    wait_reg(CTRL, 32'h0, "FLUSH done");
    if (flush_starts != 1) begin
      fail($sformatf("%0d flush starts for one FLUSH write", flush_starts));
    end

    // Counters saturate
    for (int n = 0; n < 16400; n++) begin
      @(negedge ctl_clk);
      err_ce = 4'hF;
    end
    @(negedge ctl_clk);
    err_ce = 4'h0;
    wait_reg(CE_COUNT, 32'h0000_FFFF, "CE_COUNT saturates");
    write_reg(ERR_STATUS, 32'hF);
    wait_reg(ERR_STATUS, 32'h0, "cleared after saturation");
    repeat (20) @(negedge hclk);

    // Rate shown in STATUS
    rate_lo = 1'b1;
    wait_reg(STATUS, 32'h4, "RATE_LO");

    // ctl_clk reset alone: status reads reset values, quiet time as programmed
    decode_event(4'b0001, 4'b0000, 1'b0, 26'h000_0100, 1'b0, 32'h0000_0011);
    wait_reg(ERR_STATUS, 32'h1, "CE before the ctl_clk reset");
    @(negedge ctl_clk);
    ctl_rst = 1'b1;
    wait_reg(STATUS, 32'h8, "CTL_RESET during the ctl_clk reset");
    expect_reg(ERR_STATUS, 32'h0, "ERR_STATUS during the ctl_clk reset");
    expect_reg(ERR_ADDR, 32'h0, "ERR_ADDR during the ctl_clk reset");
    @(negedge ctl_clk);
    ctl_rst = 1'b0;
    quiet_cycles = 0;
    while (quiet_active) begin
      quiet_cycles = quiet_cycles + 1;
      @(negedge ctl_clk);
    end
    if (quiet_cycles != 32'h140) begin
      fail($sformatf("quiet time %0d cycles, expected %0d", quiet_cycles, 32'h140));
    end
    wait_reg(STATUS, 32'h4, "STATUS after the ctl_clk reset");
    expect_reg(ERR_STATUS, 32'h0, "log cleared by the ctl_clk reset");

    // hclk reset alone: the ctl_clk side keeps its log and takes the reset
    // configuration when the handshake restarts
    decode_event(4'b0000, 4'b0010, 1'b1, 26'h2AA_AAAA, 1'b0, 32'h0000_7700);
    wait_reg(ERR_STATUS, 32'h2, "UE before the hclk reset");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    expect_reg(QUIET, 32'd1024, "QUIET in the first cycle after hresetn");
    wait_reg(ERR_STATUS, 32'h2, "log kept through the hclk reset");
    expect_reg(ERR_ADDR, 32'h02AA_AAAA, "ERR_ADDR kept through the hclk reset");
    expect_reg(ERR_INFO, {19'd0, 2'b10, 3'd5, 8'h77}, "ERR_INFO kept through the hclk reset");
    repeat (20) @(negedge hclk);
    if (dut.cfg_quiet_q !== 16'd1024) begin
      fail("ctl_clk side did not take the reset QUIET");
    end

    // QUIET reload after hresetn, at both ctl_clk rates
    quiet_reload_sweep(period);
    quiet_reload_sweep(ck_lo_period);
    $display("quiet_reload: worst %0d hclk cycles over %0d cases", reload_worst, reload_cases);

    // Mirrored registers away from 0
    // The errors must follow the taking of the clear, or it clears them too.
    // The view masks cleared bits at once, so the wait is on the clear flags.
    write_reg(ERR_STATUS, 32'hF);
    @(negedge hclk);
    while (dut.clear_pending_q !== 4'b0000 || dut.clear_sent_q !== 4'b0000) begin
      @(negedge hclk);
    end
    decode_event(4'b0100, 4'b0001, 1'b1, 26'h15A_5A5A, 1'b1, 32'h0000_00C3);
    range_event(26'h0C3_3C3C, 1'b0);
    mirrored_values = '{32'h4, 32'hF, 32'h815A_5A5A, {19'd0, 2'b10, 3'd4, 8'hC3}, 32'd1, 32'd2};
    for (int k = 0; k < 6; k++) begin
      wait_reg(MIRRORED[k], mirrored_values[k], "mirrored value before the sweep");
    end

    // Status mirror after hresetn, at both ctl_clk rates
    mirror_reload_sweep(ck_hi_period);
    mirror_reload_sweep(ck_lo_period);
    $display("mirror_reload: worst %0d hclk cycles over %0d cases", mirror_worst, mirror_cases);

    // Command word at hresetn, at both ctl_clk rates
    command_take_sweep(ck_lo_period);
    command_take_sweep(ck_hi_period);
    $display("command_take: %0d takes over the bench, least age %0.3f ns, bound %0.3f ns, %0d within the bound",
             take_count, take_least_age, crossing_bound, take_misses);

    if (errors == 0) begin
      $display("REGS PASS");
    end else begin
      $display("REGS FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $error("REGS FAIL: watchdog");
    $finish;
  end

endmodule
