// Reset synchronizers for both clock domains.
module reset_sync (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,            // core reset pin
  input  logic ring_rst_n,       // ring reset pin
  output logic core_rst_n,       // core reset in clk
  output logic ring_rst_sync_n,  // ring reset in ring_clk
  output logic core_rst_ring_n,  // core reset in ring_clk
  output logic ring_rst_core_n   // ring reset in clk
);

  // Each pin resets its chain at the next edge and is released two edges after it rises.
  sync_2ff u_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_n)
  );

  sync_2ff u_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_rst_sync_n)
  );

  // CROSSED COPIES FOR THE RING BRIDGE
  sync_2ff u_core_in_ring (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_ring_n)
  );

  sync_2ff u_ring_in_core (
    .clk   (clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_rst_core_n)
  );

endmodule
