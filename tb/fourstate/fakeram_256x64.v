module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] memory [0:255];
  integer word;

  // ACCESS
  // Contents start unknown and a write returns the old word. With ce_in low the output is
  // unknown, because the macro does not hold it. An unknown enable or write address makes the
  // whole array unknown, since any word may have been written.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      rd_out <= (ce_in === 1'b1) ? memory[addr_in] : {64{1'bx}};
      if (we_in === 1'b1 && ce_in === 1'b1 && ^addr_in !== 1'bx) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) memory[word] <= {64{1'bx}};
      end
    end
  end

endmodule
