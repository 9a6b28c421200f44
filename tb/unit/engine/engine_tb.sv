// Unit bench of the transform engine against the reference model's buffers.
`timescale 1ns / 1ps

module engine_tb;

  parameter int LANES = 2;
  localparam int MAX_STEPS = 96;
  localparam int MAX_IMAGES = 96;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = !clk;

  // DUT
  logic cmd_valid;
  logic cmd_ready;
  logic cmd_idft;
  logic cmd_n1536;
  logic [6:0] cmd_prb_start;
  logic [6:0] cmd_prb_count;
  logic [3:0] cmd_axc_local;
  logic cmd_weight_bank;
  logic done;
  logic [5:0] done_exponent;
  logic mem_rd_en;
  logic [1:0] mem_rd_bank;
  logic [7:0] mem_rd_addr;
  logic [4*64-1:0] mem_rd_data;
  logic mem_wr_en;
  logic [1:0] mem_wr_bank;
  logic [7:0] mem_wr_addr;
  logic [63:0] mem_wr_data;
  logic wt_rd_en;
  logic wt_rd_bank;
  logic [7:0] wt_rd_addr;
  logic [127:0] wt_rd_data;
  logic [LANES-1:0] tbl_rd_en;
  logic [LANES*8-1:0] tbl_rd_addr;
  logic [LANES*32-1:0] tbl_rd_data;

  fft_engine #(.LANES(LANES)) dut (.*);

  // VECTORS
  logic [63:0] steps [MAX_STEPS];
  logic [63:0] images [MAX_IMAGES*1024];
  logic [127:0] weights [512];
  logic [31:0] table_entries [256];

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // WORK BUFFER, TABLES AND WEIGHT STORE
  // Single-port banks: a bank that is read and written in one cycle is an error once reset has
  // begun. Read data is valid only in the cycle after the read.
  logic [63:0] buffer [4][256];
  logic [31:0] lane_table [LANES][256];
  int errors = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      mem_rd_data[64*bank +: 64] <= {$urandom, $urandom};
    end
    if (mem_rd_en) begin
      mem_rd_data[64*mem_rd_bank +: 64] <= buffer[mem_rd_bank][mem_rd_addr];
    end
    if (mem_wr_en) begin
      buffer[mem_wr_bank][mem_wr_addr] <= mem_wr_data;
    end
    if (rst_n && mem_rd_en && mem_wr_en && mem_rd_bank == mem_wr_bank) begin
      $display("BENCH FAIL read and write of bank %0d in cycle %0d", mem_rd_bank, cycle);
      errors++;
    end
  end

  logic [127:0] weight_stage;

  always @(posedge clk) begin
    weight_stage <= wt_rd_en ? weights[{wt_rd_bank, wt_rd_addr}] : {4{$urandom}};
    wt_rd_data <= weight_stage;
    for (int lane = 0; lane < LANES; lane++) begin
      tbl_rd_data[32*lane +: 32] <= tbl_rd_en[lane] ? lane_table[lane][tbl_rd_addr[8*lane +: 8]] : $urandom;
    end
  end

  // STEPS
  task automatic load_step_image(input logic [63:0] command);
    int base;
    base = int'(command[39:32]) * 1024;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        buffer[bank][address] = images[base + bank * 256 + address];
      end
    end
  endtask

  task automatic apply_command(input logic [63:0] command);
    cmd_idft = command[0];
    cmd_n1536 = command[1];
    cmd_prb_start = command[8:2];
    cmd_prb_count = command[15:9];
    cmd_axc_local = command[19:16];
    cmd_weight_bank = command[20];
  endtask

  int step_count;
  longint reference_cycles;
  longint accepted_at;
  logic [63:0] step;
  int image_base;
  int mismatches;
  int bit_exact_steps;
  string vectors;                        // folder written by the model's vector generator

  initial begin
    for (int index = 0; index < MAX_STEPS; index++) begin
      steps[index] = '0;
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/engine";
    end
    $readmemh({vectors, "/steps.hex"}, steps);
    $readmemh({vectors, "/images.hex"}, images);
    $readmemh({vectors, "/weights.hex"}, weights);
    $readmemh({vectors, "/table.hex"}, table_entries);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        lane_table[lane][entry] = table_entries[entry];
      end
    end
    // One expected word of the second step altered, to show the comparison failing
    if ($test$plusargs("corrupt")) begin
      images[int'(steps[1][47:40]) * 1024] = images[int'(steps[1][47:40]) * 1024] ^ 64'd1;
    end
    step_count = 0;
    while (step_count < MAX_STEPS && steps[step_count] !== 64'bx && steps[step_count] != 0) begin
      step_count++;
    end
    cmd_valid = 1'b0;
    reference_cycles = 0;
    bit_exact_steps = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // RESET IN MID-JOB
    // The first FFT is cut by a reset. The first step waits during the reset and must be taken
    // in the first cycle after it, with nothing read or written meanwhile.
    load_step_image(steps[0]);
    apply_command(steps[0]);
    cmd_valid = 1'b1;
    while (!cmd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    repeat (2500) @(negedge clk);
    cmd_valid = 1'b1;
    rst_n = 1'b0;
    @(negedge clk);
    repeat (3) begin
      @(negedge clk);
      if (cmd_ready || mem_rd_en || mem_wr_en || wt_rd_en || tbl_rd_en != '0 || done) begin
        $display("BENCH FAIL engine active during reset");
        errors++;
      end
    end
    load_step_image(steps[0]);
    rst_n = 1'b1;
    #0.05;
    if (!cmd_ready) begin
      $display("BENCH FAIL command not taken in the first cycle after reset");
      errors++;
    end

    for (int index = 0; index < step_count; index++) begin
      step = steps[index];
      if (index > 0) begin
        if (step[27]) begin
          load_step_image(step);
        end
        apply_command(step);
        cmd_valid = 1'b1;
        while (!cmd_ready) begin
          @(negedge clk);
        end
      end
      accepted_at = cycle;
      @(negedge clk);
      cmd_valid = 1'b0;
      while (!done) begin
        @(negedge clk);
      end
      image_base = int'(step[47:40]) * 1024;
      mismatches = 0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int address = 0; address < 256; address++) begin
          if (buffer[bank][address] !== images[image_base + bank * 256 + address]) begin
            if (mismatches < 4) begin
              $display("  bank %0d address %0d: %h, model %h", bank, address, buffer[bank][address], images[image_base + bank * 256 + address]);
            end
            mismatches++;
          end
        end
      end
      $display("step %0d: %s N=%0d prb %0d+%0d exponent %0d (model %0d) cycles %0d (model %0d) mismatched words %0d",
               index, step[0] ? "IDFT" : "FFT ", step[1] ? 1536 : 2048, step[8:2], step[15:9],
               done_exponent, step[26:21], cycle - accepted_at, step[63:48], mismatches);
      if (mismatches != 0 || done_exponent != step[26:21]) begin
        $display("BENCH FAIL step %0d differs from the model", index);
        errors++;
      end else begin
        bit_exact_steps++;
      end
      if (cycle - accepted_at != longint'(step[63:48])) begin
        $display("BENCH FAIL step %0d cycle count differs from the model", index);
        errors++;
      end
      if (step[28]) begin
        reference_cycles += cycle - accepted_at;
      end
    end

    // A tile serves three AxC for each lane, all within 60,268 cycles.
    $display("bit-exact steps %0d of %0d", bit_exact_steps, step_count);
    $display("FIGURE engine_symbol_cycles %0d", reference_cycles);
    $display("FIGURE engine_tile_symbol_cycles %0d for %0d AxC symbols (limit 60268)", 3 * LANES * reference_cycles, 3 * LANES);
    if (3 * LANES * reference_cycles > 60268) begin
      $display("BENCH FAIL %0d AxC symbols take more than 60268 cycles", 3 * LANES);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
