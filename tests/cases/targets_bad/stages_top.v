// A port register and a pair station before every tile, and one register too many before tile 7.
module ulsc_top (clk, in_valid, in_data, in_axc, in_sym, in_sf, in_last, eg_valid, eg_data, eg_first, eg_last);
  input clk;
  input in_valid;
  input [1:0] in_data;
  input in_axc;
  input in_sym;
  input in_sf;
  input in_last;
  output eg_valid;
  output [1:0] eg_data;
  output eg_first;
  output eg_last;
  wire [6:0] port;
  wire [6:0] station;
  wire [6:0] extra;
  wire [4:0] out0;
  wire [4:0] out1;
  wire [4:0] out2;
  wire [4:0] out3;
  wire [4:0] out4;
  wire [4:0] out5;
  wire [4:0] out6;
  wire [4:0] out7;
  wire [4:0] low;
  wire [4:0] high;
  wire [4:0] merged;
  wire [4:0] sent;

  // INGRESS
  DFFHQNx1_ASAP7_75t_R port_0 (.CLK(clk), .D(in_valid), .QN(port[0]));
  DFFHQNx1_ASAP7_75t_R port_1 (.CLK(clk), .D(in_data[0]), .QN(port[1]));
  DFFHQNx1_ASAP7_75t_R port_2 (.CLK(clk), .D(in_data[1]), .QN(port[2]));
  DFFHQNx1_ASAP7_75t_R port_3 (.CLK(clk), .D(in_axc), .QN(port[3]));
  DFFHQNx1_ASAP7_75t_R port_4 (.CLK(clk), .D(in_sym), .QN(port[4]));
  DFFHQNx1_ASAP7_75t_R port_5 (.CLK(clk), .D(in_sf), .QN(port[5]));
  DFFHQNx1_ASAP7_75t_R port_6 (.CLK(clk), .D(in_last), .QN(port[6]));
  DFFHQNx1_ASAP7_75t_R station_0 (.CLK(clk), .D(port[0]), .QN(station[0]));
  DFFHQNx1_ASAP7_75t_R station_1 (.CLK(clk), .D(port[1]), .QN(station[1]));
  DFFHQNx1_ASAP7_75t_R station_2 (.CLK(clk), .D(port[2]), .QN(station[2]));
  DFFHQNx1_ASAP7_75t_R station_3 (.CLK(clk), .D(port[3]), .QN(station[3]));
  DFFHQNx1_ASAP7_75t_R station_4 (.CLK(clk), .D(port[4]), .QN(station[4]));
  DFFHQNx1_ASAP7_75t_R station_5 (.CLK(clk), .D(port[5]), .QN(station[5]));
  DFFHQNx1_ASAP7_75t_R station_6 (.CLK(clk), .D(port[6]), .QN(station[6]));
  DFFHQNx1_ASAP7_75t_R extra_0 (.CLK(clk), .D(station[0]), .QN(extra[0]));
  DFFHQNx1_ASAP7_75t_R extra_1 (.CLK(clk), .D(station[1]), .QN(extra[1]));
  DFFHQNx1_ASAP7_75t_R extra_2 (.CLK(clk), .D(station[2]), .QN(extra[2]));
  DFFHQNx1_ASAP7_75t_R extra_3 (.CLK(clk), .D(station[3]), .QN(extra[3]));
  DFFHQNx1_ASAP7_75t_R extra_4 (.CLK(clk), .D(station[4]), .QN(extra[4]));
  DFFHQNx1_ASAP7_75t_R extra_5 (.CLK(clk), .D(station[5]), .QN(extra[5]));
  DFFHQNx1_ASAP7_75t_R extra_6 (.CLK(clk), .D(station[6]), .QN(extra[6]));

  // TILES
  ulsc_tile u_tile0 (.clk(clk), .din_valid(station[0]), .din_data(station[2:1]), .din_axc(station[3]), .din_sym(station[4]), .din_sf(station[5]),
    .din_last(station[6]), .dout_valid(out0[0]), .dout_data(out0[2:1]), .dout_first(out0[3]), .dout_last(out0[4]));
  ulsc_tile u_tile1 (.clk(clk), .din_valid(station[0]), .din_data(station[2:1]), .din_axc(station[3]), .din_sym(station[4]), .din_sf(station[5]),
    .din_last(station[6]), .dout_valid(out1[0]), .dout_data(out1[2:1]), .dout_first(out1[3]), .dout_last(out1[4]));
  ulsc_tile u_tile2 (.clk(clk), .din_valid(station[0]), .din_data(station[2:1]), .din_axc(station[3]), .din_sym(station[4]), .din_sf(station[5]),
    .din_last(station[6]), .dout_valid(out2[0]), .dout_data(out2[2:1]), .dout_first(out2[3]), .dout_last(out2[4]));
  ulsc_tile u_tile3 (.clk(clk), .din_valid(station[0]), .din_data(station[2:1]), .din_axc(station[3]), .din_sym(station[4]), .din_sf(station[5]),
    .din_last(station[6]), .dout_valid(out3[0]), .dout_data(out3[2:1]), .dout_first(out3[3]), .dout_last(out3[4]));
  ulsc_tile u_tile4 (.clk(clk), .din_valid(station[0]), .din_data(station[2:1]), .din_axc(station[3]), .din_sym(station[4]), .din_sf(station[5]),
    .din_last(station[6]), .dout_valid(out4[0]), .dout_data(out4[2:1]), .dout_first(out4[3]), .dout_last(out4[4]));
  ulsc_tile u_tile5 (.clk(clk), .din_valid(station[0]), .din_data(station[2:1]), .din_axc(station[3]), .din_sym(station[4]), .din_sf(station[5]),
    .din_last(station[6]), .dout_valid(out5[0]), .dout_data(out5[2:1]), .dout_first(out5[3]), .dout_last(out5[4]));
  ulsc_tile u_tile6 (.clk(clk), .din_valid(station[0]), .din_data(station[2:1]), .din_axc(station[3]), .din_sym(station[4]), .din_sf(station[5]),
    .din_last(station[6]), .dout_valid(out6[0]), .dout_data(out6[2:1]), .dout_first(out6[3]), .dout_last(out6[4]));
  ulsc_tile u_tile7 (.clk(clk), .din_valid(extra[0]), .din_data(extra[2:1]), .din_axc(extra[3]), .din_sym(extra[4]), .din_sf(extra[5]),
    .din_last(extra[6]), .dout_valid(out7[0]), .dout_data(out7[2:1]), .dout_first(out7[3]), .dout_last(out7[4]));

  // EGRESS
  OR4x1_ASAP7_75t_R low_0 (.A(out0[0]), .B(out1[0]), .C(out2[0]), .D(out3[0]), .Y(low[0]));
  OR4x1_ASAP7_75t_R high_0 (.A(out4[0]), .B(out5[0]), .C(out6[0]), .D(out7[0]), .Y(high[0]));
  OR2x2_ASAP7_75t_R merge_0 (.A(low[0]), .B(high[0]), .Y(merged[0]));
  DFFHQNx1_ASAP7_75t_R station_out_0 (.CLK(clk), .D(merged[0]), .QN(sent[0]));
  OR4x1_ASAP7_75t_R low_1 (.A(out0[1]), .B(out1[1]), .C(out2[1]), .D(out3[1]), .Y(low[1]));
  OR4x1_ASAP7_75t_R high_1 (.A(out4[1]), .B(out5[1]), .C(out6[1]), .D(out7[1]), .Y(high[1]));
  OR2x2_ASAP7_75t_R merge_1 (.A(low[1]), .B(high[1]), .Y(merged[1]));
  DFFHQNx1_ASAP7_75t_R station_out_1 (.CLK(clk), .D(merged[1]), .QN(sent[1]));
  OR4x1_ASAP7_75t_R low_2 (.A(out0[2]), .B(out1[2]), .C(out2[2]), .D(out3[2]), .Y(low[2]));
  OR4x1_ASAP7_75t_R high_2 (.A(out4[2]), .B(out5[2]), .C(out6[2]), .D(out7[2]), .Y(high[2]));
  OR2x2_ASAP7_75t_R merge_2 (.A(low[2]), .B(high[2]), .Y(merged[2]));
  DFFHQNx1_ASAP7_75t_R station_out_2 (.CLK(clk), .D(merged[2]), .QN(sent[2]));
  OR4x1_ASAP7_75t_R low_3 (.A(out0[3]), .B(out1[3]), .C(out2[3]), .D(out3[3]), .Y(low[3]));
  OR4x1_ASAP7_75t_R high_3 (.A(out4[3]), .B(out5[3]), .C(out6[3]), .D(out7[3]), .Y(high[3]));
  OR2x2_ASAP7_75t_R merge_3 (.A(low[3]), .B(high[3]), .Y(merged[3]));
  DFFHQNx1_ASAP7_75t_R station_out_3 (.CLK(clk), .D(merged[3]), .QN(sent[3]));
  OR4x1_ASAP7_75t_R low_4 (.A(out0[4]), .B(out1[4]), .C(out2[4]), .D(out3[4]), .Y(low[4]));
  OR4x1_ASAP7_75t_R high_4 (.A(out4[4]), .B(out5[4]), .C(out6[4]), .D(out7[4]), .Y(high[4]));
  OR2x2_ASAP7_75t_R merge_4 (.A(low[4]), .B(high[4]), .Y(merged[4]));
  DFFHQNx1_ASAP7_75t_R station_out_4 (.CLK(clk), .D(merged[4]), .QN(sent[4]));
  DFFHQNx1_ASAP7_75t_R port_out_0 (.CLK(clk), .D(sent[0]), .QN(eg_valid));
  DFFHQNx1_ASAP7_75t_R port_out_1 (.CLK(clk), .D(sent[1]), .QN(eg_data[0]));
  DFFHQNx1_ASAP7_75t_R port_out_2 (.CLK(clk), .D(sent[2]), .QN(eg_data[1]));
  DFFHQNx1_ASAP7_75t_R port_out_3 (.CLK(clk), .D(sent[3]), .QN(eg_first));
  DFFHQNx1_ASAP7_75t_R port_out_4 (.CLK(clk), .D(sent[4]), .QN(eg_last));
endmodule
