// Double-buffered per-PRB weights with the bank swap rule of each local AxC.
module weight_store #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mbist_mode,

  // WEIGHT WORDS
  input  logic             weight_valid,
  output logic             weight_ready,
  input  logic             weight_start,   // first word of a message
  input  logic [3:0]       weight_axc,
  input  logic             weight_bank,
  input  logic [6:0]       weight_prb,
  input  logic [31:0]      weight_data,

  // SWAP AND TAKE
  input  logic             swap_valid,
  input  logic [3:0]       swap_axc,
  input  logic             swap_bank,
  input  logic [7:0]       swap_symbol,    // extended symbol
  input  logic             take_valid,
  input  logic [3:0]       take_axc,
  input  logic [7:0]       take_symbol,
  input  logic             retire_valid,   // FFT end of any job of the tile
  input  logic [7:0]       retire_symbol,
  output logic [3*LANES-1:0] current_bank,

  // ENGINE READ
  input  logic             wt_rd_en,
  input  logic             wt_rd_bank,
  input  logic [7:0]       wt_rd_addr,
  output logic [127:0]     wt_rd_data,

  // MBIST
  input  logic [1:0]       bist_ce,
  input  logic [1:0]       bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [127:0]     bist_wdata,
  output logic [255:0]     bank_rdata,

  output logic             ev_weight_drop
);

  localparam int AXC_COUNT = 3 * LANES;

  logic [127:0] word_data;
  logic [3:0]   quarter_write;
  logic [3:0]   quarter_clk;
  logic         word_pending;    // a full bank word waits for its write
  logic [7:0]   word_address;
  logic         word_bank;
  logic         word_drop;
  logic         word_in_use;    // the bank was current when the word was complete
  logic         word_write;
  logic         message_dropped;
  logic [7:0]   axc_base;
  logic         accept;
  logic [15:0]  current_wide;

  logic         read_bank;
  logic         read_valid;
  logic [127:0] read_data [2];

  logic [AXC_COUNT-1:0] swap_pending;
  logic [AXC_COUNT-1:0] swap_bank_held;
  logic [7:0]           swap_symbol_held [AXC_COUNT];

  // (a - b) mod 140 for extended symbols
  function automatic logic [7:0] symbol_distance(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    symbol_distance = difference[8] ? 8'(difference + 9'd140) : difference[7:0];
  endfunction

  // WORD ASSEMBLY
  // A bank word has no write mask, so four PRB weights are gathered before the write.
  assign accept = weight_valid && weight_ready;
  assign weight_ready = !word_pending;
  assign axc_base = 8'(weight_axc * 5'd25);

  // Each quarter has its own fixed slice. Yosys writes a slice with a variable base as the
  // target as a select with a negative base, and Verilator reads that select wrongly. A quarter
  // sits behind a clock gate that opens for its write, so its flops need no hold multiplexer.
  // Scan opens every gate.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    assign quarter_write[quarter] = accept && (weight_prb[1:0] == 2'(quarter));

    clock_gate u_quarter_gate (
      .clk(clk),
      .enable(quarter_write[quarter]),
      .test_enable(scan_en),
      .gated_clk(quarter_clk[quarter])
    );

    always_ff @(posedge quarter_clk[quarter]) begin
      word_data[32*quarter +: 32] <= weight_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      word_address <= '0;
      word_bank <= 1'b0;
      word_in_use <= 1'b0;
    end else begin
      if (accept && (weight_prb[1:0] == 2'd3)) begin
        word_pending <= 1'b1;
        word_address <= axc_base + 8'(weight_prb[6:2]);
        word_bank <= weight_bank;
        word_in_use <= weight_bank == current_wide[weight_axc];
      end else if (word_drop || word_write) begin
        word_pending <= 1'b0;
      end
    end
  end

  // BANK IN USE
  // The bank is checked when its word is complete. A take between that and the write is
  // the race whose order is free. The engine reads only the current bank of the AxC it
  // works on, but another AxC may write the same macro, so the engine read wins and the
  // write waits.
  assign current_wide = 16'(current_bank);
  assign word_drop = word_pending && word_in_use;
  assign word_write = word_pending && !word_drop && !(wt_rd_en && (wt_rd_bank == word_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_dropped <= 1'b0;
      ev_weight_drop <= 1'b0;
    end else begin
      ev_weight_drop <= word_drop && !message_dropped;
      if (accept && weight_start) begin
        message_dropped <= 1'b0;
      end else if (word_drop) begin
        message_dropped <= 1'b1;
      end
    end
  end

  // MACROS
  for (genvar k = 0; k < 2; k++) begin : u_bank
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign write = word_write && (word_bank == k);
    assign enable = write || (wt_rd_en && (wt_rd_bank == k));
    assign address = write ? word_address : wt_rd_addr;

    sram_256x128 u_sram (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .ce(enable),
      .we(write),
      .addr(address),
      .wdata(word_data),
      .bist_ce(bist_ce[k]),
      .bist_we(bist_we[k]),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .rdata(read_data[k])
    );

    assign bank_rdata[128*k +: 128] = read_data[k];
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_valid <= wt_rd_en;
      read_bank <= wt_rd_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      wt_rd_data <= read_data[read_bank];
    end
  end

  // SWAPS
  // A take applies the pending swap unless the job is behind its symbol. The FFT end of a job
  // of any AxC does the same for every AxC, so that a swap that no PUSCH job takes still
  // retires before it falls 70 symbols behind. A swap in the same cycle becomes the new
  // pending one.
  for (genvar a = 0; a < AXC_COUNT; a++) begin : gen_axc
    logic take_here;
    logic swap_here;
    logic retires;
    logic applies;

    assign take_here = take_valid && (take_axc == a);
    assign swap_here = swap_valid && (swap_axc == a);
    assign retires = retire_valid && (symbol_distance(retire_symbol, swap_symbol_held[a]) < 8'd70);
    assign applies = swap_pending[a] && (retires || (take_here && (symbol_distance(take_symbol, swap_symbol_held[a]) < 8'd70)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_bank[a] <= 1'b0;
        swap_pending[a] <= 1'b0;
        swap_bank_held[a] <= 1'b0;
        swap_symbol_held[a] <= '0;
      end else begin
        if (applies) begin
          current_bank[a] <= swap_bank_held[a];
        end
        if (swap_here) begin
          swap_pending[a] <= 1'b1;
          swap_bank_held[a] <= swap_bank;
          swap_symbol_held[a] <= swap_symbol;
        end else if (applies) begin
          swap_pending[a] <= 1'b0;
        end
      end
    end
  end

endmodule
