// =============================================================================
// OR3x1_ASAP7_75t_SL.sv: simulation model of the SLVT OR gate
// =============================================================================

module OR3x1_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = A | B | C;

endmodule
