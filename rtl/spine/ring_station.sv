// One register stage on the internal ring between the spine and the tiles.
module ring_station (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] in_data,
  input  logic       in_frame,
  output logic [7:0] out_data,
  output logic       out_frame
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end else begin
      out_data  <= in_data;
      out_frame <= in_frame;
    end
  end

endmodule
