// SRAM stubs for the scan bench: no macro sits in a chain, so the read data stay unknown.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);
  assign rd_out = 'x;
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);
  assign rd_out = 'x;
endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);
  assign rd_out = 'x;
endmodule
