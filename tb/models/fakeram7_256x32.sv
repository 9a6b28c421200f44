module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  localparam int WIDTH = 32;

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] stuck_mask [256];
  logic [WIDTH-1:0] stuck_value [256];
  int unsigned seen_generation;
  int unsigned seen_table_generation;
  string path;
  logic [31:0] noise;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  // RANDOM CONTENTS AT START
  // A preload of the twiddle table replaces them. It waits in the same process, so it always
  // comes after the random fill.
  initial begin
    path = $sformatf("%m");
    ulsc_fault_pkg::register_model(path);
    seen_generation = 0;
    seen_table_generation = 0;
    noise = $urandom | 32'h1;
    for (int i = 0; i < 256; i++) begin
      memory[i] = random_word();
      stuck_mask[i] = '0;
      stuck_value[i] = '0;
    end
    forever begin
      wait (ulsc_fault_pkg::table_generation != seen_table_generation);
      seen_table_generation = ulsc_fault_pkg::table_generation;
      for (int i = 0; i < 256; i++) begin
        memory[i] = ulsc_fault_pkg::table_image[i];
      end
    end
  end

  // FAULT MASKS
  always @(posedge clk) begin
    if (ulsc_fault_pkg::generation != seen_generation) begin
      seen_generation = ulsc_fault_pkg::generation;
      for (int i = 0; i < 256; i++) begin
        stuck_mask[i] = '0;
        stuck_value[i] = '0;
      end
      foreach (ulsc_fault_pkg::fault_fragment[i]) begin
        if (ulsc_fault_pkg::path_contains(path, ulsc_fault_pkg::fault_fragment[i])) begin
          stuck_mask[ulsc_fault_pkg::fault_address[i]][ulsc_fault_pkg::fault_bit[i]] = 1'b1;
          stuck_value[ulsc_fault_pkg::fault_address[i]][ulsc_fault_pkg::fault_bit[i]] = ulsc_fault_pkg::fault_value[i];
        end
      end
    end
  end

  // ACCESS
  // A write replaces the word and the read port returns the old word in that cycle. With ce_in
  // low the output is not held, so nothing may rely on it.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (memory[addr_in] & ~stuck_mask[addr_in]) | (stuck_value[addr_in] & stuck_mask[addr_in]);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      rd_out <= {(WIDTH / 32){noise}};
    end
  end

endmodule
