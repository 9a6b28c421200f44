// Sixteen chains of one scan flop each, except chain 15 with three.
module ulsc_tile (clk, scan_en, scan_in, scan_out, din);
  input clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input din;
  wire [15:0] q;
  wire [1:0] extra;

  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[1]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R chain2_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[2]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R chain3_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[3]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R chain4_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[4]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R chain5_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[5]), .QN(q[5]));
  SDFHx1_ASAP7_75t_R chain6_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[6]), .QN(q[6]));
  SDFHx1_ASAP7_75t_R chain7_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[7]), .QN(q[7]));
  SDFHx1_ASAP7_75t_R chain8_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[8]), .QN(q[8]));
  SDFHx1_ASAP7_75t_R chain9_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[9]), .QN(q[9]));
  SDFHx1_ASAP7_75t_R chain10_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[10]), .QN(q[10]));
  SDFHx1_ASAP7_75t_R chain11_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[11]), .QN(q[11]));
  SDFHx1_ASAP7_75t_R chain12_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[12]), .QN(q[12]));
  SDFHx1_ASAP7_75t_R chain13_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[13]), .QN(q[13]));
  SDFHx1_ASAP7_75t_R chain14_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[14]), .QN(q[14]));
  SDFHx1_ASAP7_75t_R chain15_0 (.CLK(clk), .D(din), .SE(scan_en), .SI(scan_in[15]), .QN(extra[0]));
  SDFHx1_ASAP7_75t_R chain15_1 (.CLK(clk), .D(extra[0]), .SE(scan_en), .SI(extra[0]), .QN(extra[1]));
  SDFHx1_ASAP7_75t_R chain15_2 (.CLK(clk), .D(extra[1]), .SE(scan_en), .SI(extra[1]), .QN(q[15]));
  assign scan_out = q;
endmodule
