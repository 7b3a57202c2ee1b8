// =============================================================================
// iecc_clk_and.sv: SLVT AND cell wrapper for static clock selects
// =============================================================================

module iecc_clk_and #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  if (DRIVE >= 4) begin : g_cell
    AND2x4_ASAP7_75t_SL u_cell (.A(clk), .B(enable), .Y(gated_clk));
  end else begin : g_cell
    AND2x2_ASAP7_75t_SL u_cell (.A(clk), .B(enable), .Y(gated_clk));
  end

endmodule
