// Identity engine for the tile bench: fixed duration and exponents, buffers untouched.
module identity_engine #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic                 cmd_idft,
  input  logic                 cmd_n1536,
  input  logic [6:0]           cmd_prb_start,
  input  logic [6:0]           cmd_prb_count,
  input  logic [3:0]           cmd_axc_local,
  input  logic                 cmd_weight_bank,
  output logic                 done,
  output logic [5:0]           done_exponent,
  output logic                 mem_rd_en,
  output logic [1:0]           mem_rd_bank,
  output logic [7:0]           mem_rd_addr,
  input  logic [255:0]         mem_rd_data,
  output logic                 mem_wr_en,
  output logic [1:0]           mem_wr_bank,
  output logic [7:0]           mem_wr_addr,
  output logic [63:0]          mem_wr_data,
  output logic                 wt_rd_en,
  output logic                 wt_rd_bank,
  output logic [7:0]           wt_rd_addr,
  input  logic [127:0]         wt_rd_data,
  output logic [LANES-1:0]     tbl_rd_en,
  output logic [LANES*8-1:0]   tbl_rd_addr,
  input  logic [LANES*32-1:0]  tbl_rd_data
);
  logic [7:0] count;
  logic       busy;
  logic       idft;
  assign cmd_ready = !busy;
  assign mem_rd_en = 1'b0;
  assign mem_rd_bank = '0;
  assign mem_rd_addr = '0;
  assign mem_wr_en = 1'b0;
  assign mem_wr_bank = '0;
  assign mem_wr_addr = '0;
  assign mem_wr_data = '0;
  assign tbl_rd_en = '0;
  assign tbl_rd_addr = '0;
  assign wt_rd_addr = {cmd_axc_local, 4'd0};
  assign wt_rd_bank = cmd_weight_bank;
  assign wt_rd_en = cmd_valid && cmd_ready && cmd_idft;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
      idft <= 1'b0;
      done_exponent <= '0;
    end else begin
      done <= 1'b0;
      if (cmd_valid && cmd_ready) begin
        busy <= 1'b1;
        idft <= cmd_idft;
        count <= cmd_idft ? 8'd20 : 8'd50;
      end else if (busy) begin
        count <= count - 8'd1;
        if (count == 8'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
          done_exponent <= idft ? 6'd1 : 6'd2;
        end
      end
    end
  end
endmodule
