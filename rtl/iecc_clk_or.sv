// =============================================================================
// iecc_clk_or.sv: SLVT OR cell wrapper for clock muxes
// =============================================================================

module iecc_clk_or #(
  parameter int INPUTS = 3,
  parameter int DRIVE  = 2
) (
  input  logic [INPUTS-1:0] clk_in,
  output logic              clk_out
);

  if (INPUTS == 2 && DRIVE >= 4) begin : g_cell
    OR2x4_ASAP7_75t_SL u_cell (.A(clk_in[0]), .B(clk_in[1]), .Y(clk_out));
  end else if (INPUTS == 2) begin : g_cell
    OR2x2_ASAP7_75t_SL u_cell (.A(clk_in[0]), .B(clk_in[1]), .Y(clk_out));
  end else if (DRIVE >= 4) begin : g_cell
    OR3x4_ASAP7_75t_SL u_cell (.A(clk_in[0]), .B(clk_in[1]), .C(clk_in[2]), .Y(clk_out));
  end else if (DRIVE == 2) begin : g_cell
    OR3x2_ASAP7_75t_SL u_cell (.A(clk_in[0]), .B(clk_in[1]), .C(clk_in[2]), .Y(clk_out));
  end else begin : g_cell
    OR3x1_ASAP7_75t_SL u_cell (.A(clk_in[0]), .B(clk_in[1]), .C(clk_in[2]), .Y(clk_out));
  end

endmodule
