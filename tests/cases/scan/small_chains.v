// =============================================================================
// small_chains.v: sixteen short scan chains for the shift check
// =============================================================================

module iecc (scan_clk, scan_mode, scan_en, data_in, scan_in, scan_out);
  input scan_clk;
  input scan_mode;
  input scan_en;
  input data_in;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire gated_clk;
  wire tree_clk;

  AND2x2_ASAP7_75t_SL u_gate_scan (.A(scan_clk), .B(scan_mode), .Y(gated_clk));
  BUFx4_ASAP7_75t_SL clock_root (.A(gated_clk), .Y(tree_clk));
  DFFHQNx1_ASAP7_75t_R \u_clk_ctrl/u_rst_sync_ctl/chain_q[0]$_DFF_P_  (.CLK(tree_clk), .D(data_in), .QN(sync_qn));

  SDFHx1_ASAP7_75t_R chain_0_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_first_qn));
  SDFHx1_ASAP7_75t_R chain_0_second (.CLK(tree_clk), .D(chain_0_first_qn), .SE(scan_en), .SI(chain_0_first_qn), .QN(chain_0_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain_0_second_qn), .B(scan_mode), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain_1_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_first_qn));
  SDFHx1_ASAP7_75t_R chain_1_second (.CLK(tree_clk), .D(chain_1_first_qn), .SE(scan_en), .SI(chain_1_first_qn), .QN(chain_1_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain_1_second_qn), .B(scan_mode), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R chain_2_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_first_qn));
  SDFHx1_ASAP7_75t_R chain_2_second (.CLK(tree_clk), .D(chain_2_first_qn), .SE(scan_en), .SI(chain_2_first_qn), .QN(chain_2_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(chain_2_second_qn), .B(scan_mode), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_R chain_3_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_first_qn));
  INVx1_ASAP7_75t_L chain_3_invert (.A(chain_3_first_qn), .Y(chain_3_link));
  SDFHx1_ASAP7_75t_R chain_3_second (.CLK(tree_clk), .D(chain_3_first_qn), .SE(scan_en), .SI(chain_3_link), .QN(chain_3_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(chain_3_second_qn), .B(scan_mode), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_R chain_4_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_first_qn));
  SDFHx1_ASAP7_75t_R chain_4_second (.CLK(tree_clk), .D(chain_4_first_qn), .SE(scan_en), .SI(chain_4_first_qn), .QN(chain_4_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_4 (.A(chain_4_second_qn), .B(scan_mode), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_R chain_5_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_first_qn));
  SDFHx1_ASAP7_75t_R chain_5_second (.CLK(tree_clk), .D(chain_5_first_qn), .SE(scan_en), .SI(chain_5_first_qn), .QN(chain_5_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_5 (.A(chain_5_second_qn), .B(scan_mode), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_R chain_6_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_first_qn));
  SDFHx1_ASAP7_75t_R chain_6_second (.CLK(tree_clk), .D(chain_6_first_qn), .SE(scan_en), .SI(chain_6_first_qn), .QN(chain_6_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_6 (.A(chain_6_second_qn), .B(scan_mode), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_R chain_7_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_first_qn));
  BUFx2_ASAP7_75t_R chain_7_hold (.A(chain_7_first_qn), .Y(chain_7_link));
  SDFHx1_ASAP7_75t_R chain_7_second (.CLK(tree_clk), .D(chain_7_first_qn), .SE(scan_en), .SI(chain_7_link), .QN(chain_7_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_7 (.A(chain_7_second_qn), .B(scan_mode), .Y(scan_out[7]));

  SDFHx1_ASAP7_75t_R chain_8_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[8]), .QN(chain_8_first_qn));
  SDFHx1_ASAP7_75t_R chain_8_second (.CLK(tree_clk), .D(chain_8_first_qn), .SE(scan_en), .SI(chain_8_first_qn), .QN(chain_8_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_8 (.A(chain_8_second_qn), .B(scan_mode), .Y(scan_out[8]));

  SDFHx1_ASAP7_75t_R chain_9_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[9]), .QN(chain_9_first_qn));
  SDFHx1_ASAP7_75t_R chain_9_second (.CLK(tree_clk), .D(chain_9_first_qn), .SE(scan_en), .SI(chain_9_first_qn), .QN(chain_9_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_9 (.A(chain_9_second_qn), .B(scan_mode), .Y(scan_out[9]));

  SDFHx1_ASAP7_75t_R chain_10_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[10]), .QN(chain_10_first_qn));
  SDFHx1_ASAP7_75t_R chain_10_second (.CLK(tree_clk), .D(chain_10_first_qn), .SE(scan_en), .SI(chain_10_first_qn), .QN(chain_10_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_10 (.A(chain_10_second_qn), .B(scan_mode), .Y(scan_out[10]));

  SDFHx1_ASAP7_75t_R chain_11_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[11]), .QN(chain_11_first_qn));
  SDFHx1_ASAP7_75t_R chain_11_second (.CLK(tree_clk), .D(chain_11_first_qn), .SE(scan_en), .SI(chain_11_first_qn), .QN(chain_11_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_11 (.A(chain_11_second_qn), .B(scan_mode), .Y(scan_out[11]));

  SDFHx1_ASAP7_75t_R chain_12_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[12]), .QN(chain_12_first_qn));
  SDFHx1_ASAP7_75t_R chain_12_second (.CLK(tree_clk), .D(chain_12_first_qn), .SE(scan_en), .SI(chain_12_first_qn), .QN(chain_12_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_12 (.A(chain_12_second_qn), .B(scan_mode), .Y(scan_out[12]));

  SDFHx1_ASAP7_75t_R chain_13_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[13]), .QN(chain_13_first_qn));
  SDFHx1_ASAP7_75t_R chain_13_second (.CLK(tree_clk), .D(chain_13_first_qn), .SE(scan_en), .SI(chain_13_first_qn), .QN(chain_13_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_13 (.A(chain_13_second_qn), .B(scan_mode), .Y(scan_out[13]));

  SDFHx1_ASAP7_75t_R chain_14_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[14]), .QN(chain_14_first_qn));
  SDFHx1_ASAP7_75t_R chain_14_second (.CLK(tree_clk), .D(chain_14_first_qn), .SE(scan_en), .SI(chain_14_first_qn), .QN(chain_14_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_14 (.A(chain_14_second_qn), .B(scan_mode), .Y(scan_out[14]));

  SDFHx1_ASAP7_75t_R chain_15_first (.CLK(tree_clk), .D(data_in), .SE(scan_en), .SI(scan_in[15]), .QN(chain_15_first_qn));
  SDFHx1_ASAP7_75t_R chain_15_second (.CLK(tree_clk), .D(chain_15_first_qn), .SE(scan_en), .SI(chain_15_first_qn), .QN(chain_15_second_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_15 (.A(chain_15_second_qn), .B(scan_mode), .Y(scan_out[15]));

endmodule
