// Ordered queue of butterfly outputs that picks a write bank apart from the read bank.
module write_queue
  import engine_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic load,                     // a butterfly's outputs, in element order
  input  logic [2:0] load_count,
  input  logic [63:0] load_data [5],
  input  logic [9:0] load_location [5],  // {bank, address}
  input  logic [2:0] radix,              // of the running pass
  input  logic read_valid,
  input  logic [1:0] read_bank,
  input  logic next_valid,
  input  logic [1:0] next_bank,
  output logic write,
  output logic [9:0] write_location,
  output logic [63:0] write_data,
  output logic read_blocked              // a read in this cycle must wait one cycle
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [DEPTH-1:0] valid;
  logic [63:0] data [DEPTH];
  logic [9:0] location [DEPTH];

  // SELECTION
  logic [DEPTH-1:0] apart;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] preferred;
  logic [2:0] count;
  logic any_eligible;
  logic any_preferred;
  logic [2:0] pick;
  logic [2:0] first_eligible;
  logic [2:0] first_preferred;
  logic full_for_next;
  logic bubble;

  always_comb begin
    count = '0;
    first_eligible = '0;
    first_preferred = '0;
    any_eligible = 1'b0;
    any_preferred = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      apart[slot] = valid[slot] && location[slot][9:8] != read_bank;
      eligible[slot] = read_valid ? apart[slot] : valid[slot];
      preferred[slot] = eligible[slot] && next_valid && location[slot][9:8] == next_bank;
      count = count + 3'(valid[slot]);
    end
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (eligible[slot]) begin
        first_eligible = 3'(slot);
        any_eligible = 1'b1;
      end
      if (preferred[slot]) begin
        first_preferred = 3'(slot);
        any_preferred = 1'b1;
      end
    end
  end

  // The queue fills from slot 0 without gaps, so it holds more than DEPTH - radix words exactly
  // when slot DEPTH - radix is taken (radix 2 to 5), and no count is needed here.
  assign full_for_next = valid[3'(DEPTH) - radix];

  // The block is formed without read_valid, so that the engine's hold enable does not wait for
  // the issue valid and the barrier to pass through the slot selection.
  assign read_blocked = full_for_next && !(|apart);
  assign bubble = read_valid && read_blocked;
  assign write = any_eligible || bubble;
  assign pick = any_preferred ? first_preferred : (any_eligible ? first_eligible : 3'd0);
  assign write_location = location[pick];
  assign write_data = data[pick];

  // COMPACTION AND APPEND
  // Entries behind the written one move down a slot; new outputs go behind the last entry.
  logic [2:0] kept;
  logic [63:0] shifted_data [DEPTH];
  logic [9:0] shifted_location [DEPTH];

  always_comb begin
    kept = count - 3'(write);
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write && 3'(slot) >= pick && slot < DEPTH - 1) begin
        shifted_data[slot] = data[slot + 1];
        shifted_location[slot] = location[slot + 1];
      end else begin
        shifted_data[slot] = data[slot];
        shifted_location[slot] = location[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (load && 3'(slot) >= kept && 3'(slot) < kept + load_count) begin
        data[slot] <= load_data[3'(slot) - kept];
        location[slot] <= load_location[3'(slot) - kept];
      end else begin
        data[slot] <= shifted_data[slot];
        location[slot] <= shifted_location[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        valid[slot] <= 3'(slot) < kept + (load ? load_count : 3'd0);
      end
    end
  end

endmodule
