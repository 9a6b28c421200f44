// Unit bench of the tile: headers, framing, counters and weight banks, and payloads with an identity engine.
module tile_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        din_valid = 1'b0;
  logic        din_ready;
  logic [63:0] din_data = '0;
  logic [3:0]  din_axc = '0;
  logic [3:0]  din_sym = '0;
  logic [3:0]  din_sf = '0;
  logic        din_last = 1'b0;
  logic        dsc_valid = 1'b0;
  logic        dsc_ready;
  logic [31:0] dsc_data = '0;
  logic        dsc_first = 1'b0;
  logic        dsc_last = 1'b0;
  logic        dout_valid;
  logic        dout_ready = 1'b1;
  logic [63:0] dout_data;
  logic        dout_first;
  logic        dout_last;
  logic [7:0]  rng_in_data = '0;
  logic        rng_in_frame = 1'b0;
  logic [7:0]  rng_out_data;
  logic        rng_out_frame;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        mbist_mode = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ulsc_tile dut (.*);

  always #1 clk = !clk;

  int          errors = 0;
  logic [65:0] expected [$];
  int          sections_expected = 0;
  int          sections_seen = 0;
  int          stall_percent = 20;
  logic [31:0] samples [2048];
  logic        corrupt = 1'b0;
  logic        payload = 1'b0;        // payload and E checks, with the identity engine only

  // event counts: burst ok, burst bad, job empty, stale, bad, weight drop, overflow, section
  int          events [8];
  int          events_expected [8];
  string       event_names [8] = '{"BURST_OK", "BURST_BAD", "JOB_EMPTY", "DESC_STALE", "DESC_BAD", "WEIGHT_DROP", "DESC_OVERFLOW", "SECTIONS"};

  // weight bank of every inverse transform command, in order
  int          banks_seen [$];

  always @(posedge clk) begin
    if (rst_n) begin
      events[0] += int'(dut.ev_burst_ok);
      events[1] += int'(dut.ev_burst_bad);
      events[2] += int'(dut.ev_job_empty);
      events[3] += int'(dut.ev_desc_stale);
      events[4] += int'(dut.ev_desc_bad);
      events[5] += int'(dut.ev_weight_drop);
      events[6] += int'(dut.ev_desc_overflow);
      events[7] += int'(dut.ev_section);
      if (dut.cmd_valid && dut.cmd_ready && dut.cmd_idft) begin
        banks_seen.push_back(int'(dut.cmd_weight_bank));
      end
    end
  end

  // REFERENCE
  function automatic logic [2:0] block_exponent(input logic [15:0] values [24]);
    for (int e = 0; e < 8; e++) begin
      logic fits;
      fits = 1'b1;
      for (int c = 0; c < 24; c++) begin
        int shifted;
        shifted = $signed(values[c]) >>> e;
        if ((shifted < -256) || (shifted > 255)) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return 3'(e);
      end
    end
    return 3'd7;
  endfunction

  // identity engine: the section's samples are the time samples from 12 x first PRB on
  task automatic expect_section(input int axc, input int sf, input int sym, input int kind, input int id, input int first, input int prbs, input int exponent);
    logic bits [$];
    logic [63:0] header;
    int   beats;
    header = '0;
    header[61:58] = 4'(axc);
    header[57:54] = 4'(sf);
    header[53:50] = 4'(sym);
    header[49:48] = 2'(kind);
    header[47:36] = 12'(id);
    header[35:29] = 7'(first);
    header[28:22] = 7'(prbs);
    header[21:16] = 6'(exponent);
    expected.push_back({1'b1, 1'b0, header});
    for (int p = 0; p < prbs; p++) begin
      logic [15:0] values [24];
      logic [2:0]  e;
      for (int c = 0; c < 24; c++) begin
        values[c] = samples[12 * (first + p) + c / 2][16 * (c % 2) +: 16];
      end
      e = block_exponent(values);
      for (int b = 7; b >= 0; b--) begin
        bits.push_back(b < 3 ? e[b] : 1'b0);
      end
      for (int c = 0; c < 24; c++) begin
        logic [15:0] m;
        m = $signed(values[c]) >>> e;
        for (int b = 8; b >= 0; b--) begin
          bits.push_back(m[b]);
        end
      end
    end
    while (bits.size() % 64 != 0) begin
      bits.push_back(1'b0);
    end
    beats = bits.size() / 64;
    for (int i = 0; i < beats; i++) begin
      logic [63:0] word;
      for (int b = 0; b < 64; b++) begin
        word[63 - b] = bits[64 * i + b];
      end
      if (corrupt && (i == 1)) begin
        word[0] = !word[0];
      end
      expected.push_back({1'b0, i == beats - 1, word});
    end
    sections_expected++;
    events_expected[7]++;
  endtask

  // CHECK
  always @(posedge clk) begin
    if (rst_n && dout_valid && dout_ready) begin
      logic [65:0] want;
      if (expected.size() == 0) begin
        $display("BENCH FAIL unexpected beat %h", dout_data);
        errors++;
      end else begin
        want = expected.pop_front();
        if (!payload) begin
          want[63:0] = want[65] ? (want[63:0] & ~64'h003F_0000) : 64'd0;
        end
        if ({dout_first, dout_last, payload ? dout_data : (dout_first ? (dout_data & ~64'h003F_0000) : 64'd0)} != want) begin
          $display("BENCH FAIL section %0d got %b %b %h want %b %b %h", sections_seen, dout_first, dout_last, dout_data, want[65], want[64], want[63:0]);
          errors++;
        end
      end
      if (dout_last) begin
        sections_seen++;
      end
    end
    dout_ready <= $urandom_range(0, 99) >= stall_percent;
  end

  // DRIVERS
  task automatic send_word(input logic first, input logic last, input logic [31:0] data);
    @(negedge clk);
    dsc_valid = 1'b1;
    dsc_first = first;
    dsc_last = last;
    dsc_data = data;
    @(posedge clk);
    while (!dsc_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    dsc_valid = 1'b0;
  endtask

  // global AxC of local AxC a on tile 0 is 8a
  task automatic section(input int axc, input int sf, input int sym, input int kind, input bit final_mark, input int id, input int first, input int prbs);
    send_word(1'b1, 1'b0, (32'd1 << 28) | (32'(8 * axc) << 22) | (32'(sf) << 18) | (32'(sym) << 14) | (32'(kind) << 12) | (32'(final_mark) << 11));
    send_word(1'b0, 1'b1, (32'(id) << 20) | (32'(first) << 13) | (32'(prbs) << 6));
  endtask

  task automatic weights(input int axc, input int bank, input int first, input int prbs);
    send_word(1'b1, 1'b0, (32'd2 << 28) | (32'(8 * axc) << 22) | (32'(bank) << 21) | (32'(first) << 14) | (32'(prbs) << 7));
    for (int p = 0; p < prbs; p++) begin
      send_word(1'b0, p == prbs - 1, 32'h1000_0000 * 32'(bank) + 32'(256 * axc + first + p));
    end
  endtask

  task automatic swap(input int axc, input int bank, input int sf, input int sym);
    send_word(1'b1, 1'b1, (32'd3 << 28) | (32'(8 * axc) << 22) | (32'(bank) << 21) | (32'(sf) << 17) | (32'(sym) << 13));
  endtask

  task automatic burst(input int axc, input int sf, input int sym);
    int prefix;
    prefix = ((sym == 0) || (sym == 7)) ? 80 : 72;
    for (int i = 0; i < 2048; i++) begin
      int scale;
      scale = $urandom_range(0, 9);
      samples[i] = {16'($signed(16'($urandom)) >>> scale), 16'($signed(16'($urandom)) >>> scale)};
    end
    for (int i = 0; i < prefix + 1024; i++) begin
      @(negedge clk);
      din_valid = 1'b1;
      din_data = (i < prefix) ? {$urandom, $urandom} : {samples[2 * (i - prefix) + 1], samples[2 * (i - prefix)]};
      din_axc = 4'(axc);
      din_sym = 4'(sym);
      din_sf = 4'(sf);
      din_last = i == prefix + 1023;
      @(posedge clk);
      while (!din_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    din_valid = 1'b0;
    din_last = 1'b0;
    events_expected[0]++;
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    // no FFT ends sooner than 50 cycles after its command
    repeat (100) @(posedge clk);
    while (((sections_seen < sections_expected) || (dut.u_sorter.u_jobs.job_count != 0) || dut.work_valid || dut.drain_valid) && (cycles < 100000)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (40) @(posedge clk);
  endtask

  // SCENARIO
  initial begin
    corrupt = $test$plusargs("bad");
    payload = $test$plusargs("payload");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // three kinds in descriptor order, PUSCH despread with the FFT and IDFT exponents
    section(0, 0, 0, 1, 0, 11, 0, 1);
    section(0, 0, 0, 0, 0, 12, 10, 4);
    section(0, 0, 0, 2, 1, 13, 50, 3);
    burst(0, 0, 0);
    expect_section(0, 0, 0, 1, 11, 0, 1, 2);
    expect_section(0, 0, 0, 0, 12, 10, 4, 3);
    expect_section(0, 0, 0, 2, 13, 50, 3, 2);
    drain();

    // no descriptors, then a stale one and a full-width section
    burst(1, 0, 0);
    events_expected[2]++;
    section(2, 9, 13, 1, 1, 20, 5, 2);
    section(2, 0, 0, 0, 1, 21, 0, 100);
    burst(2, 0, 0);
    events_expected[3]++;
    expect_section(2, 0, 0, 0, 21, 0, 100, 3);
    drain();

    // malformed messages
    send_word(1'b1, 1'b0, (32'd1 << 28) | (32'd0 << 22));
    send_word(1'b0, 1'b1, (32'd5 << 20) | (32'd0 << 13) | (32'd7 << 6));
    send_word(1'b1, 1'b0, (32'd1 << 28) | (32'd0 << 22) | (32'd14 << 14));
    send_word(1'b0, 1'b1, (32'd5 << 20) | (32'd1 << 6));
    send_word(1'b1, 1'b0, (32'd2 << 28) | (32'd8 << 22) | (32'd2 << 14) | (32'd4 << 7));
    send_word(1'b1, 1'b0, (32'd1 << 28) | (32'd24 << 22) | (32'd3 << 14));
    section(3, 0, 3, 1, 1, 30, 99, 1);
    section(3, 0, 3, 1, 1, 31, 99, 2);
    events_expected[4] += 5;
    burst(3, 0, 3);
    expect_section(3, 0, 3, 1, 30, 99, 1, 2);
    drain();

    // weights: current bank dropped, other bank written, swap, then the roles change
    weights(3, 0, 0, 4);
    events_expected[5]++;
    weights(3, 1, 8, 8);
    swap(3, 1, 0, 4);
    section(3, 0, 4, 0, 0, 40, 0, 12);
    section(3, 0, 4, 0, 1, 41, 12, 6);
    burst(3, 0, 4);
    expect_section(3, 0, 4, 0, 40, 0, 12, 3);
    expect_section(3, 0, 4, 0, 41, 12, 6, 3);
    drain();
    weights(3, 1, 0, 4);
    events_expected[5]++;
    weights(3, 0, 96, 4);
    drain();
    if (dut.u_weights.u_bank[1].u_sram.u_ram.memory[3 * 25 + 3][127:96] != 32'h1000_0000 + 32'(3 * 256 + 15)) begin
      $display("BENCH FAIL weight word in bank 1");
      errors++;
    end
    if (dut.u_weights.u_bank[0].u_sram.u_ram.memory[3 * 25 + 24][31:0] != 32'(3 * 256 + 96)) begin
      $display("BENCH FAIL weight word in bank 0");
      errors++;
    end
    if ((banks_seen.size() != 4) || (banks_seen[2] != 1) || (banks_seen[3] != 1)) begin
      $display("BENCH FAIL weight banks of the inverse transforms %p", banks_seen);
      errors++;
    end

    // overflow of the store, then an empty job drops the held descriptors
    for (int d = 0; d < 33; d++) begin
      section(4, 0, 5, 1, 0, 50 + d, d, 1);
    end
    events_expected[6]++;
    burst(4, 0, 5);
    events_expected[2]++;
    drain();

    // back-to-back jobs over every local AxC, with egress stalls
    stall_percent = 60;
    for (int j = 0; j < 9; j++) begin
      section(j % 6, 1, j, 1, 0, 100 + j, j, 2);
      section(j % 6, 1, j, 0, 1, 200 + j, 20 + j, 5);
      burst(j % 6, 1, j);
      expect_section(j % 6, 1, j, 1, 100 + j, j, 2, 2);
      expect_section(j % 6, 1, j, 0, 200 + j, 20 + j, 5, 3);
      // bank 1 of AxC 4 shares its macro with the bank AxC 3 despreads with
      if (j == 3) begin
        while (!(dut.cmd_valid && dut.cmd_ready && dut.cmd_idft && (dut.cmd_axc_local == 4'd3))) begin
          @(posedge clk);
        end
        weights(4, 1, 92, 8);
      end
    end
    drain();
    if (dut.u_weights.u_bank[1].u_sram.u_ram.memory[4 * 25 + 24][127:96] != 32'h1000_0000 + 32'(4 * 256 + 99)) begin
      $display("BENCH FAIL weight word written under load");
      errors++;
    end

    // a swap applies from its own symbol on, and descriptors ahead of a job wait for theirs
    stall_percent = 20;
    swap(5, 1, 0, 10);
    section(5, 0, 9, 0, 1, 300, 0, 2);
    section(5, 0, 11, 0, 1, 302, 4, 3);
    burst(5, 0, 9);
    expect_section(5, 0, 9, 0, 300, 0, 2, 3);
    drain();
    section(5, 0, 10, 0, 1, 301, 2, 2);
    burst(5, 0, 10);
    expect_section(5, 0, 10, 0, 301, 2, 2, 3);
    drain();
    burst(5, 0, 11);
    expect_section(5, 0, 11, 0, 302, 4, 3, 3);
    drain();
    if ((banks_seen.size() != 16) || (banks_seen[13] != 0) || (banks_seen[14] != 1) || (banks_seen[15] != 1)) begin
      $display("BENCH FAIL weight banks around a swap %p", banks_seen);
      errors++;
    end

    for (int i = 0; i < 8; i++) begin
      if (events[i] != events_expected[i]) begin
        $display("BENCH FAIL %s %0d want %0d", event_names[i], events[i], events_expected[i]);
        errors++;
      end
    end
    if (sections_seen != sections_expected) begin
      $display("BENCH FAIL %0d of %0d sections", sections_seen, sections_expected);
      errors++;
    end
    // MBIST mode closes every port
    mbist_mode = 1'b1;
    repeat (3) @(posedge clk);
    if (din_ready || dsc_ready || dout_valid) begin
      $display("BENCH FAIL ports open in MBIST mode");
      errors++;
    end
    mbist_mode = 1'b0;

    // MBIST mode raised inside a reset: the ports stay closed from the release on, while a
    // control message is offered
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    mbist_mode = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    dsc_valid = 1'b1;
    dsc_first = 1'b1;
    dsc_last = 1'b0;
    dsc_data = (32'd1 << 28) | (32'd11 << 14) | (32'd1 << 12) | (32'd1 << 11);
    for (int c = 1; c <= 20; c++) begin
      @(posedge clk);
      if (din_ready || dsc_ready || dout_valid) begin
        $display("BENCH FAIL ports open in MBIST mode, cycle %0d after the reset: din_ready %b dsc_ready %b dout_valid %b",
                 c, din_ready, dsc_ready, dout_valid);
        errors++;
      end
    end
    @(negedge clk);
    rst_n = 1'b0;
    dsc_valid = 1'b0;
    dsc_first = 1'b0;
    repeat (3) @(negedge clk);
    mbist_mode = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // core reset in the middle of a burst: ports closed while in reset, the cut burst's
    // tail is discarded by its length, and the next burst runs
    fork
      burst(0, 2, 1);
      begin
        repeat (300) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) begin
          @(posedge clk);
          @(negedge clk);
          if (din_ready || dsc_ready || dout_valid) begin
            $display("BENCH FAIL ports open in reset %b %b %b", din_ready, dsc_ready, dout_valid);
            errors++;
          end
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    events = '{default: 0};
    events_expected = '{default: 0};
    events_expected[1] = 1;
    drain();
    section(1, 2, 2, 2, 1, 400, 30, 4);
    burst(1, 2, 2);
    expect_section(1, 2, 2, 2, 400, 30, 4, 2);
    drain();
    for (int i = 0; i < 8; i++) begin
      if (events[i] != events_expected[i]) begin
        $display("BENCH FAIL after reset %s %0d want %0d", event_names[i], events[i], events_expected[i]);
        errors++;
      end
    end

    $display("sections %0d errors %0d", sections_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
