// =============================================================================
// iecc_mapper.sv: granule index to bank, row and column
// =============================================================================

module iecc_mapper #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  in_valid,
  input  logic [25:0]           in_index,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic [3:0]            out_bank,
  output logic [16:0]           out_row,
  output logic [4:0]            out_col,
  output logic [4:0]            out_check_col,
  output logic [2:0]            out_check_word,
  output logic                  out_range
);

  // G / 28 = (G / 4) / 7. The quotient by 7 of the 24-bit H = G / 4 is
  // (H * M) >> 27 with M = ceil(2^27 / 7) = 0x124924A, exact for every H
  // below 2^24. M has nine set bits, so the product is a sum of nine shifted
  // copies of H.
  localparam int PW = 48;

  // The carry word of the tree is zero below bit 7, so the sum bits there
  // never carry into the quotient and are not registered.
  localparam int LOW = 7;

  logic [23:0]   quarter;
  logic [PW-1:0] term [9];

  logic [PW-1:0] l1_sum   [3];
  logic [PW-1:0] l1_carry [3];
  logic [PW-1:0] l2_sum   [2];
  logic [PW-1:0] l2_carry [2];
  logic [PW-1:0] l3_sum;
  logic [PW-1:0] l3_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PW-1:0] l4_sum;
  logic [PW-1:0] l4_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  st1_valid_q;
  logic [PW-1:LOW]       st1_sum_q;
  logic [PW-1:LOW]       st1_carry_q;
  logic [4:0]            st1_low_q;
  logic                  st1_range_q;
  logic [SIDE_WIDTH-1:0] st1_side_q;

  logic [20:0]           quotient;
  logic                  st2_valid_q;
  logic [20:0]           st2_quotient_q;
  logic [4:0]            st2_low_q;
  logic                  st2_range_q;
  logic [SIDE_WIDTH-1:0] st2_side_q;

  logic [4:0]            remainder;
  logic                  st3_valid_q;
  logic [20:0]           st3_quotient_q;
  logic [4:0]            st3_remainder_q;
  logic                  st3_range_q;
  logic [SIDE_WIDTH-1:0] st3_side_q;

  // ---------------------------------------------------------------------------
  // Stage 1: partial products and carry-save tree
  // ---------------------------------------------------------------------------

  assign quarter = in_index[25:2];

  assign term[0] = PW'(quarter) << 1;
  assign term[1] = PW'(quarter) << 3;
  assign term[2] = PW'(quarter) << 6;
  assign term[3] = PW'(quarter) << 9;
  assign term[4] = PW'(quarter) << 12;
  assign term[5] = PW'(quarter) << 15;
  assign term[6] = PW'(quarter) << 18;
  assign term[7] = PW'(quarter) << 21;
  assign term[8] = PW'(quarter) << 24;

  // Nine to six
  for (genvar i = 0; i < 3; i++) begin : g_level1
    assign l1_sum[i]   = term[3*i] ^ term[3*i+1] ^ term[3*i+2];
    assign l1_carry[i] = ((term[3*i] & term[3*i+1]) | (term[3*i] & term[3*i+2]) | (term[3*i+1] & term[3*i+2])) << 1;
  end

  // Six to four
  assign l2_sum[0]   = l1_sum[0] ^ l1_carry[0] ^ l1_sum[1];
  assign l2_carry[0] = ((l1_sum[0] & l1_carry[0]) | (l1_sum[0] & l1_sum[1]) | (l1_carry[0] & l1_sum[1])) << 1;
  assign l2_sum[1]   = l1_carry[1] ^ l1_sum[2] ^ l1_carry[2];
  assign l2_carry[1] = ((l1_carry[1] & l1_sum[2]) | (l1_carry[1] & l1_carry[2]) | (l1_sum[2] & l1_carry[2])) << 1;

  // Four to three
  assign l3_sum   = l2_sum[0] ^ l2_carry[0] ^ l2_sum[1];
  assign l3_carry = ((l2_sum[0] & l2_carry[0]) | (l2_sum[0] & l2_sum[1]) | (l2_carry[0] & l2_sum[1])) << 1;

  // Three to two
  assign l4_sum   = l3_sum ^ l3_carry ^ l2_carry[1];
  assign l4_carry = ((l3_sum & l3_carry) | (l3_sum & l2_carry[1]) | (l3_carry & l2_carry[1])) << 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      st1_valid_q <= 1'b0;
    end else if (advance) begin
      st1_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      st1_sum_q   <= l4_sum[PW-1:LOW];
      st1_carry_q <= l4_carry[PW-1:LOW];
      st1_low_q   <= in_index[4:0];
      st1_range_q <= (in_index[25:23] == 3'b111);
      st1_side_q  <= in_side;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry-propagate add
  // ---------------------------------------------------------------------------

  assign quotient = 21'((st1_sum_q + st1_carry_q) >> (27 - LOW));

  always_ff @(posedge clk) begin
    if (rst) begin
      st2_valid_q <= 1'b0;
    end else if (advance) begin
      st2_valid_q <= st1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      st2_quotient_q <= quotient;
      st2_low_q      <= st1_low_q;
      st2_range_q    <= st1_range_q;
      st2_side_q     <= st1_side_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: remainder and fields
  // ---------------------------------------------------------------------------

  // G - 28 * s is below 28, so only its low five bits are formed, and
  // -28 = 4 modulo 32.
  assign remainder = st2_low_q + {st2_quotient_q[2:0], 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      st3_valid_q <= 1'b0;
    end else if (advance) begin
      st3_valid_q <= st2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      st3_quotient_q  <= st2_quotient_q;
      st3_remainder_q <= remainder;
      st3_range_q     <= st2_range_q;
      st3_side_q      <= st2_side_q;
    end
  end

  assign out_valid      = st3_valid_q;
  assign out_side       = st3_side_q;
  assign out_bank       = st3_quotient_q[3:0];
  assign out_row        = st3_quotient_q[20:4];
  assign out_col        = st3_remainder_q;
  assign out_check_col  = {3'b111, st3_remainder_q[4:3]};
  assign out_check_word = st3_remainder_q[2:0];
  assign out_range      = st3_range_q;

endmodule
