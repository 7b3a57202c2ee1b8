// =============================================================================
// iecc_wbuf.sv: write buffer data and byte enables
// =============================================================================

module iecc_wbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         fill_valid,
  input  logic [5:0]   fill_slot,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  input  logic [31:0]  fill_be,

  input  logic         merge_valid,
  input  logic [5:0]   merge_slot,
  input  logic         merge_beat,
  input  logic [255:0] merge_data,
  input  logic [255:0] merge_mask,

  input  logic         data_rd_valid,
  input  logic [5:0]   data_rd_slot,
  input  logic         data_rd_beat,
  output logic [255:0] data_rd_data,

  input  logic         merge_be_rd_valid,
  input  logic [5:0]   merge_be_rd_slot,
  input  logic         issue_be_rd_valid,
  input  logic [5:0]   issue_be_rd_slot,
  output logic [63:0]  be_rd_data
);

  logic         data_wr_en;
  logic [6:0]   data_wr_row;
  logic [255:0] data_wr_data;
  logic [255:0] data_wr_mask;
  logic         be_rd_valid;
  logic [5:0]   be_rd_slot;

  // ---------------------------------------------------------------------------
  // Data macros
  // ---------------------------------------------------------------------------

  // The merge of a read-modify-write and a request beat never meet, because
  // the request port is held off while a merge is in the return pipeline.
  assign data_wr_en   = fill_valid | merge_valid;
  assign data_wr_row  = merge_valid ? {merge_slot, merge_beat} : {fill_slot, fill_beat};
  assign data_wr_data = merge_valid ? merge_data : fill_data;
  assign data_wr_mask = merge_valid ? merge_mask : '1;

  iecc_rf_128x64 u_data_ram_0 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (data_rd_valid),
    .rd_addr ({data_rd_slot, data_rd_beat}),
    .rd_data (data_rd_data[63:0]),
    .wr_en   (data_wr_en),
    .wr_addr (data_wr_row),
    .wr_data (data_wr_data[63:0]),
    .wr_mask (data_wr_mask[63:0])
  );

  iecc_rf_128x64 u_data_ram_1 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (data_rd_valid),
    .rd_addr ({data_rd_slot, data_rd_beat}),
    .rd_data (data_rd_data[127:64]),
    .wr_en   (data_wr_en),
    .wr_addr (data_wr_row),
    .wr_data (data_wr_data[127:64]),
    .wr_mask (data_wr_mask[127:64])
  );

  iecc_rf_128x64 u_data_ram_2 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (data_rd_valid),
    .rd_addr ({data_rd_slot, data_rd_beat}),
    .rd_data (data_rd_data[191:128]),
    .wr_en   (data_wr_en),
    .wr_addr (data_wr_row),
    .wr_data (data_wr_data[191:128]),
    .wr_mask (data_wr_mask[191:128])
  );

  iecc_rf_128x64 u_data_ram_3 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (data_rd_valid),
    .rd_addr ({data_rd_slot, data_rd_beat}),
    .rd_data (data_rd_data[255:192]),
    .wr_en   (data_wr_en),
    .wr_addr (data_wr_row),
    .wr_data (data_wr_data[255:192]),
    .wr_mask (data_wr_mask[255:192])
  );

  // ---------------------------------------------------------------------------
  // Byte-enable macro
  // ---------------------------------------------------------------------------

  // The return pipeline has the read port first, the issue stage waits
  assign be_rd_valid = merge_be_rd_valid | issue_be_rd_valid;
  assign be_rd_slot  = merge_be_rd_valid ? merge_be_rd_slot : issue_be_rd_slot;

  iecc_rf_64x64 u_be_ram (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (be_rd_valid),
    .rd_addr (be_rd_slot),
    .rd_data (be_rd_data),
    .wr_en   (fill_valid),
    .wr_addr (fill_slot),
    .wr_data ({fill_be, fill_be}),
    .wr_mask (fill_beat ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}})
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fill_valid && merge_valid))
        else $error("write buffer fill and merge in one cycle");
      assert (!(merge_be_rd_valid && issue_be_rd_valid))
        else $error("byte-enable read granted twice");
      assert (!(data_rd_valid && data_wr_en && {data_rd_slot, data_rd_beat} == data_wr_row))
        else $error("write buffer row %0d read while written", data_wr_row);
    end
  end

endmodule
