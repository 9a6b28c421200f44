// Drain address of the identity engine: section pair j is time word 6 x first PRB + j, five cycles after its advance.
module identity_drain_address (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       setup,
  input  logic       n1536,
  input  logic       time_domain,
  input  logic [6:0] prb_start,
  input  logic [6:0] prb_count,
  input  logic       advance,
  output logic [1:0] bank,
  output logic [7:0] address
);
  logic [9:0] word;
  logic       carrier;
  logic [7:0] upper;
  logic [1:0] low;
  logic [9:0] pipe [5];
  assign upper = carrier ? 8'(word / 3) : word[9:2];
  assign low = carrier ? 2'(word % 3) : word[1:0];
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      carrier <= 1'b0;
    end else if (setup) begin
      word <= 10'(prb_start * 6);
      carrier <= n1536;
    end else if (advance) begin
      word <= word + 10'd1;
    end
    pipe[0] <= {2'(low + upper[7:6] + upper[5:4] + upper[3:2] + upper[1:0]), upper};
    for (int i = 1; i < 5; i++) begin
      pipe[i] <= pipe[i-1];
    end
  end
  assign bank = pipe[4][9:8];
  assign address = pipe[4][7:0];
endmodule
