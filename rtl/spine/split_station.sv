// Pair station that passes a stream to one of the two tiles of a pair.
module split_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_side,    // 0 west tile, 1 east tile
  input  logic [WIDTH-1:0] in_data,

  output logic [1:0]       out_valid,
  input  logic [1:0]       out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             stage_valid;
  logic             stage_ready;
  logic             stage_side;

  // STAGE REGISTER
  skid_buffer #(
    .WIDTH(WIDTH + 1)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_side, in_data}),
    .out_valid(stage_valid),
    .out_ready(stage_ready),
    .out_data({stage_side, out_data})
  );

  // TILE SELECT
  assign out_valid[0] = stage_valid && !stage_side;
  assign out_valid[1] = stage_valid && stage_side;
  assign stage_ready = stage_side ? out_ready[1] : out_ready[0];

endmodule
