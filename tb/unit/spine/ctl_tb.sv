// Unit bench of the control parser with the reset copies.
`timescale 1ns / 1ps
module ctl_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic         core_rst_n;
  logic         mbist_mode;
  logic         spine_rst_n;
  logic [3:0]   pair_rst_n;
  logic         port_enable;

  logic         ctl_valid;
  logic         ctl_ready;
  logic [31:0]  ctl_data;
  logic         ctl_first;
  logic         ctl_last;

  logic [7:0]   dsc_valid;
  logic [7:0]   dsc_ready;
  logic [255:0] dsc_data;
  logic [7:0]   dsc_first;
  logic [7:0]   dsc_last;
  logic         ev_ctl_bad;

  reset_dist u_reset_dist (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .mbist_mode(mbist_mode),
    .spine_rst_n(spine_rst_n),
    .pair_rst_n(pair_rst_n),
    .port_enable(port_enable)
  );

  ctl_parser u_parser (
    .clk(clk),
    .rst_n(spine_rst_n),
    .enable(port_enable),
    .pair_rst_n(pair_rst_n),
    .ctl_valid(ctl_valid),
    .ctl_ready(ctl_ready),
    .ctl_data(ctl_data),
    .ctl_first(ctl_first),
    .ctl_last(ctl_last),
    .dsc_valid(dsc_valid),
    .dsc_ready(dsc_ready),
    .dsc_data(dsc_data),
    .dsc_first(dsc_first),
    .dsc_last(dsc_last),
    .ev_ctl_bad(ev_ctl_bad)
  );

  // BENCH STATE
  typedef enum int {GOOD, BAD_TYPE, BAD_AXC, SHORT, LONG, CUT, STRAY} kind_t;

  int unsigned cycle = 0;
  int          errors = 0;
  logic [33:0] send_q [$];
  logic [33:0] expected [8][$];
  int unsigned sent_cycle [logic [31:0]];
  int          expect_bad = 0;
  int          seen_bad = 0;
  int          kinds [7];
  bit          traffic = 1'b0;
  int          gap_percent = 20;
  int          ready_percent = 70;
  int          error_percent = 30;
  bit          measure = 1'b0;
  int          latency_min = 1000;
  int          latency_max = 0;
  int unsigned serial = 0;
  int          delivered = 0;
  bit          inject = 1'b0;       // corrupt one expected word to show the check fails
  int          pushed = 0;

  // Every word carries a serial number in its low bits, so latency can be traced.
  function automatic logic [31:0] body_word();
    serial++;
    return {12'($urandom), 20'(serial)};
  endfunction

  function automatic logic [31:0] header_word(logic [3:0] kind, logic [5:0] axc, int prbs);
    logic [31:0] word;
    word = body_word();
    word[31:28] = kind;
    word[27:22] = axc;
    if (kind == 4'd2) begin
      word[13:7] = 7'(prbs);
    end
    return word;
  endfunction

  task automatic push(logic first, logic last, logic [31:0] word, int tile, bit forwarded);
    send_q.push_back({first, last, word});
    if (forwarded) begin
      pushed++;
      expected[tile].push_back({first, last, word ^ 32'(inject && pushed == 100)});
    end
  endtask

  // One message of the given kind. A cut message must be followed by a header.
  task automatic add_message(kind_t kind);
    logic [3:0]  type_code;
    logic [5:0]  axc;
    int          prbs;
    int          length;
    int          sent;
    logic [31:0] header;
    kinds[kind]++;
    type_code = 4'(1 + $urandom_range(2));
    axc = 6'($urandom_range(47));
    prbs = (type_code == 4'd2) ? int'($urandom_range(8)) : 0;
    if (kind == BAD_TYPE) begin
      type_code = ($urandom_range(1) == 0) ? 4'd0 : 4'(4 + $urandom_range(11));
    end
    if (kind == BAD_AXC) begin
      axc = 6'(48 + $urandom_range(15));
    end
    header = header_word(type_code, axc, prbs);
    length = (type_code == 4'd1) ? 2 : (type_code == 4'd2) ? 1 + prbs : (type_code == 4'd3) ? 1 : 1 + int'($urandom_range(3));
    if (kind == SHORT && length == 1) begin
      kind = LONG;
    end
    if (kind == CUT && length == 1) begin
      kind = LONG;
    end
    case (kind)
      GOOD: sent = length;
      BAD_TYPE, BAD_AXC: sent = length;
      SHORT: sent = 1 + int'($urandom_range(length - 2));
      LONG: sent = length + 1 + int'($urandom_range(2));
      CUT: sent = 1 + int'($urandom_range(length - 2));
      default: sent = 1 + int'($urandom_range(2));
    endcase
    if (kind != GOOD) begin
      if (kind != STRAY) begin
        expect_bad++;
      end
    end
    for (int i = 0; i < sent; i++) begin
      logic [31:0] word;
      logic        first;
      logic        last;
      bit          forwarded;
      word = (i == 0 && kind != STRAY) ? header : body_word();
      first = (i == 0 && kind != STRAY);
      last = (i == sent - 1) && kind != CUT;
      case (kind)
        GOOD, SHORT, CUT: forwarded = 1'b1;
        LONG: forwarded = (i < length);
        default: forwarded = 1'b0;
      endcase
      push(first, last, word, int'(axc % 8), forwarded);
    end
  endtask

  task automatic add_traffic(int messages);
    for (int m = 0; m < messages; m++) begin
      kind_t kind;
      if ($urandom_range(99) < error_percent) begin
        kind = kind_t'(1 + $urandom_range(5));
      end else begin
        kind = GOOD;
      end
      add_message(kind);
      if (kind == CUT) begin
        add_message(($urandom_range(1) == 0) ? GOOD : kind_t'(1 + $urandom_range(2)));
      end
    end
  endtask

  // DRIVER
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!spine_rst_n) begin
      ctl_valid <= 1'b0;
    end else if (!ctl_valid || ctl_ready) begin
      if (ctl_valid && ctl_ready) begin
        void'(send_q.pop_front());
      end
      if (traffic && send_q.size() != 0 && $urandom_range(99) >= gap_percent) begin
        ctl_valid <= 1'b1;
        {ctl_first, ctl_last, ctl_data} <= send_q[0];
      end else begin
        ctl_valid <= 1'b0;
      end
    end
    for (int t = 0; t < 8; t++) begin
      dsc_ready[t] <= ($urandom_range(99) < ready_percent);
    end
  end

  // SCOREBOARD
  always @(posedge clk) begin
    if (!spine_rst_n) begin
      seen_bad = 0;
    end else begin
      if (ev_ctl_bad) begin
        seen_bad++;
      end
      if (ctl_valid && ctl_ready) begin
        sent_cycle[ctl_data] = cycle;
      end
      for (int t = 0; t < 8; t++) begin
        if (dsc_valid[t] && dsc_ready[t]) begin
          logic [33:0] got;
          got = {dsc_first[t], dsc_last[t], dsc_data[32*t +: 32]};
          if (expected[t].size() == 0) begin
            $display("BENCH FAIL tile %0d got word %h with nothing expected", t, got);
            errors++;
          end else begin
            if (got != expected[t][0]) begin
              $display("BENCH FAIL tile %0d got %h expected %h", t, got, expected[t][0]);
              errors++;
            end
            void'(expected[t].pop_front());
          end
          delivered++;
          if (measure) begin
            int latency;
            latency = int'(cycle - sent_cycle[dsc_data[32*t +: 32]]);
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
        end
      end
    end
  end

  // PORT GATING CHECK
  int unsigned reset_cycles = 0;
  int unsigned released_cycles = 100;
  int          close_errors = 0;
  always @(posedge clk) begin
    if (!spine_rst_n) begin
      reset_cycles++;
      released_cycles = 0;
    end else begin
      reset_cycles = 0;
      released_cycles++;
    end
    if (ctl_ready && (reset_cycles > 1 || (spine_rst_n && released_cycles <= 3))) begin
      close_errors++;
    end
    if (|dsc_valid && reset_cycles > 1) begin
      close_errors++;
    end
  end

  // PHASES
  task automatic run_until_sent(string phase);
    traffic = 1'b1;
    while (send_q.size() != 0) @(posedge clk);
    ready_percent = 100;
    repeat (30) @(posedge clk);
    for (int t = 0; t < 8; t++) begin
      if (expected[t].size() != 0) begin
        $display("BENCH FAIL %s: tile %0d still expects %0d words", phase, t, expected[t].size());
        errors++;
      end
    end
    if (seen_bad != expect_bad) begin
      $display("BENCH FAIL %s: %0d bad messages counted, %0d expected", phase, seen_bad, expect_bad);
      errors++;
    end
    $display("%s: %0d words delivered, %0d malformed messages counted", phase, delivered, seen_bad);
  endtask

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    inject = $test$plusargs("inject");
    core_rst_n = 1'b0;
    mbist_mode = 1'b0;
    ctl_valid = 1'b0;
    ctl_data = '0;
    ctl_first = 1'b0;
    ctl_last = 1'b0;
    repeat (5) @(posedge clk);
    core_rst_n = 1'b1;
    wait (ctl_ready);

    // Latency with every tile ready
    measure = 1'b1;
    gap_percent = 50;
    ready_percent = 100;
    for (int m = 0; m < 40; m++) begin
      add_message(GOOD);
    end
    run_until_sent("latency");
    measure = 1'b0;
    if (latency_min != 2 || latency_max != 2) begin
      $display("BENCH FAIL control latency %0d to %0d cycles", latency_min, latency_max);
      errors++;
    end
    $display("latency ctl_ to dsc_ transfer: %0d cycles", latency_min);

    // Words before the first header after reset are dropped without a count
    add_message(STRAY);
    add_traffic(400);
    gap_percent = 20;
    ready_percent = 60;
    run_until_sent("malformed and cut messages");

    // Back to back with a header after every cut
    gap_percent = 0;
    ready_percent = 40;
    error_percent = 60;
    add_traffic(400);
    run_until_sent("back to back");

    // Core reset in mid-message
    ready_percent = 80;
    gap_percent = 10;
    add_traffic(100);
    traffic = 1'b1;
    repeat (150) @(posedge clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    send_q.delete();
    for (int t = 0; t < 8; t++) begin
      expected[t].delete();
    end
    expect_bad = 0;
    core_rst_n = 1'b1;
    add_message(STRAY);
    add_message(STRAY);
    add_traffic(100);
    run_until_sent("core reset");

    if (close_errors != 0) begin
      $display("BENCH FAIL %0d cycles with the port open or a tile valid in reset", close_errors);
      errors++;
    end
    $display("messages by kind: good %0d, bad type %0d, bad AxC %0d, short %0d, long %0d, cut %0d, stray %0d",
             kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5], kinds[6]);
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
