// Unit bench of the ingress port and distribution with the reset copies.
`timescale 1ns / 1ps
module ingress_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic         core_rst_n;
  logic         mbist_mode;
  logic         spine_rst_n;
  logic [3:0]   pair_rst_n;
  logic         port_enable;

  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic [5:0]   in_axc;
  logic [3:0]   in_sym;
  logic [3:0]   in_sf;
  logic         in_last;

  logic         beat_valid;
  logic         beat_ready;
  logic [63:0]  beat_data;
  logic [2:0]   beat_tile;
  logic [3:0]   beat_axc;
  logic [3:0]   beat_sym;
  logic [3:0]   beat_sf;
  logic         beat_last;

  logic [7:0]   din_valid;
  logic [7:0]   din_ready;
  logic [511:0] din_data;
  logic [31:0]  din_axc;
  logic [31:0]  din_sym;
  logic [31:0]  din_sf;
  logic [7:0]   din_last;

  logic         ev_bad_tag;
  logic         ev_burst;

  reset_dist u_reset_dist (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .mbist_mode(mbist_mode),
    .spine_rst_n(spine_rst_n),
    .pair_rst_n(pair_rst_n),
    .port_enable(port_enable)
  );

  ingress_port u_port (
    .clk(clk),
    .rst_n(spine_rst_n),
    .enable(port_enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_axc(in_axc),
    .in_sym(in_sym),
    .in_sf(in_sf),
    .in_last(in_last),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_tile(beat_tile),
    .beat_axc(beat_axc),
    .beat_sym(beat_sym),
    .beat_sf(beat_sf),
    .beat_last(beat_last),
    .ev_bad_tag(ev_bad_tag)
  );

  ingress_dist u_dist (
    .clk(clk),
    .rst_n(spine_rst_n),
    .pair_rst_n(pair_rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_tile(beat_tile),
    .beat_axc(beat_axc),
    .beat_sym(beat_sym),
    .beat_sf(beat_sf),
    .beat_last(beat_last),
    .din_valid(din_valid),
    .din_ready(din_ready),
    .din_data(din_data),
    .din_axc(din_axc),
    .din_sym(din_sym),
    .din_sf(din_sf),
    .din_last(din_last),
    .ev_burst(ev_burst)
  );

  // BENCH STATE
  int unsigned cycle = 0;
  int          errors = 0;
  logic [76:0] expected [8][$];
  int unsigned sent_cycle [longint unsigned];

  // driver
  int          gap_percent = 20;
  int          bad_percent = 15;
  int          max_length = 12;
  int          burst_id = 0;
  int          beat_index = 0;
  int          burst_length = 1;
  logic [5:0]  burst_axc;
  logic [3:0]  burst_sym;
  logic [3:0]  burst_sf;
  bit          traffic = 1'b0;
  bit          garble = 1'b1;

  // tiles
  int          ready_percent [8];
  bit          blocked [8];

  // model of the spine
  bit          model_first = 1'b1;
  logic [5:0]  model_axc;
  logic [3:0]  model_sym;
  logic [3:0]  model_sf;
  bit          model_bad;
  int          expect_bad = 0;
  int          expect_bursts = 0;
  int          seen_bad = 0;
  int          seen_bursts = 0;
  int          accepted = 0;
  int          delivered = 0;
  int          in_flight_max = 0;
  bit          measure = 1'b0;
  int          latency_min = 1000;
  int          latency_max = 0;
  bit          inject = 1'b0;       // corrupt one expected beat to show the check fails
  int          close_errors = 0;

  function automatic bit tag_bad(logic [5:0] axc, logic [3:0] sym, logic [3:0] sf);
    return (axc >= 6'd48) || (sym > 4'd13) || (sf > 4'd9);
  endfunction

  task automatic new_burst();
    burst_id++;
    beat_index = 0;
    burst_length = 1 + int'($urandom_range(max_length - 1));
    burst_axc = 6'($urandom_range(47));
    burst_sym = 4'($urandom_range(13));
    burst_sf = 4'($urandom_range(9));
    if ($urandom_range(99) < bad_percent) begin
      case ($urandom_range(2))
        0: burst_axc = 6'(48 + $urandom_range(15));
        1: burst_sym = 4'(14 + $urandom_range(1));
        default: burst_sf = 4'(10 + $urandom_range(5));
      endcase
    end
  endtask

  // Later beats carry a garbled tag, so the first beat's tag must hold.
  task automatic drive_beat();
    in_data <= {32'(burst_id), 32'(beat_index)};
    in_last <= (beat_index == burst_length - 1);
    if (beat_index == 0 || !garble) begin
      in_axc <= burst_axc;
      in_sym <= burst_sym;
      in_sf <= burst_sf;
    end else begin
      in_axc <= 6'($urandom);
      in_sym <= 4'($urandom);
      in_sf <= 4'($urandom);
    end
  endtask

  // DRIVER
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_ready) begin
      if (in_last) begin
        new_burst();
      end else begin
        beat_index++;
      end
    end
    if (!in_valid || in_ready) begin
      if (traffic && ($urandom_range(99) >= gap_percent)) begin
        in_valid <= 1'b1;
        drive_beat();
      end else begin
        in_valid <= 1'b0;
      end
    end
    for (int t = 0; t < 8; t++) begin
      din_ready[t] <= !blocked[t] && ($urandom_range(99) < ready_percent[t]);
    end
  end

  // SCOREBOARD
  always @(posedge clk) begin
    if (!spine_rst_n) begin
      for (int t = 0; t < 8; t++) begin
        expected[t].delete();
      end
      model_first = 1'b1;
      expect_bad = 0;
      expect_bursts = 0;
      seen_bad = 0;
      seen_bursts = 0;
      accepted = 0;
      delivered = 0;
    end else begin
      if (ev_bad_tag) begin
        seen_bad++;
      end
      if (ev_burst) begin
        seen_bursts++;
      end
      if (in_valid && in_ready) begin
        if (model_first) begin
          model_axc = in_axc;
          model_sym = in_sym;
          model_sf = in_sf;
          model_bad = tag_bad(in_axc, in_sym, in_sf);
          if (model_bad) begin
            expect_bad++;
          end
        end
        if (!model_bad) begin
          expected[model_axc % 8].push_back({in_last, model_sf, model_sym, 4'(model_axc / 8), in_data ^ 64'(inject && accepted == 100)});
          accepted++;
          sent_cycle[in_data] = cycle;
          if (in_last) begin
            expect_bursts++;
          end
        end
        model_first = in_last;
      end
      for (int t = 0; t < 8; t++) begin
        if (din_valid[t] && din_ready[t]) begin
          logic [76:0] got;
          got = {din_last[t], din_sf[4*t +: 4], din_sym[4*t +: 4], din_axc[4*t +: 4], din_data[64*t +: 64]};
          if (expected[t].size() == 0) begin
            $display("BENCH FAIL tile %0d got beat %h with nothing expected", t, got);
            errors++;
          end else if (got != expected[t][0]) begin
            $display("BENCH FAIL tile %0d got %h expected %h", t, got, expected[t][0]);
            errors++;
            void'(expected[t].pop_front());
          end else begin
            void'(expected[t].pop_front());
          end
          delivered++;
          if (measure && sent_cycle.exists(din_data[64*t +: 64])) begin
            int latency;
            latency = int'(cycle - sent_cycle[din_data[64*t +: 64]]);
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
        end
      end
      if (accepted - delivered > in_flight_max) begin
        in_flight_max = accepted - delivered;
      end
    end
  end

  // PORT GATING CHECK
  // The reset copy clears in_ready and the stations on its first edge, and the port
  // stays closed for three cycles after the copy is released.
  int unsigned reset_cycles = 0;
  int unsigned released_cycles = 100;
  always @(posedge clk) begin
    if (!spine_rst_n) begin
      reset_cycles++;
      released_cycles = 0;
    end else begin
      reset_cycles = 0;
      released_cycles++;
    end
    if (in_ready && (reset_cycles > 1 || (spine_rst_n && released_cycles <= 3))) begin
      close_errors++;
    end
    if (|din_valid && reset_cycles > 1) begin
      close_errors++;
    end
  end

  // PHASES
  task automatic all_ready(int percent);
    for (int t = 0; t < 8; t++) begin
      ready_percent[t] = percent;
      blocked[t] = 1'b0;
    end
  endtask

  task automatic drain();
    traffic = 1'b0;
    all_ready(100);
    repeat (40) @(posedge clk);
  endtask

  task automatic check_empty(string phase);
    for (int t = 0; t < 8; t++) begin
      if (expected[t].size() != 0) begin
        $display("BENCH FAIL %s: tile %0d still expects %0d beats", phase, t, expected[t].size());
        errors++;
      end
    end
    if (seen_bad != expect_bad || seen_bursts != expect_bursts) begin
      $display("BENCH FAIL %s: events bad %0d/%0d bursts %0d/%0d", phase, seen_bad, expect_bad, seen_bursts, expect_bursts);
      errors++;
    end
    $display("%s: %0d beats, %0d bursts, %0d bad bursts, most beats in flight %0d", phase, delivered, seen_bursts, seen_bad, in_flight_max);
  endtask

  int unsigned mark;
  int unsigned fall_cycle;
  int unsigned rise_cycle;
  int          full_rate_misses;
  int          seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    inject = $test$plusargs("inject");
    core_rst_n = 1'b0;
    mbist_mode = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_axc = '0;
    in_sym = '0;
    in_sf = '0;
    in_last = 1'b0;
    din_ready = '0;
    all_ready(100);
    new_burst();
    repeat (5) @(posedge clk);
    core_rst_n <= 1'b1;

    // Latency and full rate with every tile ready
    wait (in_ready);
    measure = 1'b1;
    gap_percent = 0;
    bad_percent = 0;
    traffic = 1'b1;
    full_rate_misses = 0;
    repeat (300) begin
      @(posedge clk);
      if (in_valid && !in_ready) full_rate_misses++;
    end
    drain();
    measure = 1'b0;
    if (latency_min != 2 || latency_max != 2) begin
      $display("BENCH FAIL ingress latency %0d to %0d cycles", latency_min, latency_max);
      errors++;
    end
    if (full_rate_misses != 0) begin
      $display("BENCH FAIL port stalled %0d cycles with every tile ready", full_rate_misses);
      errors++;
    end
    $display("latency in_ to din_ transfer: %0d cycles, port register, station and tile register on three edges", latency_min);
    check_empty("full rate");

    // Backpressure and bad tags
    gap_percent = 20;
    bad_percent = 15;
    all_ready(60);
    ready_percent[3] = 10;
    traffic = 1'b1;
    repeat (4000) @(posedge clk);
    drain();
    check_empty("backpressure");

    // Head of line: tile 5 stops, the port must stall
    in_flight_max = 0;
    all_ready(100);
    blocked[5] = 1'b1;
    gap_percent = 0;
    traffic = 1'b1;
    repeat (600) @(posedge clk);
    if (in_flight_max > 10) begin
      $display("BENCH FAIL %0d beats buffered behind a blocked tile", in_flight_max);
      errors++;
    end
    mark = cycle;
    while (in_ready && cycle < mark + 100) @(posedge clk);
    if (in_ready) begin
      $display("BENCH FAIL port did not stall behind a blocked tile");
      errors++;
    end
    blocked[5] = 1'b0;
    drain();
    check_empty("head of line");

    // Core reset in mid-traffic
    all_ready(70);
    gap_percent = 10;
    traffic = 1'b1;
    repeat (500) @(posedge clk);
    core_rst_n <= 1'b0;
    @(posedge clk);
    fall_cycle = cycle;
    while (in_ready) @(posedge clk);
    $display("in_ready low %0d cycles after the core reset copy input falls", cycle - fall_cycle);
    repeat (3) @(posedge clk);
    core_rst_n <= 1'b1;
    @(posedge clk);
    rise_cycle = cycle;
    while (!in_ready) @(posedge clk);
    $display("in_ready high %0d cycles after the core reset copy input rises", cycle - rise_cycle);
    repeat (800) @(posedge clk);
    drain();
    check_empty("core reset");

    // MBIST mode closes the port without a loss
    all_ready(70);
    traffic = 1'b1;
    repeat (300) @(posedge clk);
    mbist_mode <= 1'b1;
    repeat (5) @(posedge clk);
    mark = 0;
    repeat (200) begin
      @(posedge clk);
      if (in_ready) mark++;
    end
    if (mark != 0) begin
      $display("BENCH FAIL in_ready high %0d cycles in MBIST mode", mark);
      errors++;
    end
    mbist_mode <= 1'b0;
    repeat (500) @(posedge clk);
    drain();
    check_empty("mbist mode");

    if (close_errors != 0) begin
      $display("BENCH FAIL %0d cycles with the port open or a tile valid in reset", close_errors);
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
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
