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
 wire logic_clk;
 wire \u_ring/bridge_q[0] ;
 wire \u_ring/bridge_q[1] ;
 wire \u_core/count_q[0] ;
 wire \u_core/count_q[1] ;
 wire \u_core/count_q[2] ;
 wire \u_core/count_q[3] ;
 wire \u_core/count_q[4] ;
 wire \u_sync/first_stage[0] ;
 wire \u_core/plain_q ;

 SDFHx1_ASAP7_75t_L \u_ring/bridge_q[0]$_DFF_P_  (.CLK(ring_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(\u_ring/bridge_q[0] ));
 SDFHx1_ASAP7_75t_L \u_ring/bridge_q[1]$_DFF_P_  (.CLK(ring_clk),
    .D(_00_),
    .SE(scan_en),
    .SI(\u_ring/bridge_q[0] ),
    .QN(\u_ring/bridge_q[1] ));
 SDFHx1_ASAP7_75t_L \u_core/count_q[0]$_DFF_P_  (.CLK(clk),
    .D(_01_),
    .SE(scan_en),
    .SI(\u_ring/bridge_q[1] ),
    .QN(\u_core/count_q[0] ));
 AND2x2_ASAP7_75t_L _04_ (.A(clk),
    .B(data_in),
    .Y(logic_clk));
 SDFHx1_ASAP7_75t_L \u_core/count_q[1]$_DFF_P_  (.CLK(logic_clk),
    .D(_02_),
    .SE(scan_en),
    .SI(\u_core/count_q[0] ),
    .QN(\u_core/count_q[1] ));
 INVx1_ASAP7_75t_R scan_out_0_inverter (.A(\u_core/count_q[1] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_core/count_q[2]$_DFF_P_  (.CLK(clk),
    .D(_03_),
    .SE(rst_n),
    .SI(scan_in[1]),
    .QN(\u_core/count_q[2] ));
 SDFHx1_ASAP7_75t_L \u_sync/first_stage[0]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(\u_core/count_q[2] ),
    .QN(\u_sync/first_stage[0] ));
 SDFHx1_ASAP7_75t_L \u_core/count_q[3]$_DFF_P_  (.CLK(clk),
    .D(\u_core/count_q[2] ),
    .SE(scan_en),
    .SI(\u_core/count_q[3] ),
    .QN(\u_core/count_q[3] ));
 SDFHx1_ASAP7_75t_L \u_core/count_q[4]$_DFF_P_  (.CLK(clk),
    .D(\u_core/count_q[3] ),
    .SE(scan_en),
    .SI(\u_core/count_q[4] ),
    .QN(\u_core/count_q[4] ));
 DFFHQNx1_ASAP7_75t_L \u_core/plain_q$_DFF_P_  (.CLK(clk),
    .D(\u_core/count_q[4] ),
    .QN(\u_core/plain_q ));
 NAND2xp5_ASAP7_75t_SL _05_ (.A(\u_ring/bridge_q[0] ),
    .B(rst_n),
    .Y(_00_));
 XOR2xp5_ASAP7_75t_L _06_ (.A(\u_core/count_q[0] ),
    .B(\u_core/plain_q ),
    .Y(_01_));
 INVx1_ASAP7_75t_L _07_ (.A(\u_core/count_q[1] ),
    .Y(_02_));
 NOR2xp33_ASAP7_75t_L _08_ (.A(\u_sync/first_stage[0] ),
    .B(data_in),
    .Y(_03_));
 BUFx2_ASAP7_75t_L data_out_buffer (.A(\u_sync/first_stage[0] ),
    .Y(data_out));
 assign scan_out[1] = \u_sync/first_stage[0] ;
endmodule
