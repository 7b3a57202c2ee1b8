// =============================================================================
// iecc_four_state.sv: no unknown control output after reset
// =============================================================================

module iecc_four_state;

  timeunit 1ns;
  timeprecision 1ps;

  iecc_tb bench ();

  int unsigned samples;
  int unsigned unknowns;
  bit          first_seen [string];

  function automatic void check(string name, logic [15:0] value);
    if (!$isunknown(value)) return;
    unknowns++;
    if (unknowns <= 20 || !first_seen.exists(name)) $display("FOUR STATE: %s is %b at %0.3f ns", name, value, $realtime);
    first_seen[name] = 1'b1;
  endfunction

  // Sampled every controller cycle, once the bench has released both resets
  // and the ctl_clk reset has had time to act
  initial begin
    samples = 0;
    unknowns = 0;
    wait (bench.checking === 1'b1);
    repeat (8) @(bench.drive_done);
    forever begin
      @(bench.drive_done);
      samples++;
      check("us_req_ready", bench.us_req_ready);
      check("us_rsp_valid", bench.us_rsp_valid);
      check("us_rsp_last", bench.us_rsp_last);
      check("us_rsp_err", bench.us_rsp_err);
      check("ds_cmd_valid", bench.ds_cmd_valid);
      check("fc_ack", bench.fc_ack);
      check("hreadyout", bench.hreadyout);
      check("hresp", bench.hresp);
      check("irq", bench.irq);
      check("scan_out", bench.scan_out);
    end
  end

  // An unknown forced onto irq shows that the check can fail
  initial begin
    real force_ns;
    if ($value$plusargs("force_x_ns=%f", force_ns)) begin
      #(force_ns);
      force bench.irq = 1'bx;
      #20.0;
      release bench.irq;
    end
  end

  final begin
    $display("four-state check: %0d samples, %0d unknown values, bench errors %0d", samples, unknowns, bench.error_count);
    if (unknowns != 0 || samples < 100 || bench.error_count != 0)
      $display("FOUR STATE FAIL");
    else
      $display("FOUR STATE PASS");
  end

endmodule
