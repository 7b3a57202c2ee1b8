// =============================================================================
// iecc_clock_phase_monitor.sv: high and low phases of one clock net
// =============================================================================

module iecc_clock_phase_monitor (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic    seen;
  bit      active;
  bit      measuring;
  realtime last_change;

  initial begin
    string path;
    path = $sformatf("%m");
    active = 1'b0;
    measuring = 1'b0;
    last_change = 0.0;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_ctl_or") active = 1'b1;
    end
    if (active) iecc_clock_phase.monitors++;
  end

  // A short pulse on the watched net shows that the check can fail. A pulse
  // given a width (+glitch_width_ns) waits for a falling edge with only the
  // ck_hi gate enabled, so that it ends in the next ck_hi high phase and
  // leaves a single low phase of that width.
  initial begin
    real glitch_ns;
    real glitch_width_ns;
    bit  on_ck_hi;
    if ($value$plusargs("glitch_ns=%f", glitch_ns)) begin
      on_ck_hi = $value$plusargs("glitch_width_ns=%f", glitch_width_ns);
      if (!on_ck_hi) glitch_width_ns = 0.2;
      #(glitch_ns);
      @(negedge clk);
      while (on_ck_hi && !(iecc_clock_phase.u_interlock.enable_hi === 1'b1 && iecc_clock_phase.u_interlock.enable_lo === 1'b0))
        @(negedge clk);
      #(glitch_width_ns);
      force seen = 1'b1;
      #(glitch_width_ns);
      release seen;
    end
  end

  assign seen = clk;

  always @(seen) begin
    automatic realtime now = $realtime;
    automatic real phase = now - last_change;
    if (active && measuring && !$isunknown(seen)) begin
      if (seen === 1'b0) begin
        iecc_clock_phase.high_phases++;
        if (phase < iecc_clock_phase.shortest_high) iecc_clock_phase.shortest_high = phase;
      end else begin
        iecc_clock_phase.low_phases++;
        if (phase < iecc_clock_phase.shortest_low) iecc_clock_phase.shortest_low = phase;
      end
      if (phase < iecc_clock_phase.least_phase) begin
        iecc_clock_phase.short_phases++;
        $display("CLOCK PHASE: %s phase of %0.3f ns ending at %0.3f ns", seen ? "low" : "high", phase, now);
      end
    end
    if (iecc_clock_phase.bench.checking) measuring = 1'b1;
    last_change = now;
  end

endmodule
