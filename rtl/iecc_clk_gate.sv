// =============================================================================
// iecc_clk_gate.sv: integrated clock gate cell wrapper
// =============================================================================

module iecc_clk_gate #(
  parameter bit SLVT  = 1'b0,
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  if (SLVT && DRIVE == 3) begin : g_cell
    ICGx3_ASAP7_75t_SL u_cell (.CLK(clk), .ENA(enable), .SE(test_en), .GCLK(gated_clk));
  end else if (SLVT && DRIVE == 2) begin : g_cell
    ICGx2_ASAP7_75t_SL u_cell (.CLK(clk), .ENA(enable), .SE(test_en), .GCLK(gated_clk));
  end else if (SLVT) begin : g_cell
    ICGx1_ASAP7_75t_SL u_cell (.CLK(clk), .ENA(enable), .SE(test_en), .GCLK(gated_clk));
  end else if (DRIVE == 3) begin : g_cell
    ICGx3_ASAP7_75t_R u_cell (.CLK(clk), .ENA(enable), .SE(test_en), .GCLK(gated_clk));
  end else if (DRIVE == 2) begin : g_cell
    ICGx2_ASAP7_75t_R u_cell (.CLK(clk), .ENA(enable), .SE(test_en), .GCLK(gated_clk));
  end else begin : g_cell
    ICGx1_ASAP7_75t_R u_cell (.CLK(clk), .ENA(enable), .SE(test_en), .GCLK(gated_clk));
  end

endmodule
