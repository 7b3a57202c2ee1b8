// =============================================================================
// too_much_slvt.v: netlist with 40 percent SLVT cells
// =============================================================================

module too_much_slvt (input a, b, clk, output y);
  wire n1, n2;
  DFFHQNx1_ASAP7_75t_R q_reg_0 (.CLK(clk), .D(a), .QN(n2));
  DFFHQNx1_ASAP7_75t_R q_reg_1 (.CLK(clk), .D(a), .QN(n2));
  NAND2x1_ASAP7_75t_SL g1 (.A(a), .Y(n1));
  NOR2x1_ASAP7_75t_SL g2 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL g3 (.A(a), .Y(n1));
  AND2x2_ASAP7_75t_SL g4 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L g5 (.A(a), .Y(n1));
  OR2x2_ASAP7_75t_R g6 (.A(a), .Y(n1));
  XOR2x2_ASAP7_75t_L g7 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R g8 (.A(a), .Y(n1));
  TAPCELL_ASAP7_75t_R tap_0 ();
  assign y = n1 ^ n2;
endmodule
