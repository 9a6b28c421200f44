// A tile whose ports meet one register each.
module ulsc_tile (clk, din_valid, din_data, din_axc, din_sym, din_sf, din_last, dout_valid, dout_data, dout_first, dout_last);
  input clk;
  input din_valid;
  input [1:0] din_data;
  input din_axc;
  input din_sym;
  input din_sf;
  input din_last;
  output dout_valid;
  output [1:0] dout_data;
  output dout_first;
  output dout_last;
  wire [5:0] held;
  wire [4:0] sent;

  DFFHQNx1_ASAP7_75t_R in_valid_reg (.CLK(clk), .D(din_valid), .QN(held[0]));
  DFFHQNx1_ASAP7_75t_R in_data0_reg (.CLK(clk), .D(din_data[0]), .QN(held[1]));
  DFFHQNx1_ASAP7_75t_R in_data1_reg (.CLK(clk), .D(din_data[1]), .QN(held[2]));
  DFFHQNx1_ASAP7_75t_R in_axc_reg (.CLK(clk), .D(din_axc), .QN(held[3]));
  DFFHQNx1_ASAP7_75t_R in_sym_reg (.CLK(clk), .D(din_sym), .QN(held[4]));
  AND3x1_ASAP7_75t_R in_tag (.A(din_sf), .B(din_last), .C(held[0]), .Y(held[5]));
  DFFHQNx1_ASAP7_75t_R in_tag_reg (.CLK(clk), .D(held[5]), .QN(sent[4]));
  DFFHQNx1_ASAP7_75t_R out_valid_reg (.CLK(clk), .D(held[1]), .QN(sent[0]));
  DFFHQNx1_ASAP7_75t_R out_data0_reg (.CLK(clk), .D(held[2]), .QN(sent[1]));
  DFFHQNx1_ASAP7_75t_R out_data1_reg (.CLK(clk), .D(held[3]), .QN(sent[2]));
  DFFHQNx1_ASAP7_75t_R out_last_reg (.CLK(clk), .D(held[4]), .QN(sent[3]));
  BUFx2_ASAP7_75t_R out_valid_buffer (.A(sent[0]), .Y(dout_valid));
  assign dout_data = {sent[2], sent[1]};
  assign dout_first = sent[4];
  assign dout_last = sent[3];
endmodule
