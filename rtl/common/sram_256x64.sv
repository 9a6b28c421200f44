// Single-port 256x64 SRAM with the MBIST select on its inputs.
module sram_256x64 (
  input  logic          clk,
  input  logic          mbist_mode,  // static, selects the BIST inputs
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [63:0]   bist_wdata,
  output logic [63:0]   rdata
);

  logic          ram_ce;
  logic          ram_we;
  logic [7:0]    ram_addr;
  logic [63:0]   ram_wdata;

  // BIST MUX
  // Read data leave the macro unbuffered, so no mux sits between rd_out and its first flop.
  assign ram_ce    = mbist_mode ? bist_ce : ce;
  assign ram_we    = mbist_mode ? bist_we : we;
  assign ram_addr  = mbist_mode ? bist_addr : addr;
  assign ram_wdata = mbist_mode ? bist_wdata : wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
