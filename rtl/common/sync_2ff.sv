// Two-flop synchronizer with a synchronous reset.
module sync_2ff #(
  parameter int             WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Every bit is its own synchronizer. The first stage feeds only the second.
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
