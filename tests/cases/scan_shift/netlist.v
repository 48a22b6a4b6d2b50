module gooding_mud (clk, hclk, scan_en, scan_in, scan_out);
  input clk;
  input hclk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  SDFHx1_ASAP7_75t_L c0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_L c0_1 (.CLK(clk), .D(q0_0), .SE(scan_en), .SI(q0_0), .QN(q0_1));
  AND2x2_ASAP7_75t_L g0 (.A(q0_1), .B(scan_en), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L c1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_L c1_1 (.CLK(clk), .D(q1_0), .SE(scan_en), .SI(q1_0), .QN(q1_1));
  AND2x2_ASAP7_75t_L g1 (.A(q1_1), .B(scan_en), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L c2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_L c2_1 (.CLK(clk), .D(q2_0), .SE(scan_en), .SI(q2_0), .QN(q2_1));
  AND2x2_ASAP7_75t_L g2 (.A(q2_1), .B(scan_en), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L c3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
  SDFHx1_ASAP7_75t_L c3_1 (.CLK(clk), .D(q3_0), .SE(scan_en), .SI(q3_0), .QN(q3_1));
  AND2x2_ASAP7_75t_L g3 (.A(q3_1), .B(scan_en), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L c4_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(q4_0));
  SDFHx1_ASAP7_75t_L c4_1 (.CLK(clk), .D(q4_0), .SE(scan_en), .SI(q4_0), .QN(q4_1));
  AND2x2_ASAP7_75t_L g4 (.A(q4_1), .B(scan_en), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_L c5_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(q5_0));
  SDFHx1_ASAP7_75t_L c5_1 (.CLK(clk), .D(q5_0), .SE(scan_en), .SI(q5_0), .QN(q5_1));
  AND2x2_ASAP7_75t_L g5 (.A(q5_1), .B(scan_en), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L c6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(q6_0));
  SDFHx1_ASAP7_75t_L c6_1 (.CLK(clk), .D(q6_0), .SE(scan_en), .SI(q6_0), .QN(q6_1));
  AND2x2_ASAP7_75t_L g6 (.A(q6_1), .B(scan_en), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L c7_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(q7_0));
  SDFHx1_ASAP7_75t_L c7_1 (.CLK(clk), .D(q7_0), .SE(scan_en), .SI(q7_0), .QN(q7_1));
  AND2x2_ASAP7_75t_L g7 (.A(q7_1), .B(scan_en), .Y(scan_out[7]));

  SDFHx1_ASAP7_75t_L c8_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(q8_0));
  SDFHx1_ASAP7_75t_L c8_1 (.CLK(clk), .D(q8_0), .SE(scan_en), .SI(q8_0), .QN(q8_1));
  AND2x2_ASAP7_75t_L g8 (.A(q8_1), .B(scan_en), .Y(scan_out[8]));

  SDFHx1_ASAP7_75t_L c9_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(q9_0));
  SDFHx1_ASAP7_75t_L c9_1 (.CLK(clk), .D(q9_0), .SE(scan_en), .SI(q9_0), .QN(q9_1));
  AND2x2_ASAP7_75t_L g9 (.A(q9_1), .B(scan_en), .Y(scan_out[9]));

  SDFHx1_ASAP7_75t_L c10_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(q10_0));
  SDFHx1_ASAP7_75t_L c10_1 (.CLK(clk), .D(q10_0), .SE(scan_en), .SI(q10_0), .QN(q10_1));
  AND2x2_ASAP7_75t_L g10 (.A(q10_1), .B(scan_en), .Y(scan_out[10]));

  SDFHx1_ASAP7_75t_L c11_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(q11_0));
  SDFHx1_ASAP7_75t_L c11_1 (.CLK(clk), .D(q11_0), .SE(scan_en), .SI(q11_0), .QN(q11_1));
  AND2x2_ASAP7_75t_L g11 (.A(q11_1), .B(scan_en), .Y(scan_out[11]));

  SDFHx1_ASAP7_75t_L c12_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(q12_0));
  SDFHx1_ASAP7_75t_L c12_1 (.CLK(clk), .D(q12_0), .SE(scan_en), .SI(q12_0), .QN(q12_1));
  AND2x2_ASAP7_75t_L g12 (.A(q12_1), .B(scan_en), .Y(scan_out[12]));

  SDFHx1_ASAP7_75t_L c13_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(q13_0));
  SDFHx1_ASAP7_75t_L c13_1 (.CLK(clk), .D(q13_0), .SE(scan_en), .SI(q13_0), .QN(q13_1));
  AND2x2_ASAP7_75t_L g13 (.A(q13_1), .B(scan_en), .Y(scan_out[13]));

  SDFHx1_ASAP7_75t_L c14_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(q14_0));
  SDFHx1_ASAP7_75t_L c14_1 (.CLK(clk), .D(q14_0), .SE(scan_en), .SI(q14_0), .QN(q14_1));
  AND2x2_ASAP7_75t_L g14 (.A(q14_1), .B(scan_en), .Y(scan_out[14]));

  ICGx2_ASAP7_75t_L u_gate (.CLK(hclk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_hclk));
  SDFHx1_ASAP7_75t_L c15_0 (.CLK(hclk), .D(1'b1), .SE(scan_en), .SI(scan_in[15]), .QN(q15_0));
  BUFx2_ASAP7_75t_L b15_0 (.A(q15_0), .Y(hold15_0));
  SDFHx1_ASAP7_75t_L c15_1 (.CLK(gated_hclk), .D(1'b0), .SE(scan_en), .SI(hold15_0), .QN(q15_1));
  SDFHx1_ASAP7_75t_L c15_2 (.CLK(gated_hclk), .D(q15_1), .SE(scan_en), .SI(q15_1), .QN(q15_2));
  AND2x2_ASAP7_75t_L g15 (.A(q15_2), .B(scan_en), .Y(scan_out[15]));
  TAPCELL_ASAP7_75t_L tap_0 ();

endmodule
