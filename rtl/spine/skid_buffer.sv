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
  logic             main_load;
  logic             skid_load;
  logic             skid_next;

  // HANDSHAKE
  assign accept = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = !main_free && accept;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      skid_data <= '0;
    end else begin
      if (main_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (skid_load) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
