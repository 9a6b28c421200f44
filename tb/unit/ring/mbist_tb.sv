// Unit bench of the tile MBIST sequencer on sixteen SRAM wrappers with injected faults.
`timescale 1ps / 1ps
module mbist_tb;

  logic clk = 1'b0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  // DUT
  // mbist_ctrl starts this tile, and its done stands for all eight.
  logic           rst_n;
  logic           ctrl_start;
  logic           direct_start;  // start without mbist_ctrl, which the master only starts in mbist_mode
  logic [7:0]     tile_start;
  logic           ctrl_running;
  logic           ctrl_done;
  logic [15:0]    ctrl_cycles;
  logic           mbist_mode;
  logic           bist_start;
  logic           bist_done;
  logic [15:0]    bist_ce;
  logic [15:0]    bist_we;
  logic [7:0]     bist_addr;
  logic [127:0]   bist_wdata;
  logic [767:0]   data_rdata;
  logic [255:0]   weight_rdata;
  logic [63:0]    table_rdata;
  logic           mbist_done;
  logic [15:0]    mbist_pass;
  logic [143:0]   mbist_fail_addr;

  // functional ports of the wrappers
  logic [15:0]    ce;
  logic [15:0]    we;
  logic [7:0]     addr;
  logic [127:0]   wdata;

  mbist_ctrl u_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (ctrl_start),
    .bist_start (tile_start),
    .bist_done  ({8{bist_done}}),
    .running    (ctrl_running),
    .done       (ctrl_done),
    .cycles     (ctrl_cycles)
  );

  assign bist_start = tile_start[0] || direct_start;

  tile_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .mbist_mode      (mbist_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .data_rdata      (data_rdata),
    .weight_rdata    (weight_rdata),
    .table_rdata     (table_rdata),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_fail_addr (mbist_fail_addr)
  );

  for (genvar m = 0; m < 12; m++) begin : g_data
    sram_256x64 u_sram (
      .clk        (clk),
      .mbist_mode (mbist_mode),
      .ce         (ce[m]),
      .we         (we[m]),
      .addr       (addr),
      .wdata      (wdata[63:0]),
      .bist_ce    (bist_ce[m]),
      .bist_we    (bist_we[m]),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata[63:0]),
      .rdata      (data_rdata[m*64 +: 64])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_weight
    sram_256x128 u_sram (
      .clk        (clk),
      .mbist_mode (mbist_mode),
      .ce         (ce[12+m]),
      .we         (we[12+m]),
      .addr       (addr),
      .wdata      (wdata),
      .bist_ce    (bist_ce[12+m]),
      .bist_we    (bist_we[12+m]),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (weight_rdata[m*128 +: 128])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_table
    sram_256x32 u_sram (
      .clk        (clk),
      .mbist_mode (mbist_mode),
      .ce         (ce[14+m]),
      .we         (we[14+m]),
      .addr       (addr),
      .wdata      (wdata[31:0]),
      .bist_ce    (bist_ce[14+m]),
      .bist_we    (bist_we[14+m]),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata[31:0]),
      .rdata      (table_rdata[m*32 +: 32])
    );
  end

  // CHECKS
  int errors;
  int checks;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [127:0] read_word(input int m);
    if (m < 12) begin
      return {64'b0, data_rdata[m*64 +: 64]};
    end else if (m < 14) begin
      return weight_rdata[(m-12)*128 +: 128];
    end else begin
      return {96'b0, table_rdata[(m-14)*32 +: 32]};
    end
  endfunction

  function automatic logic [127:0] width_mask(input int m);
    if (m < 12) begin
      return {64'b0, {64{1'b1}}};
    end else if (m < 14) begin
      return '1;
    end else begin
      return {96'b0, {32{1'b1}}};
    end
  endfunction

  // Runs March C- from mbist_ctrl and returns the cycles from the tile's start pulse to its done.
  task automatic run_march(output int cycles);
    @(negedge clk);
    ctrl_start <= 1'b1;
    @(negedge clk);
    ctrl_start <= 1'b0;
    while (!bist_start) begin
      @(negedge clk);
    end
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!bist_done && cycles < 20000);
    while (!ctrl_done && cycles < 20000) begin
      @(negedge clk);
    end
  endtask

  task automatic check_results(input logic [15:0] expect_pass, input logic [8:0] expect_fail [16],
                               input string name);
    checks++;
    if (!bist_done || !mbist_done) begin
      fail($sformatf("%s: not done", name));
    end
    checks++;
    if (mbist_pass !== expect_pass) begin
      fail($sformatf("%s: pass %04h, expected %04h", name, mbist_pass, expect_pass));
    end
    for (int m = 0; m < 16; m++) begin
      checks++;
      if (mbist_fail_addr[m*9 +: 9] !== expect_fail[m]) begin
        fail($sformatf("%s: macro %0d fail address %03h, expected %03h", name, m, mbist_fail_addr[m*9 +: 9], expect_fail[m]));
      end
    end
  endtask

  // Functional accesses pass through the wrappers with mbist_mode low.
  task automatic test_functional();
    logic [127:0] pattern;
    for (int m = 0; m < 16; m++) begin
      pattern = {4{32'h1357_0000 + 32'(m * 4099)}};
      @(negedge clk);
      ce    <= 16'(1) << m;
      we    <= 16'(1) << m;
      addr  <= 8'(m * 7 + 3);
      wdata <= pattern;
    end
    for (int m = 0; m < 16; m++) begin
      pattern = {4{32'h1357_0000 + 32'(m * 4099)}} & width_mask(m);
      @(negedge clk);
      ce   <= 16'(1) << m;
      we   <= '0;
      addr <= 8'(m * 7 + 3);
      @(negedge clk);
      ce <= '0;
      checks++;
      if (read_word(m) !== pattern) begin
        fail($sformatf("functional read of macro %0d: %032h", m, read_word(m)));
      end
    end
    // no start while mbist_mode is low
    @(negedge clk);
    direct_start <= 1'b1;
    @(negedge clk);
    direct_start <= 1'b0;
    repeat (20) @(negedge clk);
    checks++;
    if (bist_done || bist_ce != 0) begin
      fail("sequencer started with mbist_mode low");
    end
  endtask

  // MAIN
  initial begin
    int cycles;
    logic [8:0] expect_fail [16];
    errors     = 0;
    checks     = 0;
    rst_n      = 1'b0;
    mbist_mode = 1'b0;
    ctrl_start   = 1'b0;
    direct_start = 1'b0;
    ce           = '0;
    we         = '0;
    addr       = '0;
    wdata      = '0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    checks++;
    if (bist_done || mbist_pass != 0) begin
      fail("results before any run");
    end

    test_functional();

    // clean run
    mbist_mode = 1'b1;
    run_march(cycles);
    $display("clean run: %0d cycles from bist_start to bist_done, MBIST_CYCLES %0d", cycles, ctrl_cycles);
    for (int m = 0; m < 16; m++) begin
      expect_fail[m] = '0;
    end
    check_results(16'hFFFF, expect_fail, "clean run");
    $display("FIGURE mbist_cycles %0d", ctrl_cycles);
    checks++;
    if (cycles > 2700 || cycles < 2560 || ctrl_cycles > 2700 || ctrl_cycles < cycles) begin
      fail($sformatf("cycle count %0d, MBIST_CYCLES %0d, outside 2560 to 2700", cycles, ctrl_cycles));
    end

    // done stays high
    repeat (50) @(negedge clk);
    checks++;
    if (!bist_done) begin
      fail("done not held");
    end

    // stuck bits: the first failing address is the first read in time that sees one
    ulsc_fault_pkg::add_fault("g_data[5].", 8'h37, 12, 1'b1);
    ulsc_fault_pkg::add_fault("g_data[11].", 8'hFF, 0, 1'b0);
    ulsc_fault_pkg::add_fault("g_data[11].", 8'h03, 63, 1'b1);
    ulsc_fault_pkg::add_fault("g_weight[1].", 8'd200, 127, 1'b0);
    ulsc_fault_pkg::add_fault("g_table[0].", 8'h00, 31, 1'b1);
    ulsc_fault_pkg::add_fault("g_table[1].", 8'h80, 0, 1'b0);
    ulsc_fault_pkg::add_fault("g_table[1].", 8'h10, 1, 1'b0);
    run_march(cycles);
    $display("faulty run: %0d cycles, MBIST_CYCLES %0d", cycles, ctrl_cycles);
    expect_fail[5]  = 9'h137;
    expect_fail[11] = 9'h103;
    expect_fail[13] = 9'h100 | 9'd200;
    expect_fail[14] = 9'h100;
    expect_fail[15] = 9'h110;
    check_results(16'h17DF, expect_fail, "stuck bits");

    // a stuck-at-0 seen only when reading ones, in a macro that is otherwise clean
    ulsc_fault_pkg::clear_faults();
    ulsc_fault_pkg::add_fault("g_data[0].", 8'hC4, 40, 1'b0);
    run_march(cycles);
    for (int m = 0; m < 16; m++) begin
      expect_fail[m] = '0;
    end
    expect_fail[0] = 9'h1C4;
    check_results(16'hFFFE, expect_fail, "one stuck-at-0, results cleared by the start");

    // a new run after repair passes
    ulsc_fault_pkg::clear_faults();
    run_march(cycles);
    expect_fail[0] = '0;
    check_results(16'hFFFF, expect_fail, "run after repair");

    // reset clears the results
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    checks++;
    if (bist_done || mbist_pass != 0) begin
      fail("results after reset");
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
