// Bench model of sync_2ff whose first stage may resolve one cycle late, as a metastable flop can.
module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] held;          // late once already, so it resolves now

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
      held         <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        held[i] <= 1'b0;
        if (d[i] == first_stage[i] || held[i] || $urandom_range(1) == 0) begin
          first_stage[i] <= d[i];
        end else begin
          held[i] <= 1'b1;
        end
      end
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
