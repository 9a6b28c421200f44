module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latch;

  // LATCH
  // Open while CLK is low, as in the cell. An unknown CLK leaves the latch unknown.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
