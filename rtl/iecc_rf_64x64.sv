// =============================================================================
// iecc_rf_64x64.sv: 64x64 register file macro with gated clocks
// =============================================================================

module iecc_rf_64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic read_clk;
  logic write_clk;

  // Port clock gates
  iecc_clk_gate u_rclk_gate (
    .clk       (clk),
    .enable    (rd_en),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  iecc_clk_gate u_wclk_gate (
    .clk       (clk),
    .enable    (wr_en),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  // Macro
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
