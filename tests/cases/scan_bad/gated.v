module scan_case (clk,
    ring_clk,
    rst_n,
    test_mode,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _14_;
 wire clknet_0_clk;
 wire clknet_1_clk;
 wire gated_clk;
 wire ring_clknet;
 wire scan_en_buffered;
 wire \u_ring/bridge_q[0] ;
 wire \u_ring/bridge_q[1] ;
 wire \u_core/count_q[0] ;
 wire \u_core/count_q[1] ;
 wire \u_core/count_q[2] ;
 wire \u_core/count_q[3] ;
 wire \u_core/count_q[4] ;
 wire \u_core/count_q[5] ;
 wire scan_lockup_0_q;
 wire hold1;
 wire scan_in_1_buffered;

 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_SL clkbuf_1_clk (.A(clknet_0_clk),
    .Y(clknet_1_clk));
 BUFx2_ASAP7_75t_L clkbuf_ring (.A(ring_clk),
    .Y(ring_clknet));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 ICGx1_ASAP7_75t_R \u_core/u_gate/u_icg  (.CLK(clknet_1_clk),
    .ENA(_05_),
    .SE(_14_),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_ring/bridge_q[0]$_DFF_P_  (.CLK(ring_clknet),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(\u_ring/bridge_q[0] ));
 SDFHx2_ASAP7_75t_L \u_ring/bridge_q[1]$_DFF_P_  (.CLK(ring_clknet),
    .D(_00_),
    .SE(scan_en),
    .SI(\u_ring/bridge_q[0] ),
    .QN(\u_ring/bridge_q[1] ));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(ring_clknet),
    .D(\u_ring/bridge_q[1] ),
    .Q(scan_lockup_0_q));
 SDFHx1_ASAP7_75t_L \u_core/count_q[0]$_SDFFE_PN0P_  (.CLK(gated_clk),
    .D(_01_),
    .SE(scan_en_buffered),
    .SI(scan_lockup_0_q),
    .QN(\u_core/count_q[0] ));
 HB1xp67_ASAP7_75t_L hold1_buffer (.A(\u_core/count_q[0] ),
    .Y(hold1));
 SDFHx3_ASAP7_75t_SL \u_core/count_q[1]$_SDFFE_PN0P_  (.CLK(clknet_1_clk),
    .D(_02_),
    .SE(scan_en_buffered),
    .SI(hold1),
    .QN(\u_core/count_q[1] ));
 INVx1_ASAP7_75t_R scan_out_0_inverter (.A(\u_core/count_q[1] ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_in_1_buffer (.A(scan_in[1]),
    .Y(scan_in_1_buffered));
 SDFHx1_ASAP7_75t_L \u_core/count_q[2]$_SDFFE_PN0P_  (.CLK(clknet_0_clk),
    .D(_03_),
    .SE(scan_en),
    .SI(scan_in_1_buffered),
    .QN(\u_core/count_q[2] ));
 SDFHx1_ASAP7_75t_L \u_core/count_q[3]$_SDFFE_PN0P_  (.CLK(gated_clk),
    .D(_04_),
    .SE(scan_en),
    .SI(\u_core/count_q[2] ),
    .QN(\u_core/count_q[3] ));
 SDFHx4_ASAP7_75t_L \u_core/count_q[4]$_DFF_P_  (.CLK(clknet_1_clk),
    .D(_06_),
    .SE(scan_en_buffered),
    .SI(\u_core/count_q[3] ),
    .QN(\u_core/count_q[4] ));
 SDFHx1_ASAP7_75t_R \u_core/count_q[5]$_DFF_P_  (.CLK(clk),
    .D(\u_core/count_q[4] ),
    .SE(scan_en),
    .SI(\u_core/count_q[4] ),
    .QN(\u_core/count_q[5] ));
 NAND2xp5_ASAP7_75t_SL _07_ (.A(\u_ring/bridge_q[0] ),
    .B(rst_n),
    .Y(_00_));
 XOR2xp5_ASAP7_75t_L _08_ (.A(\u_core/count_q[0] ),
    .B(\u_ring/bridge_q[1] ),
    .Y(_01_));
 AO21x1_ASAP7_75t_R _09_ (.A1(\u_core/count_q[1] ),
    .A2(\u_core/count_q[0] ),
    .B(data_in),
    .Y(_02_));
 OAI21xp5_ASAP7_75t_L _10_ (.A1(\u_core/count_q[2] ),
    .A2(\u_core/count_q[3] ),
    .B(rst_n),
    .Y(_03_));
 INVx2_ASAP7_75t_SL _11_ (.A(\u_core/count_q[3] ),
    .Y(_04_));
 NOR2xp33_ASAP7_75t_L _12_ (.A(\u_core/count_q[5] ),
    .B(data_in),
    .Y(_05_));
 TIELOx1_ASAP7_75t_R _13_ (.L(_06_));
 TIELOx1_ASAP7_75t_R _15_ (.L(_14_));
 BUFx2_ASAP7_75t_L data_out_buffer (.A(\u_core/count_q[5] ),
    .Y(data_out));
 assign scan_out[1] = \u_core/count_q[5] ;
endmodule
