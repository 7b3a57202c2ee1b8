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

  // Least high or low phase of ctl_clk, 0.45 of the grade's ck_hi period
  real least_phase = 0.0;
  bit  least_phase_given;

  initial least_phase_given = $value$plusargs("least_phase_ns=%f", least_phase);

  // Gate enables of the ctl_clk mux, at the enable pins of the two cells
  iecc_clock_interlock_monitor u_interlock (
    .enable_hi (bench.dut.u_clk_ctrl.u_gate_hi.g_cell.u_cell.ENA),
    .enable_lo (bench.dut.u_clk_ctrl.u_gate_lo.g_cell.u_cell.ENA),
    .rst_n     (bench.rst_n)
  );

  final begin
    int  violations;
    bit  phase_fail;
    bit  interlock_fail;
    violations = u_interlock.violations;
    if (u_interlock.armed && u_interlock.overlap && $realtime > u_interlock.overlap_start) violations++;
    phase_fail = !least_phase_given || short_phases != 0 || monitors != 1 || high_phases < 1000 || rate_changes < 2;
    interlock_fail = violations != 0 || !u_interlock.armed || u_interlock.rises_hi < 1 || u_interlock.rises_lo < 1;

    $display("clock phases: %0d high, %0d low, shortest high %0.3f ns, shortest low %0.3f ns, %0d rate changes",
             high_phases, low_phases, shortest_high, shortest_low, rate_changes);
    $display("gate interlock: %0d violations, longest overlap %0.3f ns, ck_hi gate enabled %0d times, ck_lo gate enabled %0d times",
             violations, u_interlock.longest, u_interlock.rises_hi, u_interlock.rises_lo);
    if (!least_phase_given)
      $display("CLOCK PHASE FAIL: no least phase given (+least_phase_ns)");
    if (phase_fail)
      $display("CLOCK PHASE FAIL: %0d phases under %0.3f ns, %0d clock monitors", short_phases, least_phase, monitors);
    if (interlock_fail)
      $display("CLOCK PHASE FAIL: %0d interlock violations", violations);
    if (bench.error_count != 0)
      $display("CLOCK PHASE FAIL: %0d bench errors", bench.error_count);
    if (phase_fail || interlock_fail || bench.error_count != 0) begin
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
