// =============================================================================
// iecc_secded_enc.sv: (72,64) Hsiao check byte of one word
// =============================================================================

module iecc_secded_enc
  import iecc_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  assign check = secded_check(data);

endmodule
