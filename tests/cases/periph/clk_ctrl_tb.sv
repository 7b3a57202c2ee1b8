// =============================================================================
// clk_ctrl_tb.sv: rate change, phase widths and resets of the clock mux
// =============================================================================

`timescale 1ns/1ps

module clk_ctrl_tb;

  localparam int  MAX_CK_LO   = 24;
  localparam int  ROUND_TRIPS = 10;

  // Base grade unless the plusargs give another
  real hi_period   = 1.066667;
  real lo_period   = 2.133333;
  real least_phase = 0.480;

  logic ck_hi = 1'b0;
  logic ck_lo = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic fc_req = 1'b0;
  logic fc_lo = 1'b0;
  logic ctl_clk;
  logic hclk_root;
  logic ctl_rst;
  logic fc_block;
  logic rate_lo;
  logic fc_ack;

  int   errors = 0;
  real  last_rise = 0.0;
  real  last_fall = 0.0;
  real  min_high = 1.0e9;
  real  min_low = 1.0e9;
  logic block_in_last_cycle = 1'b0;
  int   ctl_edges = 0;
  int   gaps = 0;
  int   ck_lo_count = 0;
  int   worst_phase = 0;
  logic checking = 1'b0;

  iecc_clk_ctrl dut (
    .ck_hi     (ck_hi),
    .ck_lo     (ck_lo),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .fc_req    (fc_req),
    .fc_lo     (fc_lo),
    .ctl_clk   (ctl_clk),
    .hclk_root (hclk_root),
    .ctl_rst   (ctl_rst),
    .fc_block  (fc_block),
    .rate_lo   (rate_lo),
    .fc_ack    (fc_ack)
  );

  // Free-running sources, ck_lo offset from ck_hi
  initial begin
    void'($value$plusargs("period_ns=%f", hi_period));
    void'($value$plusargs("ck_lo_period_ns=%f", lo_period));
    void'($value$plusargs("least_phase_ns=%f", least_phase));
    fork
      forever #(hi_period / 2.0) ck_hi = ~ck_hi;
      begin
        #0.291;
        forever #(lo_period / 2.0) ck_lo = ~ck_lo;
      end
    join_none
  end

  always #1.25 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  always @(posedge ck_lo) begin
    ck_lo_count = ck_lo_count + 1;
  end

  // ---------------------------------------------------------------------------
  // ctl_clk phase monitor
  // ---------------------------------------------------------------------------

  always @(posedge ctl_clk) begin
    if (checking && ($realtime - last_fall) < min_low) begin
      min_low = $realtime - last_fall;
    end
    // A gap longer than a ck_lo period means the mux switched. The last cycle
    // before it must already have had the ports blocked.
    if (checking && ctl_edges > 0 && ($realtime - last_rise) > 1.03 * lo_period) begin
      gaps = gaps + 1;
      if (!block_in_last_cycle) begin
        errors = errors + 1;
        $error("ctl_clk stopped at %0.3f ns while fc_block was 0", last_rise);
      end
    end
    block_in_last_cycle = fc_block;
    last_rise = $realtime;
    ctl_edges = ctl_edges + 1;
  end

  always @(negedge ctl_clk) begin
    if (checking && ($realtime - last_rise) < min_high) begin
      min_high = $realtime - last_rise;
    end
    last_fall = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endtask

  task automatic check_period(input real expected, input string where);
    real first;
    real period;
    @(posedge ctl_clk);
    first = $realtime;
    repeat (4) @(posedge ctl_clk);
    period = ($realtime - first) / 4.0;
    if (period < expected - 0.01 || period > expected + 0.01) begin
      fail($sformatf("%s: ctl_clk period %0.4f ns, expected %0.4f ns", where, period, expected));
    end
  endtask

  // One four-phase handshake as the controller performs it
  task automatic rate_change(input logic to_lo);
    int start;
    int phase;
    fc_lo = to_lo;
    #($urandom_range(1, 4));
    fc_req = 1'b1;
    start = ck_lo_count;
    wait (fc_ack === 1'b1);
    phase = ck_lo_count - start;
    if (phase > worst_phase) begin
      worst_phase = phase;
    end
    if (phase > MAX_CK_LO) begin
      fail($sformatf("fc_ack rose %0d ck_lo cycles after fc_req", phase));
    end
    if (fc_block !== 1'b1) begin
      fail("fc_block low while fc_ack is high");
    end
    #($urandom_range(5, 40));
    fc_req = 1'b0;
    start = ck_lo_count;
    wait (fc_ack === 1'b0);
    phase = ck_lo_count - start;
    if (phase > worst_phase) begin
      worst_phase = phase;
    end
    if (phase > MAX_CK_LO) begin
      fail($sformatf("fc_ack fell %0d ck_lo cycles after fc_req", phase));
    end
    if (fc_block !== 1'b0) begin
      fail("fc_block high after fc_ack fell");
    end
    repeat (3) @(posedge ctl_clk);
    if (rate_lo !== to_lo) begin
      fail($sformatf("rate_lo is %b after a change to %b", rate_lo, to_lo));
    end
    check_period(to_lo ? lo_period : hi_period, "after rate change");
  endtask

  // Reset alone: the rate must not change and ctl_rst must follow in 2 to 3 cycles
  task automatic reset_pulse(input logic at_lo);
    int   edges;
    real  period;
    period = at_lo ? lo_period : hi_period;
    @(negedge ctl_clk);
    #0.1;
    rst_n = 1'b0;
    edges = 0;
    while (ctl_rst !== 1'b1) begin
      @(posedge ctl_clk);
      edges = edges + 1;
      #0.001;
    end
    if (edges != 3) begin
      fail($sformatf("ctl_rst asserted on ctl_clk edge %0d after rst_n fell", edges));
    end
    check_period(period, "during reset");
    #37.3;
    rst_n = 1'b1;
    edges = 0;
    while (ctl_rst !== 1'b0) begin
      @(posedge ctl_clk);
      edges = edges + 1;
      #0.001;
    end
    if (edges != 3) begin
      fail($sformatf("ctl_rst released on ctl_clk edge %0d after rst_n rose", edges));
    end
    if (rate_lo !== at_lo) begin
      fail("reset changed the rate");
    end
    check_period(period, "after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    // Power-up in ck_hi
    #60;
    rst_n = 1'b1;
    wait (ctl_rst === 1'b0);
    check_period(hi_period, "after power-up");
    if ($isunknown({ctl_clk, hclk_root, ctl_rst, fc_block, rate_lo, fc_ack})) begin
      fail("unknown output after reset");
    end
    if (rate_lo !== 1'b0) begin
      fail("rate_lo set after power-up with fc_lo low");
    end
    checking = 1'b1;

    // Round trips
    for (int trip = 0; trip < ROUND_TRIPS; trip++) begin
      rate_change(1'b1);
      #($urandom_range(10, 60));
      rate_change(1'b0);
      #($urandom_range(10, 60));
    end

    // Same-rate request at each rate
    rate_change(1'b0);
    rate_change(1'b1);
    rate_change(1'b1);

    // Reset alone at the low rate, then at the high rate
    reset_pulse(1'b1);
    rate_change(1'b0);
    reset_pulse(1'b0);

    if (gaps != 2 * ROUND_TRIPS + 2) begin
      fail($sformatf("%0d clock switches seen, expected %0d", gaps, 2 * ROUND_TRIPS + 2));
    end
    checking = 1'b0;

    // Scan mode: both roots take scan_clk
    scan_mode = 1'b1;
    #25;
    @(posedge scan_clk);
    #0.01;
    if (ctl_clk !== 1'b1 || hclk_root !== 1'b1) begin
      fail("roots do not follow scan_clk high in scan mode");
    end
    @(negedge scan_clk);
    #0.01;
    if (ctl_clk !== 1'b0 || hclk_root !== 1'b0) begin
      fail("roots do not follow scan_clk low in scan mode");
    end
    scan_mode = 1'b0;
    #25;
    @(posedge hclk);
    #0.01;
    if (hclk_root !== 1'b1) begin
      fail("hclk_root does not follow hclk");
    end
    check_period(hi_period, "after scan mode");

    $display("clk_ctrl: min high %0.3f ns, min low %0.3f ns, longest phase %0d ck_lo cycles, %0d switches",
             min_high, min_low, worst_phase, gaps);
    if (min_high < least_phase || min_low < least_phase) begin
      fail($sformatf("ctl_clk phase below %0.3f ns", least_phase));
    end
    if (errors == 0) begin
      $display("CLK_CTRL PASS");
    end else begin
      $display("CLK_CTRL FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("CLK_CTRL FAIL: watchdog");
    $finish;
  end

endmodule
