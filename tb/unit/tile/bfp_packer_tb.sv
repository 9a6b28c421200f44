// Unit bench of the block-floating-point packer against the egress section format.
module bfp_packer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_active = 1'b0;
  logic        header_valid = 1'b0;
  logic        header_ready;
  logic [63:0] header_data = '0;
  logic [6:0]  header_prb_count = '0;
  logic        pair_valid = 1'b0;
  logic [63:0] pair_data = '0;
  logic        prb_taken;
  logic        dout_valid;
  logic        dout_ready = 1'b0;
  logic [63:0] dout_data;
  logic        dout_first;
  logic        dout_last;
  logic        ev_section;

  logic [65:0] expected [$];
  int          sections_expected = 0;
  int          sections_seen = 0;
  int          events_seen = 0;
  int          beats_seen = 0;
  int          errors = 0;
  int          stall_percent = 30;
  int          gap_percent = 20;
  int          credits = 2;          // PRBs the packer can take, as in the drain reader
  logic        corrupt = 1'b0;     // flips one reference bit to show the check failing

  bfp_packer dut (.*);

  always #1 clk = !clk;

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

  task automatic expect_section(input logic [63:0] header, input int prbs, input logic [63:0] pairs [$]);
    logic bits [$];
    int   beats;
    expected.push_back({1'b1, 1'b0, header});
    for (int p = 0; p < prbs; p++) begin
      logic [15:0] values [24];
      logic [2:0]  e;
      for (int c = 0; c < 24; c++) begin
        values[c] = pairs[6*p + c/4][16*(c%4) +: 16];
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
    if (beats != (7 * prbs + 1) / 2) begin
      $display("BENCH FAIL reference beat count %0d for P=%0d", beats, prbs);
      errors++;
    end
    for (int i = 0; i < beats; i++) begin
      logic [63:0] word;
      for (int b = 0; b < 64; b++) begin
        word[63 - b] = bits[64*i + b];
      end
      if (corrupt && (i == 0)) begin
        word[63] = !word[63];
      end
      expected.push_back({1'b0, i == beats - 1, word});
    end
    sections_expected++;
  endtask

  // STIMULUS
  task automatic send_section(input int prbs, input int scale);
    logic [63:0] header;
    logic [63:0] pairs [$];
    header = {$urandom, $urandom} & 64'h3FFF_FFFF_FFFF_0000;
    header[28:22] = 7'(prbs);
    for (int i = 0; i < 6 * prbs; i++) begin
      logic [63:0] word;
      for (int c = 0; c < 4; c++) begin
        int shift;
        shift = (scale >= 0) ? scale : $urandom_range(0, 12);
        word[16*c +: 16] = 16'($signed(16'($urandom)) >>> shift);
      end
      if ($urandom_range(0, 40) == 0) begin
        word = {4{16'h8000}};
      end
      pairs.push_back(word);
    end
    expect_section(header, prbs, pairs);

    @(negedge clk);
    header_valid = 1'b1;
    header_data = header;
    header_prb_count = 7'(prbs);
    @(posedge clk);
    while (!header_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    header_valid = 1'b0;

    // pairs back to back or with gaps, a PRB only on a credit
    for (int p = 0; p < prbs; p++) begin
      while (credits == 0) begin
        @(negedge clk);
      end
      credits--;
      for (int i = 0; i < 6; i++) begin
        while ($urandom_range(0, 99) < gap_percent) begin
          pair_valid = 1'b0;
          @(negedge clk);
        end
        pair_valid = 1'b1;
        pair_data = pairs[6*p + i];
        @(negedge clk);
      end
      pair_valid = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (prb_taken) begin
      credits++;
    end
  end

  // CHECK
  always @(posedge clk) begin
    if (rst_n && dout_valid && dout_ready) begin
      logic [65:0] want;
      beats_seen++;
      if (expected.size() == 0) begin
        $display("BENCH FAIL unexpected beat %h", dout_data);
        errors++;
      end else begin
        want = expected.pop_front();
        if ({dout_first, dout_last, dout_data} != want) begin
          $display("BENCH FAIL beat %0d got %b %b %h want %b %b %h", beats_seen, dout_first, dout_last, dout_data, want[65], want[64], want[63:0]);
          errors++;
        end
      end
      if (dout_last) begin
        sections_seen++;
      end
    end
    if (rst_n && ev_section) begin
      events_seen++;
    end
    dout_ready <= $urandom_range(0, 99) >= stall_percent;
  end

  // held output must not change while stalled
  logic [65:0] held;
  logic        held_valid = 1'b0;
  always @(posedge clk) begin
    if (held_valid && dout_valid && ({dout_first, dout_last, dout_data} != held)) begin
      $display("BENCH FAIL output changed while stalled");
      errors++;
    end
    if (held_valid && !dout_valid) begin
      $display("BENCH FAIL valid withdrawn");
      errors++;
    end
    held_valid <= dout_valid && !dout_ready;
    held <= {dout_first, dout_last, dout_data};
  end

  initial begin
    int cycles;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    send_section(1, 0);
    send_section(2, 7);
    send_section(3, 8);
    send_section(4, 15);
    for (int s = 0; s < 60; s++) begin
      send_section($urandom_range(1, 16), -1);
    end
    stall_percent = 0;
    gap_percent = 0;
    cycles = 0;
    fork
      send_section(100, -1);
      while (1) begin
        @(posedge clk);
        cycles++;
      end
    join_any
    disable fork;
    $display("100 PRBs without gaps or stalls taken in %0d cycles", cycles);
    gap_percent = 20;
    stall_percent = 80;
    send_section(7, -1);
    if ($test$plusargs("bad")) begin
      corrupt = 1'b1;
      send_section(2, 3);
    end

    cycles = 0;
    while ((sections_seen < sections_expected) && (cycles < 200000)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (sections_seen != sections_expected) begin
      $display("BENCH FAIL %0d of %0d sections", sections_seen, sections_expected);
      errors++;
    end
    if (events_seen != sections_seen) begin
      $display("BENCH FAIL %0d section events for %0d sections", events_seen, sections_seen);
      errors++;
    end
    $display("sections %0d beats %0d errors %0d", sections_seen, beats_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
