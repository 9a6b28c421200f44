// Registered valid/ready stage with a skid register.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,     // low holds in_ready low
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_next;

  // HANDSHAKE
  assign accept = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign skid_next = !main_free && (skid_valid || accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      in_ready <= enable && !skid_next;
    end
  end

  // DATA
  // The data enables leave out in_valid, which may come from the far end of the spine. An empty
  // register takes whatever is offered and its valid says whether it counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      skid_data <= '0;
    end else begin
      if (main_free) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
