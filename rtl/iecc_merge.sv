// =============================================================================
// iecc_merge.sv: merge buffer for returned data beats
// =============================================================================

module iecc_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         wr_valid,
  input  logic [6:0]   wr_row,
  input  logic [255:0] wr_data,

  input  logic         rd_valid,
  input  logic [6:0]   rd_row,
  output logic [255:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Macros, one 64-bit lane each
  // ---------------------------------------------------------------------------

  iecc_rf_128x64 u_mb_ram_0 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (rd_valid),
    .rd_addr (rd_row),
    .rd_data (rd_data[63:0]),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_data[63:0]),
    .wr_mask ('1)
  );

  iecc_rf_128x64 u_mb_ram_1 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (rd_valid),
    .rd_addr (rd_row),
    .rd_data (rd_data[127:64]),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_data[127:64]),
    .wr_mask ('1)
  );

  iecc_rf_128x64 u_mb_ram_2 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (rd_valid),
    .rd_addr (rd_row),
    .rd_data (rd_data[191:128]),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_data[191:128]),
    .wr_mask ('1)
  );

  iecc_rf_128x64 u_mb_ram_3 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (rd_valid),
    .rd_addr (rd_row),
    .rd_data (rd_data[255:192]),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_data[255:192]),
    .wr_mask ('1)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A beat in the input register is taken from there, never from its row
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_valid && wr_valid && rd_row == wr_row))
        else $error("merge buffer row %0d read while written", rd_row);
    end
  end

endmodule
