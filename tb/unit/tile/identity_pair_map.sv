// Pair map of the identity engine: section pair j is time word 6 x first PRB + j, 11 cycles late.
module identity_pair_map (
  input  logic       clk,
  input  logic       n1536,
  input  logic       time_domain,
  input  logic [6:0] prb_start,
  input  logic [6:0] prb_count,
  input  logic [9:0] pair,
  output logic [1:0] bank,
  output logic [7:0] address
);
  logic [9:0] word;
  logic [7:0] upper;
  logic [1:0] low;
  logic [9:0] pipe [11];
  assign word = 10'(prb_start * 6) + pair;
  assign upper = n1536 ? 8'(word / 3) : word[9:2];
  assign low = n1536 ? 2'(word % 3) : word[1:0];
  always_ff @(posedge clk) begin
    pipe[0] <= {2'(low + upper[7:6] + upper[5:4] + upper[3:2] + upper[1:0]), upper};
    for (int i = 1; i < 11; i++) begin
      pipe[i] <= pipe[i-1];
    end
  end
  assign bank = pipe[10][9:8];
  assign address = pipe[10][7:0];
endmodule
