// =============================================================================
// rf_tb.sv: register file wrappers, masks and read-during-write
// =============================================================================

`timescale 1ns/1ps

module rf_tb;

  logic        clk = 1'b0;
  logic        test_en = 1'b0;
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] wr_mask = '0;
  logic [63:0] rd_data_big;
  logic [63:0] rd_data_small;
  int          errors = 0;
  real         period = 1.066667;
  logic [63:0] big_rows [128];
  logic [63:0] small_rows [64];

  iecc_rf_128x64 u_big (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data_big),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  iecc_rf_64x64 u_small (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr[5:0]),
    .rd_data (rd_data_small),
    .wr_en   (wr_en),
    .wr_addr (wr_addr[5:0]),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  // Inputs change and outputs are sampled at falling edges
  task automatic cycle(input logic read, input logic [6:0] raddr, input logic write,
                       input logic [6:0] waddr, input logic [63:0] data, input logic [63:0] mask);
    rd_en   = read;
    rd_addr = raddr;
    wr_en   = write;
    wr_addr = waddr;
    wr_data = data;
    wr_mask = mask;
    @(negedge clk);
    rd_en = 1'b0;
    wr_en = 1'b0;
  endtask

  task automatic expect_data(input logic [63:0] expected, input string what);
    if (rd_data_big !== expected || rd_data_small !== expected) begin
      errors = errors + 1;
      $error("%s: read %016h and %016h, expected %016h", what, rd_data_big, rd_data_small, expected);
    end
  endtask

  // Row sweeps against a model of each file
  function automatic logic [63:0] row_pattern(input int row);
    logic [7:0] tag;
    tag = 8'(row) ^ 8'hA5;
    return {tag, ~tag, tag, ~tag, 8'(row), ~8'(row), 16'(row * 16'h9E37)};
  endfunction

  function automatic logic [63:0] row_mask(input int row);
    return {8{8'(row) ^ 8'h3C}};
  endfunction

  task automatic write_row(input int row, input logic [63:0] data, input logic [63:0] mask);
    cycle(1'b0, 7'd0, 1'b1, 7'(row), data, mask);
    big_rows[row] = (big_rows[row] & ~mask) | (data & mask);
    small_rows[row % 64] = (small_rows[row % 64] & ~mask) | (data & mask);
  endtask

  task automatic check_rows(input int first, input int last, input string what);
    for (int row = first; row <= last; row++) begin
      cycle(1'b1, 7'(row), 1'b0, 7'd0, '0, '0);
      if (rd_data_big !== big_rows[row]) begin
        errors = errors + 1;
        $error("%s: 128x64 row %0d reads %016h, expected %016h", what, row, rd_data_big, big_rows[row]);
      end
      if (rd_data_small !== small_rows[row % 64]) begin
        errors = errors + 1;
        $error("%s: 64x64 row %0d reads %016h, expected %016h", what, row % 64, rd_data_small, small_rows[row % 64]);
      end
    end
  endtask

  initial begin
    @(negedge clk);

    // Full and masked writes
    cycle(1'b0, 7'd0, 1'b1, 7'd5, 64'h0123_4567_89AB_CDEF, '1);
    cycle(1'b0, 7'd0, 1'b1, 7'd5, 64'hFFFF_FFFF_0000_0000, 64'h00FF_0000_FF00_0000);
    cycle(1'b1, 7'd5, 1'b0, 7'd0, '0, '0);
    expect_data(64'h01FF_4567_00AB_CDEF, "masked write");

    // Read data holds while rd_en is low
    cycle(1'b0, 7'd9, 1'b1, 7'd9, 64'h5555_5555_5555_5555, '1);
    cycle(1'b0, 7'd9, 1'b0, 7'd0, '0, '0);
    expect_data(64'h01FF_4567_00AB_CDEF, "hold without read");

    // A read and a write of one row on one edge return the old row
    cycle(1'b1, 7'd9, 1'b1, 7'd9, 64'hAAAA_AAAA_AAAA_AAAA, '1);
    expect_data(64'h5555_5555_5555_5555, "read during write");
    cycle(1'b1, 7'd9, 1'b0, 7'd0, '0, '0);
    expect_data(64'hAAAA_AAAA_AAAA_AAAA, "read after write");

    // Highest row of the larger macro
    cycle(1'b0, 7'd0, 1'b1, 7'd127, 64'hDEAD_BEEF_0000_0001, '1);
    cycle(1'b1, 7'd127, 1'b0, 7'd0, '0, '0);
    if (rd_data_big !== 64'hDEAD_BEEF_0000_0001) begin
      errors = errors + 1;
      $error("row 127 reads %016h", rd_data_big);
    end

    // Every row of both files. The 64x64 file sees the low six address
    // bits, so rows 64 to 127 overwrite its rows after the first check.
    for (int row = 0; row < 64; row++) begin
      write_row(row, row_pattern(row), '1);
    end
    check_rows(0, 63, "pattern");
    for (int row = 64; row < 128; row++) begin
      write_row(row, row_pattern(row), '1);
    end
    check_rows(0, 127, "pattern, upper rows");

    // Complement through masks, odd rows in two halves
    for (int row = 0; row < 128; row++) begin
      write_row(row, ~row_pattern(row), (row % 2 == 0) ? '1 : row_mask(row));
    end
    check_rows(0, 127, "masked complement");
    for (int row = 1; row < 128; row += 2) begin
      write_row(row, ~row_pattern(row), ~row_mask(row));
    end
    check_rows(0, 127, "complement");

    if (errors == 0) begin
      $display("RF PASS");
    end else begin
      $display("RF FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
