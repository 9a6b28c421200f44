module deadline_tb #(
  parameter int LANES = 1
);

  localparam int EARLIEST = 2;            // the header goes after the last beat, the final word one cycle later
  localparam int LATEST = 40000;
  localparam int SECTION_PRBS = 2;
  localparam int SECTION_BEATS = 8;       // 1 + ceil(3.5 x 2)
  localparam int EXPECT_15 = (LANES == 1) ? 9356 : 4749;
  localparam int EXPECT_20 = (LANES == 1) ? 12429 : 6286;

  // REGISTER ADDRESSES
  localparam logic [15:0] ID         = 16'h0000;
  localparam logic [15:0] CARRIER    = 16'h0004;
  localparam logic [15:0] TABLE_ADDR = 16'h0008;
  localparam logic [15:0] TABLE_DATA = 16'h000C;
  localparam logic [15:0] BURST_OK   = 16'h0010;
  localparam logic [15:0] BURST_BAD  = 16'h0014;
  localparam logic [15:0] JOB_EMPTY  = 16'h0018;
  localparam logic [15:0] DESC_STALE = 16'h001C;
  localparam logic [15:0] DESC_BAD   = 16'h0020;
  localparam logic [15:0] SECTIONS   = 16'h002C;
  localparam logic [15:0] STATUS     = 16'h0030;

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

  ulsc_tile #(
    .LANES(LANES)
  ) dut (.*);

  always #1 clk = !clk;

  int          errors = 0;
  int          misses = 0;                // measured figures that differ from the expected ones
  logic [31:0] table_words [256];

  // PORT MONITOR
  // Edge k of clk is cycle k. Between edges k and k+1, cycle holds k + 1, the next edge.
  longint      cycle = 0;
  longint      last_beat_cycle = -1;
  longint      final_word_cycle = -1;
  int          egress_beats = 0;
  int          egress_sections = 0;
  logic [63:0] egress_header = '0;
  int          header_beat = 0;

  always @(posedge clk) begin
    if (din_valid && din_ready && din_last) begin
      last_beat_cycle = cycle;
    end
    if (dsc_valid && dsc_ready && dsc_last) begin
      final_word_cycle = cycle;
    end
    if (dout_valid && dout_ready) begin
      egress_beats++;
      if (dout_first) begin
        egress_header = dout_data;
        header_beat = egress_beats;
      end
      if (dout_last) begin
        egress_sections++;
      end
    end
    cycle = cycle + 1;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  // RING ACCESS
  // A frame of eight bytes with the status byte last. The tile takes hop count one, or any
  // broadcast write, and returns the frame two cycles behind.
  logic [7:0]  ring_bytes [$];

  always @(posedge clk) begin
    if (rng_out_frame) begin
      ring_bytes.push_back(rng_out_data);
    end
  end

  task automatic ring_access(input logic write, input logic broadcast, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] read_data);
    logic [7:0] request [8];
    int         waited;
    request = '{{write, broadcast, 6'd1}, address[15:8], address[7:0],
                data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    ring_bytes.delete();
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      rng_in_frame = 1'b1;
      rng_in_data = request[i];
    end
    @(negedge clk);
    rng_in_frame = 1'b0;
    rng_in_data = '0;
    waited = 0;
    while ((ring_bytes.size() < 8) && (waited < 20)) begin
      @(negedge clk);
      waited++;
    end
    if (ring_bytes.size() != 8) begin
      fail($sformatf("%0d ring response bytes for address %h", ring_bytes.size(), address));
      read_data = 'x;
      return;
    end
    read_data = {ring_bytes[3], ring_bytes[4], ring_bytes[5], ring_bytes[6]};
    if (ring_bytes[7][1:0] != 2'd0) begin
      fail($sformatf("ring status %0d at address %h", ring_bytes[7][1:0], address));
    end
  endtask

  task automatic ring_write(input logic broadcast, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, broadcast, address, data, ignored);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, 1'b0, address, '0, data);
  endtask

  // TABLES
  // The reference model's twiddle table, written over the ring as the host does at start-up.
  task automatic load_tables();
    string path;
    int    handle;
    int    count;
    logic [31:0] word;
    if (!$value$plusargs("tables=%s", path)) begin
      fail("no +tables file");
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ((count < 256) && ($fscanf(handle, "%h", word) == 1)) begin
      table_words[count] = word;
      count++;
    end
    $fclose(handle);
    if (count != 256) begin
      fail($sformatf("%s holds %0d table entries instead of 256", path, count));
      return;
    end
    ring_write(1'b1, TABLE_ADDR, 32'd0);
    for (int i = 0; i < 256; i++) begin
      ring_write(1'b1, TABLE_DATA, table_words[i]);
    end
    ring_read(TABLE_ADDR, word);
    if (word != 32'd0) begin
      fail($sformatf("TABLE_ADDR %0d after 256 entries", word));
    end
    for (int i = 0; i < 256; i++) begin
      if (dut.u_table[0].u_sram.u_ram.memory[i] != table_words[i]) begin
        fail($sformatf("lane table entry %0d holds %h want %h", i, dut.u_table[0].u_sram.u_ram.memory[i], table_words[i]));
        return;
      end
    end
  endtask

  // DRIVERS
  task automatic burst(input logic n1536, input int sf, input int sym);
    int prefix;
    int pairs;
    if (n1536) begin
      prefix = ((sym == 0) || (sym == 7)) ? 60 : 54;
      pairs = 768;
    end else begin
      prefix = ((sym == 0) || (sym == 7)) ? 80 : 72;
      pairs = 1024;
    end
    for (int i = 0; i < prefix + pairs; i++) begin
      int scale;
      scale = $urandom_range(0, 9);
      @(negedge clk);
      din_valid = 1'b1;
      din_data = {16'($signed(16'($urandom)) >>> scale), 16'($signed(16'($urandom)) >>> scale),
                  16'($signed(16'($urandom)) >>> scale), 16'($signed(16'($urandom)) >>> scale)};
      din_axc = 4'd0;
      din_sym = 4'(sym);
      din_sf = 4'(sf);
      din_last = i == prefix + pairs - 1;
      @(posedge clk);
      while (!din_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    din_valid = 1'b0;
    din_last = 1'b0;
  endtask

  // The final word is offered for the edge delay cycles after the last beat, and the header
  // for the edge before, so on an open port the final word is accepted exactly then.
  task automatic final_section(input int sf, input int sym, input int delay);
    logic [31:0] words [2];
    words[0] = (32'd1 << 28) | (32'(sf) << 18) | (32'(sym) << 14) | (32'd1 << 12) | (32'd1 << 11);
    words[1] = (32'd77 << 20) | (32'd10 << 13) | (32'(SECTION_PRBS) << 6);
    wait (last_beat_cycle >= 0);
    for (int w = 0; w < 2; w++) begin
      @(negedge clk);
      while (cycle < last_beat_cycle + longint'(delay) - 1 + longint'(w)) begin
        @(negedge clk);
      end
      dsc_valid = 1'b1;
      dsc_first = w == 0;
      dsc_last = w == 1;
      dsc_data = words[w];
      @(posedge clk);
      while (!dsc_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    dsc_valid = 1'b0;
    dsc_first = 1'b0;
    dsc_last = 1'b0;
  endtask

  // TRIAL
  // One job on a tile just out of reset: its burst, then its only descriptor, marked final,
  // accepted delay cycles after the last beat. The job ran if its section came out, and was
  // late if it was released empty. Anything else is an error.
  task automatic trial(input logic n1536, input int delay, output logic in_time, output logic valid);
    logic [31:0] word;
    logic [31:0] counts [5];
    int          polls;
    longint      measured;
    valid = 1'b0;
    in_time = 1'b0;

    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    ring_write(1'b0, CARRIER, {31'd0, n1536});
    ring_read(CARRIER, word);
    if (word != {31'd0, n1536}) begin
      fail($sformatf("CARRIER reads %h", word));
      return;
    end
    ring_read(STATUS, word);
    if (word != 32'd0) begin
      fail($sformatf("STATUS %h before the burst", word));
      return;
    end

    last_beat_cycle = -1;
    final_word_cycle = -1;
    egress_beats = 0;
    egress_sections = 0;
    fork
      burst(n1536, 0, 0);
      final_section(0, 0, delay);
    join
    measured = final_word_cycle - last_beat_cycle;
    if (measured != longint'(delay)) begin
      fail($sformatf("final word accepted %0d cycles after the last beat instead of %0d", measured, delay));
      return;
    end

    repeat (10) @(posedge clk);
    polls = 0;
    word = 32'd1;
    while ((word != 32'd0) && (polls < 10000)) begin
      ring_read(STATUS, word);
      polls++;
    end
    if (word != 32'd0) begin
      fail($sformatf("STATUS %h long after the burst", word));
      return;
    end
    repeat (200) @(posedge clk);
    ring_read(BURST_OK, counts[0]);
    ring_read(BURST_BAD, counts[1]);
    ring_read(JOB_EMPTY, counts[2]);
    ring_read(DESC_BAD, counts[3]);
    ring_read(SECTIONS, counts[4]);
    if ((counts[0] != 32'd1) || (counts[1] != 32'd0) || (counts[3] != 32'd0)) begin
      fail($sformatf("BURST_OK %0d BURST_BAD %0d DESC_BAD %0d at delay %0d", counts[0], counts[1], counts[3], delay));
      return;
    end

    if ((counts[2] == 32'd0) && (counts[4] == 32'd1) && (egress_sections == 1) && (egress_beats == SECTION_BEATS)) begin
      if ((header_beat != 1) || (egress_header[63:22] != {6'd0, 4'd0, 4'd0, 2'd1, 12'd77, 7'd10, 7'(SECTION_PRBS)})) begin
        fail($sformatf("section header %h at delay %0d", egress_header, delay));
        return;
      end
      in_time = 1'b1;
      valid = 1'b1;
    end else if ((counts[2] == 32'd1) && (counts[4] == 32'd0) && (egress_beats == 0)) begin
      in_time = 1'b0;
      valid = 1'b1;
    end else begin
      fail($sformatf("delay %0d: JOB_EMPTY %0d SECTIONS %0d, %0d egress beats in %0d sections",
                     delay, counts[2], counts[4], egress_beats, egress_sections));
    end
  endtask

  // SEARCH
  // The largest delay in time, with the bounds tried first. Every trial starts from reset.
  task automatic measure(input logic n1536, input string name, input int expected);
    int     low;
    int     high;
    logic   in_time;
    logic   valid;
    low = EARLIEST;
    high = LATEST;
    trial(n1536, low, in_time, valid);
    if (!valid || !in_time) begin
      fail($sformatf("deadline LANES=%0d %s: the job does not run at delay %0d", LANES, name, low));
      return;
    end
    trial(n1536, high, in_time, valid);
    if (!valid || in_time) begin
      fail($sformatf("deadline LANES=%0d %s: the job still runs at delay %0d", LANES, name, high));
      return;
    end
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      trial(n1536, middle, in_time, valid);
      if (!valid) begin
        return;
      end
      if (in_time) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    $display("deadline LANES=%0d %s: in time at %0d, late at %0d", LANES, name, low, high);
    if ((low != expected) || (high != expected + 1)) begin
      $display("BENCH FAIL deadline LANES=%0d %s: expected in time at %0d, late at %0d", LANES, name, expected, expected + 1);
      misses++;
    end
  endtask

  // SCENARIO
  initial begin
    logic [31:0] word;
    int          expect_15;
    int          expect_20;
    if (!$value$plusargs("expect_15=%d", expect_15)) begin
      expect_15 = EXPECT_15;
    end
    if (!$value$plusargs("expect_20=%d", expect_20)) begin
      expect_20 = EXPECT_20;
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    ring_read(ID, word);
    if (word != 32'h54494C00 + LANES) begin
      fail($sformatf("ID %h, want %0d lanes", word, LANES));
    end
    load_tables();

    if (errors == 0) begin
      measure(1'b1, "15MHz", expect_15);
    end
    if (errors == 0) begin
      measure(1'b0, "20MHz", expect_20);
    end

    if ((errors == 0) && (misses == 0)) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors, %0d figures differ", errors, misses);
    end
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
