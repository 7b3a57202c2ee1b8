// =============================================================================
// check_scan_shift_tb.sv: shift testbench for the stitched netlist
// =============================================================================

`timescale 1ns / 1ps

module check_scan_shift_tb;

  `include "chains.svh"

  logic              scan_clk  = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input is held low, so both PLL clocks and hclk stand still.
  `include "dut.svh"

  always #5 scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // Pattern and checks
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] sent [CYCLES];
  int                checked    [CHAINS];
  int                mismatched [CHAINS];
  int                first      [CHAINS];
  logic [31:0]       state;
  logic              expected;
  int                failures;

  // The output is sampled on the falling edge before the next bit goes in,
  // so bit c - LENGTH shows in cycle c.
  initial begin
    state = SEED;
    for (int k = 0; k < CHAINS; k++) begin
      checked[k]    = 0;
      mismatched[k] = 0;
      first[k]      = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (LENGTH[k] > 0 && cycle >= LENGTH[k]) begin
          expected = sent[cycle - LENGTH[k]][k] ^ INVERT[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            mismatched[k]++;
            if (first[k] < 0) begin
              first[k] = cycle;
            end
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[cycle][k] = state[0];
      end
      scan_in = sent[cycle];
    end

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d checked %0d mismatched %0d first %0d", k, checked[k], mismatched[k], first[k]);
      if (mismatched[k] != 0 || checked[k] == 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "%0d chains shifted wrongly", failures);
    end
    $finish;
  end

endmodule
