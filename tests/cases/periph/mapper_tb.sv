// =============================================================================
// mapper_tb.sv: sweep of the granule mapper against integer division
// =============================================================================

`timescale 1ns/1ps

module mapper_tb;

  localparam int unsigned LIMIT = 28 * (1 << 21);

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        advance = 1'b1;
  logic        in_valid = 1'b0;
  logic [25:0] in_index = '0;
  logic [25:0] in_side = '0;
  logic        out_valid;
  logic [25:0] out_side;
  logic [3:0]  out_bank;
  logic [16:0] out_row;
  logic [4:0]  out_col;
  logic [4:0]  out_check_col;
  logic [2:0]  out_check_word;
  logic        out_range;

  int unsigned sent = 0;
  int unsigned checked = 0;
  int unsigned errors = 0;
  int unsigned stride = 1;
  int unsigned randoms = 200000;
  logic [25:0] random_index;
  real         period = 1.066667;

  iecc_mapper #(.SIDE_WIDTH(26)) dut (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_side        (in_side),
    .out_valid      (out_valid),
    .out_side       (out_side),
    .out_bank       (out_bank),
    .out_row        (out_row),
    .out_col        (out_col),
    .out_check_col  (out_check_col),
    .out_check_word (out_check_word),
    .out_range      (out_range)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  // Output check
  // The index travels in the sideband, so every output is checked against the
  // index that produced it.
  always @(posedge clk) begin
    if (out_valid && advance) begin
      automatic int unsigned index    = out_side;
      automatic int unsigned quotient = index / 28;
      automatic int unsigned column   = index % 28;
      automatic bit          range    = (index >= LIMIT);
      automatic bit          bad      = 1'b0;
      if (out_range != range) begin
        bad = 1'b1;
      end
      if (!range) begin
        if ({out_row, out_bank} != quotient[20:0]) begin
          bad = 1'b1;
        end
        if (out_col != column[4:0]) begin
          bad = 1'b1;
        end
        if (out_check_col != 5'(28 + column / 8)) begin
          bad = 1'b1;
        end
        if (out_check_word != 3'(column % 8)) begin
          bad = 1'b1;
        end
      end
      if (bad) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $error("G=%0d: row=%0d bank=%0d col=%0d range=%0d, expected s=%0d j=%0d range=%0d",
                 index, out_row, out_bank, out_col, out_range, quotient, column, range);
        end
      end
      checked = checked + 1;
    end
  end

  task automatic send(input int unsigned index);
    in_valid <= 1'b1;
    in_index <= index[25:0];
    in_side  <= index[25:0];
    sent = sent + 1;
    @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("randoms=%d", randoms));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Named values
    send(0);
    send(1);
    send(27);
    send(28);
    send(LIMIT - 1);
    send(LIMIT);
    send(LIMIT + 1);
    send((1 << 26) - 1);

    // Every multiple of 28 and its predecessor
    for (int unsigned k = 1; 28 * k < (1 << 26); k += stride) begin
      send(28 * k - 1);
      send(28 * k);
    end

    // Random indices with random stalls
    for (int unsigned n = 0; n < randoms; n++) begin
      advance  <= ($urandom_range(0, 7) != 0);
      random_index = 26'($urandom());
      in_valid <= 1'b1;
      in_index <= random_index;
      in_side  <= random_index;
      @(posedge clk);
      if (advance) begin
        sent = sent + 1;
      end
    end
    advance <= 1'b1;
    in_valid <= 1'b0;
    repeat (6) @(posedge clk);

    if (errors != 0 || checked != sent) begin
      $error("MAPPER FAIL: %0d errors, %0d sent, %0d checked", errors, sent, checked);
    end else begin
      $display("MAPPER PASS: %0d indices checked", checked);
    end
    $finish;
  end

endmodule
