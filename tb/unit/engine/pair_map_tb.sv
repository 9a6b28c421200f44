// Unit bench of the pair map against the reference model's map.
`timescale 1ns / 1ps

module pair_map_tb;

  localparam int MAX_VECTORS = 1 << 18;
  localparam int LATENCY = 11;

  logic clk = 1'b0;

  always #0.4445 clk = !clk;

  logic n1536;
  logic time_domain;
  logic [6:0] prb_start;
  logic [6:0] prb_count;
  logic [9:0] pair;
  logic [1:0] bank;
  logic [7:0] address;

  pair_map dut (.*);

  logic [63:0] vectors [MAX_VECTORS];
  int count;
  int errors;
  int checked;
  string folder;                         // written by the model's vector generator

  initial begin
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '0;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/engine";
    end
    $readmemh({folder, "/pair_map.hex"}, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count] != '0) begin
      count++;
    end
    errors = 0;
    checked = 0;
    for (int index = 0; index < count + LATENCY; index++) begin
      @(negedge clk);
      if (index < count) begin
        n1536 = vectors[index][0];
        time_domain = vectors[index][1];
        prb_start = vectors[index][8:2];
        prb_count = vectors[index][15:9];
        pair = vectors[index][25:16];
      end
      if (index >= LATENCY) begin
        if (bank != vectors[index - LATENCY][27:26] || address != vectors[index - LATENCY][35:28]) begin
          if (errors < 8) begin
            $display("vector %0d: bank %0d address %0d, model %0d %0d", index - LATENCY, bank, address,
                     vectors[index - LATENCY][27:26], vectors[index - LATENCY][35:28]);
          end
          errors++;
        end
        checked++;
      end
    end
    $display("pair map: %0d of %0d pairs differ from the model", errors, checked);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
