// =============================================================================
// iecc_clock_interlock_monitor.sv: overlap of the two ctl_clk gate enables
// =============================================================================

module iecc_clock_interlock_monitor (
  input logic enable_hi,
  input logic enable_lo,
  input logic rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  bit      armed         = 1'b0;
  bit      overlap       = 1'b0;
  realtime overlap_start = 0.0;
  real     longest       = 0.0;
  int      violations    = 0;
  int      rises_hi      = 0;
  int      rises_lo      = 0;

  // The enables have no reset and may overlap at power-up until the first
  // reset has settled them, so the count starts at the first release of
  // rst_n. An overlap that opens and closes within one time step is two
  // flops updating at coincident ck_hi and ck_lo edges in zero-delay
  // simulation, and is not counted.
  always @(enable_hi or enable_lo or rst_n) begin
    automatic realtime now = $realtime;
    automatic bit both = enable_hi === 1'b1 && enable_lo === 1'b1;
    if (!armed && rst_n === 1'b1) begin
      armed = 1'b1;
      overlap_start = now;
    end
    if (both && !overlap) begin
      overlap = 1'b1;
      overlap_start = now;
    end else if (!both && overlap) begin
      overlap = 1'b0;
      if (armed && now > overlap_start) begin
        violations++;
        if (now - overlap_start > longest) longest = now - overlap_start;
        $display("CLOCK INTERLOCK: both gate enables high from %0.3f ns to %0.3f ns", overlap_start, now);
      end
    end
  end

  always @(posedge enable_hi) if (armed) rises_hi++;
  always @(posedge enable_lo) if (armed) rises_lo++;

endmodule
