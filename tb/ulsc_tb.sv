module ulsc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ulsc_tb_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real period_ns;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset so that its edges drift against clk.
  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT PORTS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic [5:0] in_axc = '0;
  logic [3:0] in_sym = '0;
  logic [3:0] in_sf = '0;
  logic in_last = 1'b0;
  logic ctl_valid = 1'b0;
  logic ctl_ready;
  logic [31:0] ctl_data = '0;
  logic ctl_first = 1'b0;
  logic ctl_last = 1'b0;
  logic eg_valid;
  logic eg_ready = 1'b1;
  logic [63:0] eg_data;
  logic eg_first;
  logic eg_last;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic mbist_mode = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [135:0] scan_in = '0;
  logic [135:0] scan_out;

  ulsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_axc(in_axc),
    .in_sym(in_sym),
    .in_sf(in_sf),
    .in_last(in_last),
    .ctl_valid(ctl_valid),
    .ctl_ready(ctl_ready),
    .ctl_data(ctl_data),
    .ctl_first(ctl_first),
    .ctl_last(ctl_last),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .mbist_mode(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_root;
  string case_dir;
  int unsigned seed;
  longint watchdog_cycles = 600000;
  int flip_expected;
  bit random_ready;
  bit slow_ready;

  // Outputs are judged only once the power-up reset has acted.
  bit powered_up = 0;

  // ERRORS
  int error_count = 0;
  string first_error = "";

  function automatic void report_error(string message);
    $display("error at cycle %0d: %s", cycle, message);
    if (error_count == 0) first_error = message;
    error_count++;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL: %s", first_error);
    end
    $finish;
  endtask

  // A run ends at its first error, which decides it, since the mutant check repeats every run
  // many times. +max_errors=N shows more of the errors that follow.
  int max_errors = 1;

  always @(posedge clk) begin
    if (error_count >= max_errors) finish_run();
    if (cycle >= watchdog_cycles) begin
      report_error($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  end

  // NOISE ON IDLE INPUTS
  logic [31:0] noise = 32'h1234_5679;

  always @(posedge clk) noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};

  // CASE FILES
  logic [63:0] waves [WAVE_BEATS];
  logic [71:0] expected [EXPECTED_BEATS];
  logic [95:0] bursts [BURST_LINES];
  logic [63:0] control [CONTROL_LINES];
  logic [55:0] config_lines [CONFIG_LINES];
  logic [55:0] register_lines [REGISTER_LINES];
  logic [31:0] table_lines [TABLE_LINES];
  int burst_count = 0;
  int control_count = 0;
  int gate0_count = 0;
  int config_count = 0;
  int register_count = 0;
  int table_count = 0;
  int period_marker = -1;

  // EXPECTED SECTIONS
  int section_count = 0;
  int section_start [];
  int section_length [];
  int section_burst [];
  bit section_phase [];                     // 0 if a later core reset may lose the section
  int axc_sections [64][$];
  int burst_of_tag [16384];
  int waiting_by_burst [BURST_LINES];
  int sections_waiting = 0;

  function automatic bit open_case_file(string name);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      report_error($sformatf("missing case file %s/%s", case_dir, name));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic int tag_key(logic [5:0] axc, logic [3:0] sf, logic [3:0] sym);
    return {axc, sf, sym};
  endfunction

  task automatic load_case();
    int position;
    int section;
    int handle;

    if (!open_case_file("config.mem") || !open_case_file("waves.mem") || !open_case_file("bursts.mem")
        || !open_case_file("control.mem") || !open_case_file("expected.mem")
        || !open_case_file("registers.mem")) begin
      finish_run();
    end

    foreach (bursts[i]) bursts[i] = '0;
    foreach (control[i]) control[i] = '0;
    foreach (config_lines[i]) config_lines[i] = '0;
    foreach (register_lines[i]) register_lines[i] = '0;
    $readmemh({case_dir, "/config.mem"}, config_lines);
    $readmemh({case_dir, "/waves.mem"}, waves);
    $readmemh({case_dir, "/bursts.mem"}, bursts);
    $readmemh({case_dir, "/control.mem"}, control);
    $readmemh({case_dir, "/expected.mem"}, expected);
    $readmemh({case_dir, "/registers.mem"}, register_lines);

    // TABLE PRELOAD
    // A case that does not write the twiddle tables over the ring gives their contents, which
    // every lane table model takes once the power-up reset has acted, as the ring writes would
    // leave them. Before that, registers without a value may write the macros.
    handle = $fopen({case_dir, "/tables.mem"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      foreach (table_lines[i]) table_lines[i] = '0;
      $readmemh({case_dir, "/tables.mem"}, table_lines);
      table_count = -1;
      foreach (table_lines[i]) if (table_count < 0 && &table_lines[i]) table_count = i;
      if (table_count != 256) begin
        report_error($sformatf("tables.mem holds %0d entries instead of 256", table_count));
        finish_run();
      end
      for (int i = 0; i < 256; i++) ulsc_fault_pkg::table_image[i] = table_lines[i];
    end

    // END LINES
    config_count = -1;
    foreach (config_lines[i]) if (config_count < 0 && &config_lines[i]) config_count = i;
    register_count = -1;
    foreach (register_lines[i]) if (register_count < 0 && &register_lines[i]) register_count = i;
    burst_count = -1;
    foreach (bursts[i]) if (burst_count < 0 && &bursts[i]) burst_count = i;
    control_count = -1;
    foreach (control[i]) if (control_count < 0 && &control[i]) control_count = i;
    if (config_count < 0 || register_count < 0 || burst_count < 0 || control_count < 0) begin
      report_error("a case file has no end line of all F");
      finish_run();
    end

    // BURSTS
    foreach (burst_of_tag[i]) burst_of_tag[i] = -1;
    for (int b = 0; b < burst_count; b++) begin
      if (bursts[b][88 +: 8] < 64) burst_of_tag[tag_key(bursts[b][93:88], bursts[b][87:84], bursts[b][83:80])] = b;
      if (bursts[b][FLAG_PERIOD] && period_marker < 0) period_marker = b;
      if (longint'(bursts[b][63:32]) + bursts[b][79:64] > WAVE_BEATS) begin
        report_error($sformatf("burst %0d reads past the end of the waveform store", b));
        finish_run();
      end
    end

    // CONTROL GATES
    gate0_count = 0;
    for (int w = 0; w < control_count; w++) begin
      if (control[w][63:48] == 0) gate0_count = w + 1;
      if (w > 0 && control[w][63:48] < control[w - 1][63:48]) begin
        report_error($sformatf("control.mem line %0d has a smaller burst index than the line before", w));
        finish_run();
      end
    end

    // SECTIONS
    position = 0;
    while (position < EXPECTED_BEATS && !(&expected[position])) begin
      if (!expected[position][65]) begin
        report_error($sformatf("expected.mem beat %0d should start a section", position));
        finish_run();
      end
      section = section_count;
      section_count++;
      section_start = new [section_count] (section_start);
      section_length = new [section_count] (section_length);
      section_burst = new [section_count] (section_burst);
      section_phase = new [section_count] (section_phase);
      section_start[section] = position;
      section_burst[section] = burst_of_tag[tag_key(expected[position][63:58], expected[position][57:54], expected[position][53:50])];
      section_phase[section] = expected[position][66];
      while (position < EXPECTED_BEATS && !expected[position][64]) position++;
      position++;
      section_length[section] = position - section_start[section];
      if (position < EXPECTED_BEATS && !(&expected[position]) && !expected[position][65]) begin
        report_error($sformatf("expected.mem beat %0d follows a last beat without first", position));
        finish_run();
      end
    end
    if (position >= EXPECTED_BEATS) begin
      report_error("expected.mem has no end line of all F");
      finish_run();
    end
    foreach (waiting_by_burst[i]) waiting_by_burst[i] = 0;
    for (int s = 0; s < section_count; s++) begin
      axc_sections[expected[section_start[s]][63:58]].push_back(s);
      if (section_burst[s] >= 0) waiting_by_burst[section_burst[s]]++;
    end
    sections_waiting = section_count;

    // A flipped expected bit shows that the checker fails on a bad input.
    if (flip_expected >= 0 && flip_expected < position) expected[flip_expected][0] = ~expected[flip_expected][0];

    $display("case %s: %0d config writes, %0d table entries preloaded, %0d bursts, %0d control words, %0d sections in %0d beats, %0d register checks",
             case_dir, config_count, table_count, burst_count, control_count, section_count, position, register_count);
  endtask

  function automatic bit drained_before(int burst);
    for (int b = 0; b < burst; b++) begin
      if (waiting_by_burst[b] != 0) return 0;
    end
    return 1;
  endfunction

  // INGRESS DRIVER
  // A burst's beats are offered back to back as in_ready allows. At the half point of a burst
  // flagged for an event the driver raises the event, and for a core reset it waits with valid
  // low until the sequence raises valid again together with the reset.
  typedef enum int {INGRESS_OFF, INGRESS_NEXT, INGRESS_DRAIN, INGRESS_IDLE, INGRESS_SEND, INGRESS_PAUSE, INGRESS_DONE} ingress_state_t;

  bit ingress_go = 0;
  bit offer_closed = 0;                     // offer noise to ports that must refuse it
  ingress_state_t ingress_state = INGRESS_OFF;
  int ingress_burst = 0;
  int ingress_beat = 0;
  int ingress_idle = 0;
  int bursts_started = 0;
  int ingress_events = 0;
  int ingress_event_burst = 0;
  int ingress_resumes = 0;
  int resume_requests = 0;
  longint ingress_period_end [2] = '{0, 0};
  int control_index = 0;

  always @(posedge clk) begin : ingress_driver
    ingress_state_t state;
    int burst;
    int beat;
    int idle;
    int started;
    int count;
    int half;

    state = ingress_state;
    burst = ingress_burst;
    beat = ingress_beat;
    idle = ingress_idle;
    started = bursts_started;

    // ACCEPTED BEAT
    if (in_valid && in_ready && state == INGRESS_SEND) begin
      count = bursts[burst][79:64];
      half = (count / 2 > 0) ? count / 2 : 1;
      if (beat == count - 1) begin
        ingress_period_end[(period_marker >= 0 && burst >= period_marker) ? 1 : 0] <= cycle;
        if (bursts[burst][FLAG_TABLE_BUSY]) begin
          ingress_events <= ingress_events + 1;
          ingress_event_burst <= burst;
        end
        burst = burst + 1;
        state = INGRESS_NEXT;
      end else begin
        beat = beat + 1;
        if (beat == half && (bursts[burst][FLAG_CORE_RESET] || bursts[burst][FLAG_CORE_RESET_RING]
                             || bursts[burst][FLAG_RING_RESET] || bursts[burst][FLAG_RING_RESET_WAIT])) begin
          ingress_events <= ingress_events + 1;
          ingress_event_burst <= burst;
          if (bursts[burst][FLAG_CORE_RESET] || bursts[burst][FLAG_CORE_RESET_RING]) state = INGRESS_PAUSE;
        end
      end
    end

    // STEPS
    if (state == INGRESS_OFF && ingress_go && control_index >= gate0_count) state = INGRESS_NEXT;
    if (state == INGRESS_NEXT) begin
      if (burst >= burst_count) begin
        state = INGRESS_DONE;
      end else begin
        idle = bursts[burst][31:16];
        state = bursts[burst][FLAG_DRAIN] ? INGRESS_DRAIN : INGRESS_IDLE;
      end
    end
    if (state == INGRESS_DRAIN && drained_before(burst)) state = INGRESS_IDLE;
    if (state == INGRESS_IDLE) begin
      if (idle == 0) begin
        state = INGRESS_SEND;
        beat = 0;
        started = started + 1;
      end else begin
        idle = idle - 1;
      end
    end
    if (state == INGRESS_PAUSE && resume_requests != ingress_resumes) begin
      ingress_resumes <= resume_requests;
      state = INGRESS_SEND;
    end

    // DRIVE
    if (state == INGRESS_SEND) begin
      in_valid <= 1'b1;
      in_data <= waves[bursts[burst][63:32] + beat];
      in_axc <= bursts[burst][93:88];
      in_sf <= bursts[burst][87:84];
      in_sym <= bursts[burst][83:80];
      in_last <= (beat == bursts[burst][79:64] - 1);
    end else begin
      in_valid <= offer_closed;
      in_data <= {noise, ~noise};
      in_axc <= noise[5:0];
      in_sf <= noise[9:6];
      in_sym <= noise[13:10];
      in_last <= noise[14];
    end

    ingress_state <= state;
    ingress_burst <= burst;
    ingress_beat <= beat;
    ingress_idle <= idle;
    bursts_started <= started;
  end

  // CONTROL DRIVER
  // A word waits until the ingress driver has started the burst named in its line (counted from
  // one), and words that name no burst are sent before the first burst. A word marked to hold
  // also waits for the core reset event to release it.
  bit control_go = 0;
  bit hold_released = 0;

  always @(posedge clk) begin : control_driver
    int index;
    int gate;

    index = control_index;
    if (ctl_valid && ctl_ready && control_go) index = index + 1;
    gate = (index < control_count) ? control[index][63:48] : 0;
    if (control_go && index < control_count && (gate == 0 || bursts_started >= gate)
        && (!control[index][CONTROL_HOLD] || hold_released)) begin
      ctl_valid <= 1'b1;
      ctl_data <= control[index][31:0];
      ctl_first <= control[index][33];
      ctl_last <= control[index][32];
    end else begin
      ctl_valid <= offer_closed && !control_go;
      ctl_data <= noise;
      ctl_first <= noise[3];
      ctl_last <= noise[7];
    end
    control_index <= index;
  end

  // EGRESS MONITOR
  // Sections are checked against the head of their AxC's queue, so tiles may interleave freely
  // but one AxC's sections must keep their order. A core reset may lose the sections of phase 0
  // whose bursts started before it, so those that have not fully arrived are dropped, including
  // a section cut in the middle.
  int current_section = -1;
  int current_beat = 0;
  bit skip_section = 0;
  int skip_period = -1;                    // period of a failed section, for its last beat
  bit stall_pending = 0;
  logic [65:0] stall_beat;
  bit reset_seen = 0;
  longint last_egress_cycle = 0;
  longint period_last_beat [2] = '{0, 0};
  int sections_lost = 0;
  int egress_sections = 0;
  longint egress_stalls = 0;
  logic [31:0] ready_state = 32'h1;
  int ready_hold = 0;

  function automatic string header_text(logic [63:0] header);
    return $sformatf("AxC %0d sf %0d sym %0d kind %0d id 0x%03h prb %0d+%0d", header[63:58], header[57:54],
                     header[53:50], header[49:48], header[47:36], header[35:29], header[28:22]);
  endfunction

  function automatic void lose_sections_at_reset();
    int kept [$];
    for (int a = 0; a < 64; a++) begin
      kept.delete();
      foreach (axc_sections[a][i]) begin
        if (!section_phase[axc_sections[a][i]] && section_burst[axc_sections[a][i]] <= ingress_burst) begin
          if (section_burst[axc_sections[a][i]] >= 0) waiting_by_burst[section_burst[axc_sections[a][i]]]--;
          sections_waiting--;
          sections_lost++;
        end else begin
          kept.push_back(axc_sections[a][i]);
        end
      end
      axc_sections[a] = kept;
    end
  endfunction

  function automatic void finish_section(int section);
    sections_waiting--;
    if (section_burst[section] >= 0) begin
      waiting_by_burst[section_burst[section]]--;
      period_last_beat[(period_marker >= 0 && section_burst[section] >= period_marker) ? 1 : 0] = cycle;
    end
  endfunction

  always @(posedge clk) begin : egress_monitor
    logic [71:0] want;
    int axc;

    if (!rst_n) begin
      if (!reset_seen) begin
        if (current_section >= 0) begin
          if (section_burst[current_section] >= 0) waiting_by_burst[section_burst[current_section]]--;
          sections_waiting--;
          sections_lost++;
          $display("note at cycle %0d: section %s cut by the core reset after %0d beats", cycle,
                   header_text(expected[section_start[current_section]][63:0]), current_beat);
          if (section_phase[current_section]) report_error("the core reset cut a section of phase 1");
        end
        current_section = -1;
        skip_section = 0;
        if (ingress_go) lose_sections_at_reset();
        if (ingress_go) $display("note at cycle %0d: core reset, %0d sections lost so far", cycle, sections_lost);
      end
      reset_seen = 1;
      stall_pending = 0;
    end else begin
      reset_seen = 0;

      // HELD BEAT
      if (stall_pending && (!eg_valid || {eg_first, eg_last, eg_data} != stall_beat)) begin
        report_error("eg_valid fell or eg_data changed while eg_ready was low");
      end
      stall_pending = eg_valid && !eg_ready;
      if (stall_pending) egress_stalls++;
      stall_beat = {eg_first, eg_last, eg_data};

      // ACCEPTED BEAT
      if (eg_valid && eg_ready) begin
        last_egress_cycle = cycle;
        if (eg_first) begin
          egress_sections++;
          if (current_section >= 0) report_error($sformatf("header %s arrived inside a section", header_text(eg_data)));
          current_section = -1;
          skip_section = 0;
          skip_period = -1;
          axc = eg_data[63:58];
          if (axc_sections[axc].size() == 0) begin
            report_error($sformatf("unexpected section %s", header_text(eg_data)));
            skip_section = 1;
          end else begin
            current_section = axc_sections[axc].pop_front();
            current_beat = 0;
          end
        end else if (current_section < 0 && !skip_section) begin
          report_error($sformatf("beat 0x%016h outside a section", eg_data));
          skip_section = 1;
        end
        if (current_section >= 0) begin
          want = expected[section_start[current_section] + current_beat];
          if (want[65:0] != {eg_first, eg_last, eg_data}) begin
            report_error($sformatf("section %s beat %0d: got first %0d last %0d data 0x%016h, expected first %0d last %0d data 0x%016h",
                                   header_text(expected[section_start[current_section]][63:0]), current_beat,
                                   eg_first, eg_last, eg_data, want[65], want[64], want[63:0]));
            sections_waiting--;
            skip_period = -1;
            if (section_burst[current_section] >= 0) begin
              waiting_by_burst[section_burst[current_section]]--;
              skip_period = (period_marker >= 0 && section_burst[current_section] >= period_marker) ? 1 : 0;
            end
            current_section = -1;
            skip_section = !eg_last;
            if (eg_last && skip_period >= 0) period_last_beat[skip_period] = cycle;
          end else if (current_beat == section_length[current_section] - 1) begin
            finish_section(current_section);
            current_section = -1;
          end else begin
            current_beat++;
          end
        end else if (eg_last) begin
          if (skip_section && skip_period >= 0) period_last_beat[skip_period] = cycle;
          skip_section = 0;
          skip_period = -1;
        end
      end
    end

    // READY
    // Backpressure holds eg_ready in runs of random length, with an occasional long stall. A slow
    // egress raises it in about one cycle in ten, so the tiles' output registers stay full.
    if (slow_ready) begin
      ready_state = ready_state ^ (ready_state << 13);
      ready_state = ready_state ^ (ready_state >> 17);
      ready_state = ready_state ^ (ready_state << 5);
      eg_ready <= ready_state[7:0] < 8'd26;
    end else if (random_ready) begin
      if (ready_hold == 0) begin
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        ready_hold = (ready_state[7:0] == 0) ? 400 : ready_state[11:8];
        eg_ready <= ready_state[12] && ready_state[7:0] != 0;
      end else begin
        ready_hold--;
      end
    end else begin
      eg_ready <= 1'b1;
    end
  end

  // CLOSED PORTS
  // From the fourth cycle after rst_n falls or mbist_mode rises, for three cycles after rst_n
  // rises and while mbist_mode stays high, no port may offer or accept a transfer. The first
  // cycles belong to the synchronizers.
  int quiet_left = 0;
  int reset_low_cycles = 0;
  int mbist_high_cycles = 0;
  bit closed_reported = 0;

  always @(posedge clk) begin : closed_port_check
    bit closed;

    closed = powered_up && ((!rst_n && reset_low_cycles >= RESET_CLOSE_CYCLES) || (rst_n && quiet_left > 0)
                            || mbist_high_cycles >= RESET_CLOSE_CYCLES);
    if (!rst_n) reset_low_cycles <= reset_low_cycles + 1;
    else reset_low_cycles <= 0;
    if (mbist_mode) mbist_high_cycles <= mbist_high_cycles + 1;
    else mbist_high_cycles <= 0;
    if (!closed) closed_reported = 0;
    if (closed && !closed_reported && (in_ready || ctl_ready || eg_valid)) begin
      closed_reported = 1;
      report_error($sformatf("ports not closed: in_ready %0d ctl_ready %0d eg_valid %0d (rst_n %0d, %0d quiet cycles left, mbist_mode %0d)",
                             in_ready, ctl_ready, eg_valid, rst_n, quiet_left, mbist_mode));
    end
    if (!rst_n) quiet_left <= RESET_QUIET_CYCLES;
    else if (quiet_left > 0) quiet_left <= quiet_left - 1;
  end

  // RING RESPONSES
  logic [55:0] responses [$];
  logic [55:0] response_shift;
  int response_bytes = 0;
  bit ring_waiting = 0;

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n || !powered_up) begin
      response_bytes = 0;
    end else if (ring_out_frame) begin
      response_shift = {response_shift[47:0], ring_out_data};
      response_bytes++;
      if (response_bytes == 7) begin
        if (!ring_waiting) report_error($sformatf("ring response 0x%014h without a request", response_shift));
        responses.push_back(response_shift);
        response_bytes = 0;
      end
    end else if (response_bytes != 0) begin
      report_error($sformatf("ring response frame of %0d bytes", response_bytes));
      response_bytes = 0;
    end
  end

  // RING HOST
  localparam int RING_TIMEOUT = 1000;

  function automatic logic [55:0] ring_request(bit write, bit broadcast, logic [3:0] node, logic [15:0] address,
                                               logic [31:0] data);
    return {write, broadcast, 2'b00, node, address, write ? data : 32'h0};
  endfunction

  // Inputs driven from these sequences change on the falling edge of their clock, away from the
  // edge at which the design samples them.
  task automatic ring_send(logic [55:0] request, int first_byte, int byte_count);
    for (int i = first_byte; i < first_byte + byte_count; i++) begin
      @(negedge ring_clk);
      ring_in_frame <= 1'b1;
      ring_in_data <= request[55 - 8 * i -: 8];
    end
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data <= noise[23:16];
  endtask

  bit ring_answered = 0;

  task automatic ring_await(logic [55:0] request, output logic [1:0] status, output logic [31:0] data, input string what = "");
    logic [55:0] response;
    int waited;

    waited = 0;
    while (responses.size() == 0 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_waiting = 0;
    ring_answered = responses.size() != 0;
    if (!ring_answered) begin
      report_error($sformatf("no ring response to request 0x%014h%s", request, what));
      status = STATUS_BAD_ADDRESS;
      data = '0;
      return;
    end
    response = responses.pop_front();
    status = response[53:52];
    data = response[31:0];
    if (response[55:54] != request[55:54] || response[51:48] != request[51:48] || response[47:32] != request[47:32]) begin
      report_error($sformatf("ring response 0x%014h does not echo request 0x%014h", response, request));
    end
    if ((request[55] || status != STATUS_OK) && data != 0) begin
      report_error($sformatf("ring response 0x%014h to request 0x%014h carries data", response, request));
    end
  endtask

  task automatic ring_access(bit write, bit broadcast, logic [3:0] node, logic [15:0] address, logic [31:0] write_data,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [55:0] request;

    request = ring_request(write, broadcast, node, address, write_data);
    ring_waiting = 1;
    ring_send(request, 0, 7);
    ring_idle();
    ring_await(request, status, read_data);
  endtask

  task automatic ring_expect(bit write, bit broadcast, logic [3:0] node, logic [15:0] address, logic [31:0] write_data,
                             logic [1:0] want_status, logic [31:0] want_data, logic [31:0] data_mask = 32'hFFFF_FFFF);
    logic [1:0] status;
    logic [31:0] data;

    ring_access(write, broadcast, node, address, write_data, status, data);
    if (status != want_status || (!write && ((data ^ want_data) & data_mask) != 0)) begin
      report_error($sformatf("ring %s node %0d address 0x%03h%s: got %s 0x%08h, expected %s 0x%08h",
                             write ? "write" : "read", node, address, broadcast ? " broadcast" : "",
                             status_name(status), data, status_name(want_status), want_data & data_mask));
    end
  endtask

  task automatic ring_read(logic [3:0] node, logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;

    ring_access(0, 0, node, address, 0, status, data);
    if (status != STATUS_OK) report_error($sformatf("ring read node %0d address 0x%03h answered %s", node, address, status_name(status)));
  endtask

  // Waits long enough for any late or duplicated response to show up in the monitor.
  task automatic ring_quiet(int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
    if (responses.size() != 0) begin
      report_error($sformatf("%0d ring responses more than requested", responses.size()));
      responses.delete();
    end
  endtask

  // RESETS
  task automatic power_up();
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    if (table_count == 256) ulsc_fault_pkg::preload_table();
    repeat (15) @(posedge clk);
    powered_up = 1;
  endtask

  // mbist_mode is a static pin, so it changes only inside a core reset.
  task automatic core_reset(int cycles, bit mode);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    mbist_mode <= mode;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (RESET_QUIET_CYCLES + 2) @(posedge clk);
  endtask

  // A ring request sent whole inside a core reset must be answered CORE_RESET while the reset
  // holds, and a request whose first byte follows the release in the next ring_clk cycle must be
  // served.
  task automatic core_reset_with_ring();
    logic [55:0] request;
    logic [1:0] status;
    logic [31:0] data;
    longint reset_cycle;

    @(negedge clk);
    rst_n <= 1'b0;
    resume_requests <= resume_requests + 1;
    reset_cycle = cycle;
    repeat (4) @(posedge ring_clk);
    ring_access(0, 0, 4'd8, TILE_ID, 0, status, data);
    if (ring_answered && status != STATUS_CORE_RESET) report_error($sformatf("ring read inside a core reset answered %s", status_name(status)));
    while (cycle < reset_cycle + CORE_RESET_CYCLES) @(posedge clk);
    $display("note at cycle %0d: core reset of %0d cycles ends", cycle, cycle - reset_cycle);
    request = ring_request(0, 0, 4'd0, SPINE_ID, 0);
    ring_waiting = 1;
    @(negedge ring_clk);
    rst_n <= 1'b1;
    ring_in_frame <= 1'b1;
    ring_in_data <= request[55:48];
    ring_send(request, 1, 6);
    ring_idle();
    ring_await(request, status, data, " sent in the first ring_clk cycle after a core reset");
    if (ring_answered && (status != STATUS_OK || data != SPINE_ID_VALUE)) begin
      report_error($sformatf("ring read in the first cycle after a core reset: got %s 0x%08h", status_name(status), data));
    end
  endtask

  // The shortest legal core reset arrives right after the last byte of a request that the core
  // has not answered yet, so the request must end with CORE_RESET.
  task automatic short_core_reset_behind_ring(bit resume_ingress);
    logic [55:0] request;
    logic [1:0] status;
    logic [31:0] data;

    request = ring_request(0, 0, 4'd8, TILE_ID, 0);
    ring_waiting = 1;
    ring_send(request, 0, 7);
    @(negedge ring_clk);
    ring_in_frame <= 1'b0;
    rst_n <= 1'b0;
    if (resume_ingress) resume_requests <= resume_requests + 1;
    repeat (SHORT_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    ring_await(request, status, data, " cut by the shortest core reset");
    if (ring_answered && status != STATUS_CORE_RESET) report_error($sformatf("ring read cut by a %0d-cycle core reset answered %s", SHORT_RESET_CYCLES, status_name(status)));
    ring_expect(0, 0, 4'd0, SPINE_ID, 0, STATUS_OK, SPINE_ID_VALUE);
  endtask

  // A ring reset drops the access in progress without a response. A request whose first byte
  // comes in the first ring_clk cycle after the release meets the receiver still held by the
  // reset synchronizer and must be dropped without a response. After a second ring reset, a
  // request whose first byte is sampled on the fourth rising edge after the release must be served.
  task automatic ring_reset_in_access(bit inside_frame);
    logic [55:0] request;
    logic [1:0] status;
    logic [31:0] data;

    request = ring_request(0, 0, 4'd8, TILE_ID, 0);
    ring_waiting = 1;
    ring_send(request, 0, inside_frame ? 3 : 7);
    @(negedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_rst_n <= 1'b0;
    ring_waiting = 0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    request = ring_request(0, 0, 4'd0, SPINE_ID, 0);
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_in_frame <= 1'b1;
    ring_in_data <= request[55:48];
    ring_send(request, 1, 6);
    ring_idle();
    ring_quiet(200);

    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (RING_FIRST_SERVED_EDGE - 1) @(negedge ring_clk);
    ring_waiting = 1;
    ring_send(request, 0, 7);
    ring_idle();
    ring_await(request, status, data, " sampled on the fourth ring_clk edge after a ring reset");
    if (ring_answered && (status != STATUS_OK || data != SPINE_ID_VALUE)) begin
      report_error($sformatf("ring read on the fourth edge after a ring reset: got %s 0x%08h", status_name(status), data));
    end
    ring_quiet(200);
  endtask

  // A TABLE_DATA write while the tile's engine runs a job is refused with BUSY and leaves the
  // table and TABLE_ADDR alone. The tile has just taken a whole burst, so its engine holds that
  // job or an earlier one for thousands of cycles. After a preload the write aims at entry 0,
  // which the transforms read, so a write that was done shows in the tile's sections.
  task automatic table_write_while_busy(logic [3:0] node);
    logic [31:0] address_before;
    logic [31:0] address_after;

    ring_read(node, TILE_TABLE_ADDR, address_before);
    ring_expect(1, 0, node, TILE_TABLE_DATA, 32'h5A5A_A5A5, STATUS_BUSY, 0);
    ring_read(node, TILE_TABLE_ADDR, address_after);
    if (address_after != address_before) begin
      report_error($sformatf("TABLE_ADDR of node %0d went from 0x%02h to 0x%02h with a refused table write", node,
                             address_before, address_after));
    end
  endtask

  // EVENTS
  int events_served = 0;

  // The words held for a core reset go out after the short reset, and the long reset falls in
  // the cycle after the port first holds one of them back, which an open port does only while
  // its skid register is full. Words of the message then wait in the port, the pair station and
  // the tile's decoder as the reset takes effect.
  localparam int HOLD_WAIT_LIMIT = 2000;

  task automatic release_held_words();
    int waited;

    if (control_index >= control_count || !control[control_index][CONTROL_HOLD]) return;
    hold_released = 1;
    waited = 0;
    while (!(ctl_valid && !ctl_ready) && waited < HOLD_WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (ctl_valid && !ctl_ready) begin
      $display("note at cycle %0d: control word %0d held back by the port as the core reset falls", cycle, control_index);
    end else begin
      report_error("the control port never held back a word before the core reset");
    end
  endtask

  // The control words up to the flagged burst go before a core reset. The long reset waits for
  // an egress section to be under way, so that it cuts one, and follows the shortest reset
  // behind a waiting ring access. The ingress driver raises valid again with the last reset.
  task automatic serve_event();
    logic [95:0] line;
    int waited;
    int words_before;

    line = bursts[ingress_event_burst];
    events_served++;
    if (line[FLAG_CORE_RESET] || line[FLAG_CORE_RESET_RING]) begin
      words_before = 0;
      while (words_before < control_count && control[words_before][63:48] <= ingress_event_burst + 1
             && !control[words_before][CONTROL_HOLD]) words_before++;
      while (control_index < words_before) @(posedge clk);
    end
    if (line[FLAG_CORE_RESET]) begin
      waited = 0;
      while (current_section < 0 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      $display("note at cycle %0d: core resets in burst %0d, %s", cycle, ingress_event_burst,
               current_section >= 0 ? "inside an egress section" : "with egress idle");
      short_core_reset_behind_ring(0);
      release_held_words();
      core_reset_with_ring();
    end else if (line[FLAG_CORE_RESET_RING]) begin
      $display("note at cycle %0d: short core reset behind a ring access in burst %0d", cycle, ingress_event_burst);
      short_core_reset_behind_ring(1);
    end
    if (line[FLAG_RING_RESET]) begin
      $display("note at cycle %0d: ring reset inside a request frame in burst %0d", cycle, ingress_event_burst);
      ring_reset_in_access(1);
    end
    if (line[FLAG_RING_RESET_WAIT]) begin
      $display("note at cycle %0d: ring reset while a response is awaited in burst %0d", cycle, ingress_event_burst);
      ring_reset_in_access(0);
    end
    if (line[FLAG_TABLE_BUSY]) begin
      $display("note at cycle %0d: table write to a running tile after burst %0d", cycle, ingress_event_burst);
      table_write_while_busy(4'(line[93:88] % 8 + 1));
    end
  endtask

  // TRAFFIC
  localparam int EGRESS_IDLE_LIMIT = 40000;
  localparam int SETTLE_CYCLES = 500;

  // Control words may start with the table writes, which nothing on the control port touches.
  // Every earlier write (the carriers) is done by then.
  task automatic write_config();
    for (int i = 0; i < config_count; i++) begin
      if (config_lines[i][51:48] != 0 && config_lines[i][47:32] inside {TILE_TABLE_ADDR, TILE_TABLE_DATA}) control_go = 1;
      ring_expect(1, config_lines[i][52], config_lines[i][51:48], config_lines[i][47:32], config_lines[i][31:0], STATUS_OK, 0);
    end
  endtask

  task automatic check_registers();
    logic [31:0] data;

    for (int i = 0; i < register_count; i++) begin
      ring_read(register_lines[i][51:48], register_lines[i][47:32], data);
      if (register_lines[i][55:52] == 1) begin
        $display("register node %0d address 0x%03h reads 0x%08h", register_lines[i][51:48], register_lines[i][47:32], data);
      end else if (data != register_lines[i][31:0]) begin
        report_error($sformatf("register node %0d address 0x%03h reads 0x%08h, expected 0x%08h",
                               register_lines[i][51:48], register_lines[i][47:32], data, register_lines[i][31:0]));
      end
    end
  endtask

  task automatic report_missing();
    int shown;

    shown = 0;
    for (int a = 0; a < 64; a++) begin
      if (axc_sections[a].size() != 0 && shown < 8) begin
        report_error($sformatf("%0d sections of AxC %0d missing, first %s", axc_sections[a].size(), a,
                               header_text(expected[section_start[axc_sections[a][0]]][63:0])));
        shown++;
      end
    end
  endtask

  task automatic run_traffic();
    longint inputs_done_cycle;

    write_config();
    $display("note at cycle %0d: configuration written", cycle);
    control_go = 1;
    ingress_go = 1;
    inputs_done_cycle = -1;
    while (!(ingress_state == INGRESS_DONE && control_index >= control_count && sections_waiting == 0)) begin
      @(posedge clk);
      if (events_served != ingress_events) serve_event();
      if (inputs_done_cycle < 0 && ingress_state == INGRESS_DONE && control_index >= control_count) inputs_done_cycle = cycle;
      if (inputs_done_cycle >= 0 && cycle - (last_egress_cycle > inputs_done_cycle ? last_egress_cycle : inputs_done_cycle) > EGRESS_IDLE_LIMIT) begin
        report_error($sformatf("egress idle for %0d cycles with %0d sections missing", EGRESS_IDLE_LIMIT, sections_waiting));
        report_missing();
        break;
      end
    end
    $display("note at cycle %0d: traffic done, %0d sections received, %0d lost to core resets, %0d egress stall cycles",
             cycle, egress_sections, sections_lost, egress_stalls);
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (current_section >= 0) report_error("a section is still unfinished at the end of the traffic");
    check_registers();

    // THROUGHPUT
    if (test_name == "workload") begin
      if (period_marker < 0) begin
        report_error("bursts.mem marks no second period");
      end else if (sections_waiting == 0 && sections_lost == 0 && egress_sections == section_count) begin
        $display("note: last egress beat of the periods at cycles %0d and %0d, last accepted burst beats at %0d and %0d",
                 period_last_beat[0], period_last_beat[1], ingress_period_end[0], ingress_period_end[1]);
        $display("FIGURE symbol_cycles %0d", period_last_beat[1] - period_last_beat[0]);
      end
    end
  endtask

  // RING CHECKS
  task automatic run_ring_checks();
    logic [31:0] data;
    logic [31:0] tile_id;
    logic [55:0] request;
    logic [1:0] status;

    // IDENTIFIERS
    ring_expect(0, 0, 4'd0, SPINE_ID, 0, STATUS_OK, SPINE_ID_VALUE);
    ring_read(4'd1, TILE_ID, tile_id);
    if (tile_id[31:8] != TILE_ID_BASE[31:8] || tile_id[7:0] < 1 || tile_id[7:0] > 3) report_error($sformatf("tile ID reads 0x%08h", tile_id));
    for (int t = 2; t <= 8; t++) ring_expect(0, 0, t[3:0], TILE_ID, 0, STATUS_OK, tile_id);

    // CARRIER
    for (int t = 1; t <= 8; t++) ring_expect(1, 0, t[3:0], TILE_CARRIER, 32'(t * 5 % 64), STATUS_OK, 0);
    for (int t = 1; t <= 8; t++) ring_expect(0, 0, t[3:0], TILE_CARRIER, 0, STATUS_OK, 32'(t * 5 % 64));

    // BROADCAST
    ring_expect(1, 1, 4'd1, TILE_CARRIER, 32'h15, STATUS_OK, 0);
    ring_quiet(300);
    for (int t = 1; t <= 8; t++) ring_expect(0, 0, t[3:0], TILE_CARRIER, 0, STATUS_OK, 32'h15);
    ring_expect(1, 1, 4'd1, TILE_TABLE_ADDR, 32'h2A, STATUS_OK, 0);
    ring_expect(1, 0, 4'd4, TILE_TABLE_DATA, 32'h0000_0000, STATUS_OK, 0);
    ring_expect(0, 0, 4'd4, TILE_TABLE_ADDR, 0, STATUS_OK, 32'h2B);
    ring_expect(0, 0, 4'd5, TILE_TABLE_ADDR, 0, STATUS_OK, 32'h2A);

    // COUNTERS CLEAR ON WRITE
    for (int address = 'h010; address <= 'h01C; address += 4) begin
      ring_expect(1, 0, 4'd0, 16'(address), 32'hFFFF_FFFF, STATUS_OK, 0);
      ring_expect(0, 0, 4'd0, 16'(address), 0, STATUS_OK, 0);
    end
    for (int t = 1; t <= 8; t += 7) begin
      for (int address = 'h010; address <= 'h02C; address += 4) begin
        ring_expect(1, 0, t[3:0], 16'(address), 32'h0000_0001, STATUS_OK, 0);
        ring_expect(0, 0, t[3:0], 16'(address), 0, STATUS_OK, 0);
      end
    end
    ring_expect(0, 0, 4'd3, TILE_STATUS, 0, STATUS_OK, 0);

    // BAD ADDRESSES
    ring_expect(0, 0, 4'd0, 16'h020, 0, STATUS_BAD_ADDRESS, 0);
    ring_expect(0, 0, 4'd0, 16'h100, 0, STATUS_BAD_ADDRESS, 0);
    ring_expect(0, 0, 4'd0, 16'hFFFC, 0, STATUS_BAD_ADDRESS, 0);
    ring_expect(0, 0, 4'd2, 16'h034, 0, STATUS_BAD_ADDRESS, 0);
    ring_expect(0, 0, 4'd8, 16'h0C0, 0, STATUS_BAD_ADDRESS, 0);
    ring_expect(0, 0, 4'd9, TILE_ID, 0, STATUS_BAD_ADDRESS, 0);
    ring_expect(0, 0, 4'd15, TILE_ID, 0, STATUS_BAD_ADDRESS, 0);
    ring_expect(1, 0, 4'd0, SPINE_MBIST_CTRL, 32'h1, STATUS_BUSY, 0);

    // REQUEST BEFORE RESPONSE
    // The second request follows the first after one idle ring cycle and must vanish.
    request = ring_request(0, 0, 4'd8, TILE_CARRIER, 0);
    ring_waiting = 1;
    ring_send(request, 0, 7);
    ring_idle();
    ring_send(ring_request(1, 0, 4'd8, TILE_CARRIER, 32'h3), 0, 7);
    ring_idle();
    ring_await(request, status, data);
    if (status != STATUS_OK || data != 32'h15) report_error($sformatf("first of two overlapping requests answered %s 0x%08h", status_name(status), data));
    ring_quiet(400);
    ring_expect(0, 0, 4'd8, TILE_CARRIER, 0, STATUS_OK, 32'h15);
  endtask

  // MBIST
  // Macro instance names inside a tile, by the specification's macro number.
  function automatic string macro_fragment(int tile, int macro);
    if (macro < 12) return $sformatf("u_tile%0d.u_buffers.u_buf[%0d].u_bank[%0d].u_sram.", tile, macro / 4, macro % 4);
    if (macro < 14) return $sformatf("u_tile%0d.u_weights.u_bank[%0d].u_sram.", tile, macro - 12);
    return $sformatf("u_tile%0d.u_table[%0d].u_sram.", tile, macro - 14);
  endfunction

  typedef struct {
    int tile;
    int macro;
    int address;
    int bit_index;
    bit value;
  } fault_t;

  fault_t faults [$];

  // March C- first reads 0 in ascending order, so the lowest stuck-at-one address fails first.
  // Without one, the ascending read of 1 meets the lowest stuck-at-zero address first.
  function automatic int first_failing_address(bit faulty, int tile, int macro);
    int first_one;
    int first_zero;
    first_one = -1;
    first_zero = -1;
    foreach (faults[f]) begin
      if (!faulty || faults[f].tile != tile || faults[f].macro != macro) continue;
      if (faults[f].value && (first_one < 0 || faults[f].address < first_one)) first_one = faults[f].address;
      if (!faults[f].value && (first_zero < 0 || faults[f].address < first_zero)) first_zero = faults[f].address;
    end
    return (first_one >= 0) ? first_one : first_zero;
  endfunction

  task automatic run_mbist(bit faulty, output int cycles);
    logic [31:0] data;
    logic [31:0] want_pass;
    logic [31:0] pass_word;
    logic [31:0] fail_word;
    string run_name;
    bit seen_running;
    int polls;
    int first_address;

    if (faulty) run_name = "faults";
    else run_name = "clean";
    ring_expect(1, 0, 4'd0, SPINE_MBIST_CTRL, 32'h1, STATUS_OK, 0);
    seen_running = 0;
    polls = 0;
    data = 0;
    while (!data[1] && polls < 400) begin
      ring_read(4'd0, SPINE_MBIST_STATUS, data);
      if (data[0]) seen_running = 1;
      polls++;
    end
    if (!data[1]) report_error("MBIST_STATUS never shows done");
    if (data[0]) report_error($sformatf("MBIST_STATUS 0x%08h shows running and done", data));
    if (!seen_running) report_error("MBIST_STATUS never showed running");
    ring_read(4'd0, SPINE_MBIST_CYCLES, data);
    cycles = data;
    if (cycles == 0 || cycles > MBIST_CYCLE_LIMIT) report_error($sformatf("MBIST took %0d cycles, limit %0d", cycles, MBIST_CYCLE_LIMIT));
    $display("MBIST %s cycles %0d limit %0d", run_name, cycles, MBIST_CYCLE_LIMIT);

    // PER-MACRO RESULTS
    // MBIST_PASS gives the verdict of all sixteen macros of a tile. MBIST_FAIL_ADDR is read for
    // every macro that fails or should fail, and for every macro of the first and last tile.
    // Each macro's result is printed as read.
    for (int t = 0; t < 8; t++) begin
      want_pass = 32'h1_FFFF;
      foreach (faults[f]) if (faulty && faults[f].tile == t) want_pass[faults[f].macro] = 1'b0;
      ring_read(4'(t + 1), TILE_MBIST_PASS, pass_word);
      if (((pass_word ^ want_pass) & 32'h1_FFFF) != 0) begin
        report_error($sformatf("ring read node %0d address 0x%03h: got OK 0x%08h, expected OK 0x%08h", t + 1,
                               TILE_MBIST_PASS, pass_word, want_pass));
      end
      for (int m = 0; m < 16; m++) begin
        first_address = first_failing_address(faulty, t, m);
        fail_word = 0;
        if (t == 0 || t == 7 || !want_pass[m] || !pass_word[m]) begin
          ring_read(4'(t + 1), 16'(TILE_MBIST_FAIL_ADDR + 4 * m), fail_word);
          if (first_address < 0 && fail_word[8]) begin
            report_error($sformatf("MBIST_FAIL_ADDR of tile %0d macro %0d reads 0x%08h for a macro without faults", t, m, fail_word));
          end
          if (first_address >= 0 && fail_word[8:0] != (9'h100 | 9'(first_address))) begin
            report_error($sformatf("MBIST_FAIL_ADDR of tile %0d macro %0d reads 0x%08h, expected failed at 0x%02h", t, m,
                                   fail_word, first_address));
          end
        end
        if (pass_word[m]) $display("MBIST %s tile %0d macro %0d pass", run_name, t, m);
        else $display("MBIST %s tile %0d macro %0d fail first 0x%02h", run_name, t, m, fail_word[7:0]);
      end
    end
  endtask

  task automatic run_mbist_test();
    int cycles;
    int match_count;

    // MODE LOW
    ring_expect(1, 0, 4'd0, SPINE_MBIST_CTRL, 32'h1, STATUS_BUSY, 0);

    // CLEAN RUN
    // The ports are offered traffic throughout, which they must refuse.
    core_reset(8, 1);
    offer_closed = 1;
    run_mbist(0, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);

    // FAULTY RUN
    // Stuck bits in macros of every kind. Two stuck-at-one bits in one macro check that the
    // first failing address is reported, which March C- meets first in its ascending element.
    // Macro 3 of tile 0 fails first at 0xB4, after that at 0xE0 and the lower 0x21.
    faults.push_back('{0, 5, 'h3A, 17, 1'b1});
    faults.push_back('{0, 3, 'h21, 44, 1'b0});
    faults.push_back('{0, 3, 'hB4, 7, 1'b1});
    faults.push_back('{0, 3, 'hE0, 61, 1'b1});
    faults.push_back('{2, 11, 'h00, 63, 1'b0});
    faults.push_back('{3, 13, 'h80, 100, 1'b0});
    faults.push_back('{5, 12, 'hC7, 0, 1'b1});
    faults.push_back('{6, 14, 'hFF, 31, 1'b1});
    faults.push_back('{7, 0, 'h20, 40, 1'b1});
    faults.push_back('{7, 0, 'h10, 2, 1'b1});
    faults.push_back('{7, 15, 'h55, 9, 1'b0});
    foreach (faults[f]) begin
      match_count = ulsc_fault_pkg::count_models(macro_fragment(faults[f].tile, faults[f].macro));
      if (match_count != 1) report_error($sformatf("fault target %s matches %0d macro models", macro_fragment(faults[f].tile, faults[f].macro), match_count));
      ulsc_fault_pkg::add_fault(macro_fragment(faults[f].tile, faults[f].macro), faults[f].address, faults[f].bit_index, faults[f].value);
    end
    core_reset(8, 1);
    run_mbist(1, cycles);

    // OTHER SPINE WRITES
    // With mbist_mode high, a write of 1 to a spine counter clears it and starts nothing.
    ring_expect(1, 0, 4'd0, 16'h010, 32'h1, STATUS_OK, 0);
    ring_expect(0, 0, 4'd0, SPINE_MBIST_STATUS, 0, STATUS_OK, 32'h2);

    // BACK TO FUNCTION
    ulsc_fault_pkg::clear_faults();
    offer_closed = 0;
    core_reset(8, 0);
    run_traffic();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = (test_name == "workload") ? 400000 : 250000;
    if (!$value$plusargs("flip_expected=%d", flip_expected)) flip_expected = -1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    case_dir = {case_root, "/", test_name};
    random_ready = (test_name == "backpressure");
    slow_ready = (test_name == "short_sections");
    ready_state = seed * 32'h9E37_79B9 | 32'h1;
    $display("test %s, clk period %0.4f ns, seed %0d", test_name, period_ns, seed);

    if (!(test_name inside {"workload", "mixed", "errors", "swap", "weights_one", "backpressure", "core_reset",
                            "ring_reset", "mbist", "ring", "short_sections",
                            "held_messages"})) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    load_case();
    power_up();

    case (test_name)
      "mbist": run_mbist_test();
      "ring": begin
        run_traffic();
        run_ring_checks();
      end
      default: run_traffic();
    endcase
    finish_run();
  end

endmodule
