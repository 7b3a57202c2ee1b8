// =============================================================================
// iecc_secded_dec.sv: (72,64) Hsiao correction from a syndrome
// =============================================================================

module iecc_secded_dec
  import iecc_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        single,
  output logic        double
);

  logic [63:0] flip;
  logic        check_bit;

  // Data bit in error
  for (genvar i = 0; i < 64; i++) begin : g_bit
    assign flip[i] = (syndrome == h_column(i));
  end

  assign corrected = data ^ flip;

  // A one-hot syndrome is an error in the check byte itself
  assign check_bit = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'h01)) == 8'h00);

  assign single = check_bit | (|flip);
  assign double = (syndrome != 8'h00) & ~single;

endmodule
