// =============================================================================
// iecc_clock_phase.sv: ctl_clk phase check around rate changes
// =============================================================================

module iecc_clock_phase;

  timeunit 1ns;
  timeprecision 1ps;

  iecc_tb bench ();

  // Filled by the monitor bound into the ctl_clk OR cell
  real shortest_high = 1.0e9;
  real shortest_low  = 1.0e9;
  int  high_phases   = 0;
  int  low_phases    = 0;
  int  short_phases  = 0;
  int  monitors      = 0;
  int  rate_changes  = 0;

  always @(bench.bench_lo) rate_changes++;

  final begin
    $display("clock phases: %0d high, %0d low, shortest high %0.3f ns, shortest low %0.3f ns, %0d rate changes",
             high_phases, low_phases, shortest_high, shortest_low, rate_changes);
    if (short_phases != 0 || monitors != 1 || high_phases < 1000 || rate_changes < 2 || bench.error_count != 0) begin
      $display("CLOCK PHASE FAIL: %0d phases under 0.480 ns, %0d clock monitors", short_phases, monitors);
      $display("BENCH FAIL: ctl_clk phase check");
    end else begin
      $display("CLOCK PHASE PASS");
      $display("BENCH PASS");
    end
  end

endmodule

// The ctl_clk root is the only OR3 cell whose instance path holds u_ctl_or,
// in the RTL and in the flattened netlist alike
bind OR3x2_ASAP7_75t_SL iecc_clock_phase_monitor u_phase_monitor (.clk(Y));
