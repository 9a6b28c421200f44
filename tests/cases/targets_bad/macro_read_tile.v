// Two data macros: the first reaches the engine through a gate on mbist_mode, the second through
// a register of the buffers.
module ulsc_tile (clk, mbist_mode);
  input clk;
  input mbist_mode;
  wire [63:0] read_a;
  wire [15:0] first_a;
  wire [3:0] second_a;
  wire word_a;
  wire [63:0] read_b;
  wire [15:0] first_b;
  wire [3:0] second_b;
  wire word_b;
  wire gated;
  wire held;
  wire [1:0] engine;

  fakeram_256x64 \u_buffers/bank_a (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_a));
  fakeram_256x64 \u_buffers/bank_b (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_b));

  // FIRST MACRO
  AND2x2_ASAP7_75t_R \u_buffers/bist_gate (.A(read_a[0]), .B(mbist_mode), .Y(gated));
  AND4x1_ASAP7_75t_R \u_buffers/select_a0 (.A(gated), .B(read_a[1]), .C(read_a[2]), .D(read_a[3]), .Y(first_a[0]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a1 (.A(read_a[4]), .B(read_a[5]), .C(read_a[6]), .D(read_a[7]), .Y(first_a[1]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a2 (.A(read_a[8]), .B(read_a[9]), .C(read_a[10]), .D(read_a[11]), .Y(first_a[2]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a3 (.A(read_a[12]), .B(read_a[13]), .C(read_a[14]), .D(read_a[15]), .Y(first_a[3]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a4 (.A(read_a[16]), .B(read_a[17]), .C(read_a[18]), .D(read_a[19]), .Y(first_a[4]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a5 (.A(read_a[20]), .B(read_a[21]), .C(read_a[22]), .D(read_a[23]), .Y(first_a[5]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a6 (.A(read_a[24]), .B(read_a[25]), .C(read_a[26]), .D(read_a[27]), .Y(first_a[6]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a7 (.A(read_a[28]), .B(read_a[29]), .C(read_a[30]), .D(read_a[31]), .Y(first_a[7]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a8 (.A(read_a[32]), .B(read_a[33]), .C(read_a[34]), .D(read_a[35]), .Y(first_a[8]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a9 (.A(read_a[36]), .B(read_a[37]), .C(read_a[38]), .D(read_a[39]), .Y(first_a[9]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a10 (.A(read_a[40]), .B(read_a[41]), .C(read_a[42]), .D(read_a[43]), .Y(first_a[10]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a11 (.A(read_a[44]), .B(read_a[45]), .C(read_a[46]), .D(read_a[47]), .Y(first_a[11]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a12 (.A(read_a[48]), .B(read_a[49]), .C(read_a[50]), .D(read_a[51]), .Y(first_a[12]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a13 (.A(read_a[52]), .B(read_a[53]), .C(read_a[54]), .D(read_a[55]), .Y(first_a[13]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a14 (.A(read_a[56]), .B(read_a[57]), .C(read_a[58]), .D(read_a[59]), .Y(first_a[14]));
  AND4x1_ASAP7_75t_R \u_buffers/select_a15 (.A(read_a[60]), .B(read_a[61]), .C(read_a[62]), .D(read_a[63]), .Y(first_a[15]));
  AND4x1_ASAP7_75t_R \u_engine/bank_a0 (.A(first_a[0]), .B(first_a[1]), .C(first_a[2]), .D(first_a[3]), .Y(second_a[0]));
  AND4x1_ASAP7_75t_R \u_engine/bank_a1 (.A(first_a[4]), .B(first_a[5]), .C(first_a[6]), .D(first_a[7]), .Y(second_a[1]));
  AND4x1_ASAP7_75t_R \u_engine/bank_a2 (.A(first_a[8]), .B(first_a[9]), .C(first_a[10]), .D(first_a[11]), .Y(second_a[2]));
  AND4x1_ASAP7_75t_R \u_engine/bank_a3 (.A(first_a[12]), .B(first_a[13]), .C(first_a[14]), .D(first_a[15]), .Y(second_a[3]));
  AND4x1_ASAP7_75t_R \u_engine/word_a (.A(second_a[0]), .B(second_a[1]), .C(second_a[2]), .D(second_a[3]), .Y(word_a));
  DFFHQNx1_ASAP7_75t_R \u_engine/word_3_reg_0 (.CLK(clk), .D(word_a), .QN(engine[0]));

  // SECOND MACRO
  AND4x1_ASAP7_75t_R \u_buffers/select_b0 (.A(read_b[0]), .B(read_b[1]), .C(read_b[2]), .D(read_b[3]), .Y(first_b[0]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b1 (.A(read_b[4]), .B(read_b[5]), .C(read_b[6]), .D(read_b[7]), .Y(first_b[1]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b2 (.A(read_b[8]), .B(read_b[9]), .C(read_b[10]), .D(read_b[11]), .Y(first_b[2]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b3 (.A(read_b[12]), .B(read_b[13]), .C(read_b[14]), .D(read_b[15]), .Y(first_b[3]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b4 (.A(read_b[16]), .B(read_b[17]), .C(read_b[18]), .D(read_b[19]), .Y(first_b[4]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b5 (.A(read_b[20]), .B(read_b[21]), .C(read_b[22]), .D(read_b[23]), .Y(first_b[5]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b6 (.A(read_b[24]), .B(read_b[25]), .C(read_b[26]), .D(read_b[27]), .Y(first_b[6]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b7 (.A(read_b[28]), .B(read_b[29]), .C(read_b[30]), .D(read_b[31]), .Y(first_b[7]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b8 (.A(read_b[32]), .B(read_b[33]), .C(read_b[34]), .D(read_b[35]), .Y(first_b[8]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b9 (.A(read_b[36]), .B(read_b[37]), .C(read_b[38]), .D(read_b[39]), .Y(first_b[9]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b10 (.A(read_b[40]), .B(read_b[41]), .C(read_b[42]), .D(read_b[43]), .Y(first_b[10]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b11 (.A(read_b[44]), .B(read_b[45]), .C(read_b[46]), .D(read_b[47]), .Y(first_b[11]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b12 (.A(read_b[48]), .B(read_b[49]), .C(read_b[50]), .D(read_b[51]), .Y(first_b[12]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b13 (.A(read_b[52]), .B(read_b[53]), .C(read_b[54]), .D(read_b[55]), .Y(first_b[13]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b14 (.A(read_b[56]), .B(read_b[57]), .C(read_b[58]), .D(read_b[59]), .Y(first_b[14]));
  AND4x1_ASAP7_75t_R \u_buffers/select_b15 (.A(read_b[60]), .B(read_b[61]), .C(read_b[62]), .D(read_b[63]), .Y(first_b[15]));
  AND4x1_ASAP7_75t_R \u_buffers/bank_b0 (.A(first_b[0]), .B(first_b[1]), .C(first_b[2]), .D(first_b[3]), .Y(second_b[0]));
  AND4x1_ASAP7_75t_R \u_buffers/bank_b1 (.A(first_b[4]), .B(first_b[5]), .C(first_b[6]), .D(first_b[7]), .Y(second_b[1]));
  AND4x1_ASAP7_75t_R \u_buffers/bank_b2 (.A(first_b[8]), .B(first_b[9]), .C(first_b[10]), .D(first_b[11]), .Y(second_b[2]));
  AND4x1_ASAP7_75t_R \u_buffers/bank_b3 (.A(first_b[12]), .B(first_b[13]), .C(first_b[14]), .D(first_b[15]), .Y(second_b[3]));
  AND4x1_ASAP7_75t_R \u_buffers/word_b (.A(second_b[0]), .B(second_b[1]), .C(second_b[2]), .D(second_b[3]), .Y(word_b));
  DFFHQNx1_ASAP7_75t_R \u_buffers/hold_reg (.CLK(clk), .D(word_b), .QN(held));
  DFFHQNx1_ASAP7_75t_R \u_engine/word_3_reg_1 (.CLK(clk), .D(held), .QN(engine[1]));
endmodule
