// Drain address of the identity engine: section pair j is time word 6 x first PRB + j, held until its advance.
module identity_drain_address (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       setup,
  input  logic       n1536,
  input  logic       time_domain,
  input  logic [6:0] prb_start,
  input  logic [6:0] prb_count,
  output logic       ready,
  input  logic       advance,
  output logic [1:0] bank,
  output logic [7:0] address
);
  logic [9:0] word;
  logic       carrier;
  logic [3:0] fill_left;
  logic [7:0] upper;
  logic [1:0] low;
  // ready eleven cycles after setup, the longest fill of drain_address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      carrier <= 1'b0;
      fill_left <= '0;
    end else if (setup) begin
      word <= 10'(prb_start * 6);
      carrier <= n1536;
      fill_left <= 4'd11;
    end else begin
      if (fill_left != 4'd0) begin
        fill_left <= fill_left - 4'd1;
      end
      if (advance) begin
        word <= word + 10'd1;
      end
    end
  end
  assign ready = fill_left == 4'd0;
  assign upper = carrier ? 8'(word / 3) : word[9:2];
  assign low = carrier ? 2'(word % 3) : word[1:0];
  assign bank = 2'(low + upper[7:6] + upper[5:4] + upper[3:2] + upper[1:0]);
  assign address = upper;
endmodule
