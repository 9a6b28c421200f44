// Unit bench of the tile ingress: lengths, prefix removal, fill placement and ready.
module ingress_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mbist_active = 1'b0;
  logic [8:0]  carrier = 9'b000101010;
  logic        din_valid = 1'b0;
  logic        din_ready;
  logic [63:0] din_data = '0;
  logic [3:0]  din_axc = '0;
  logic [3:0]  din_sym = '0;
  logic [3:0]  din_sf = '0;
  logic        din_last = 1'b0;
  logic        fill_valid;
  logic [1:0]  fill_buffer = '0;
  logic        write_enable;
  logic [1:0]  write_buffer;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        job_valid;
  logic [1:0]  job_buffer;
  logic [3:0]  job_axc;
  logic [3:0]  job_sf;
  logic [3:0]  job_sym;
  logic        job_n1536;
  logic        ev_burst_ok;
  logic        ev_burst_bad;

  tile_ingress #(.LANES(2)) dut (.*);

  always #1 clk = !clk;

  logic [63:0] memory [3][4][256];
  int          errors = 0;
  int          ok_events = 0;
  int          bad_events = 0;
  int          ok_expected = 0;
  int          bad_expected = 0;
  int          jobs_seen = 0;
  logic        corrupt = 1'b0;

  // expected job
  logic [63:0] useful [$];
  logic [3:0]  expect_axc;
  logic [3:0]  expect_sf;
  logic [3:0]  expect_sym;
  logic        expect_n1536;

  function automatic int digit_sum4(input int value);
    int total = 0;
    for (int i = 0; i < 4; i++) begin
      total += (value >> (2 * i)) & 3;
    end
    return total;
  endfunction

  // WRITE CAPTURE
  always @(posedge clk) begin
    if (write_enable) begin
      memory[write_buffer][write_bank][write_address] <= write_data;
    end
    if (write_enable && fill_valid && (write_buffer != fill_buffer)) begin
      $display("BENCH FAIL write outside the fill buffer at %0t: %0d %0d", $time, write_buffer, fill_buffer);
      errors++;
    end
  end

  // SORTER MODEL
  // Hands out the next buffer some cycles after each finished job.
  int gap = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      gap <= 3;
    end else if (job_valid) begin
      fill_valid <= 1'b0;
      gap <= $urandom_range(0, 30);
    end else if (gap == 0) begin
      fill_valid <= 1'b1;
      fill_buffer <= fill_valid ? fill_buffer : 2'((fill_buffer + 1) % 3);
      gap <= -1;
    end else if (gap > 0) begin
      gap <= gap - 1;
    end
  end

  // JOB CHECK
  always @(posedge clk) begin
    if (ev_burst_ok) ok_events++;
    if (ev_burst_bad) bad_events++;
    if (job_valid) begin
      jobs_seen++;
      if ((job_axc != expect_axc) || (job_sf != expect_sf) || (job_sym != expect_sym) || (job_n1536 != expect_n1536) || (job_buffer != fill_buffer)) begin
        $display("BENCH FAIL job tag %0d %0d %0d %0d %0d at %0t want %0d %0d %0d %0d", job_axc, job_sf, job_sym, job_n1536, job_buffer, $time, expect_axc, expect_sf, expect_sym, expect_n1536);
        errors++;
      end
      fork
        begin
          logic [1:0]  buffer;
          logic [63:0] snapshot [$];
          logic        n1536;
          buffer = job_buffer;
          snapshot = useful;
          n1536 = expect_n1536;
          @(posedge clk);
          @(negedge clk);
          if (snapshot.size() != (n1536 ? 768 : 1024)) begin
            $display("BENCH FAIL reference of %0d words", snapshot.size());
            errors++;
          end
          for (int w = 0; w < snapshot.size(); w++) begin
            int last;
            int upper;
            int low;
            int bank;
            logic [63:0] want;
            last = n1536 ? 3 : 4;
            upper = w / last;
            low = w % last;
            bank = (low + digit_sum4(upper)) % 4;
            want = snapshot[w];
            if (corrupt && (w == 5)) begin
              want = ~want;
            end
            if (memory[buffer][bank][upper] != want) begin
              $display("BENCH FAIL word %0d bank %0d address %0d got %h want %h", w, bank, upper, memory[buffer][bank][upper], want);
              errors++;
              break;
            end
          end
        end
      join_none
    end
  end

  // STIMULUS
  task automatic burst(input int axc, input int sym, input int beat_delta, input int idle);
    int  n1536;
    int  prefix;
    int  beats;
    bit  good;
    n1536 = (axc < 9) ? carrier[axc] : 0;
    prefix = n1536 ? ((sym == 0 || sym == 7) ? 60 : 54) : ((sym == 0 || sym == 7) ? 80 : 72);
    beats = prefix + (n1536 ? 768 : 1024) + beat_delta;
    good = (beat_delta == 0) && (axc < 6);
    // wait for earlier jobs to be checked before the reference changes
    repeat (4) @(posedge clk);
    if (good) begin
      useful.delete();
      expect_axc = 4'(axc);
      expect_sf = 4'(sym % 10);
      expect_sym = 4'(sym);
      expect_n1536 = 1'(n1536);
      ok_expected++;
    end else begin
      bad_expected++;
    end
    for (int i = 0; i < beats; i++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      if (good && (i >= prefix)) begin
        useful.push_back(data);
      end
      if (idle > 0 && $urandom_range(0, idle) == 0) begin
        @(negedge clk);
        din_valid = 1'b0;
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
      @(negedge clk);
      din_valid = 1'b1;
      din_data = data;
      din_axc = 4'(axc);
      din_sym = 4'(sym);
      din_sf = 4'(sym % 10);
      din_last = i == beats - 1;
      @(posedge clk);
      while (!din_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    din_valid = 1'b0;
    din_last = 1'b0;
  endtask

  initial begin
    int cycles;
    corrupt = $test$plusargs("bad");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    burst(0, 0, 0, 0);
    burst(1, 3, 0, 0);
    burst(2, 7, 0, 5);
    burst(3, 1, 0, 0);
    burst(0, 5, -1, 0);
    burst(0, 5, 1, 0);
    burst(7, 5, 0, 0);
    burst(5, 0, 0, 0);
    burst(4, 13, -900, 0);
    for (int b = 0; b < 12; b++) begin
      burst($urandom_range(0, 5), $urandom_range(0, 13), 0, $urandom_range(0, 1) * 20);
    end
    burst(1, 2, 1, 0);

    cycles = 0;
    repeat (50) @(posedge clk);
    if (ok_events != ok_expected || jobs_seen != ok_expected || bad_events != bad_expected) begin
      $display("BENCH FAIL ok %0d/%0d jobs %0d bad %0d/%0d", ok_events, ok_expected, jobs_seen, bad_events, bad_expected);
      errors++;
    end
    $display("bursts ok %0d bad %0d errors %0d", ok_events, bad_events, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
