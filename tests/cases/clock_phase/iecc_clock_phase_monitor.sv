// =============================================================================
// iecc_clock_phase_monitor.sv: high and low phases of one clock net
// =============================================================================

module iecc_clock_phase_monitor (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real MIN_PHASE = 0.480;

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

  // A short pulse on the watched net shows that the check can fail
  initial begin
    real glitch_ns;
    if ($value$plusargs("glitch_ns=%f", glitch_ns)) begin
      #(glitch_ns);
      @(negedge clk);
      #0.2;
      force seen = 1'b1;
      #0.2;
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
      if (phase < MIN_PHASE) begin
        iecc_clock_phase.short_phases++;
        $display("CLOCK PHASE: %s phase of %0.3f ns ending at %0.3f ns", seen ? "low" : "high", phase, now);
      end
    end
    if (iecc_clock_phase.bench.checking) measuring = 1'b1;
    last_change = now;
  end

endmodule
