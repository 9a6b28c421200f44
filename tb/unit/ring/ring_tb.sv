// Unit bench of the register ring: bridge, master, MBIST controller and eight tile nodes.
`timescale 1ps / 1ps
module ring_tb;

  localparam logic [1:0] OK          = 2'd0;
  localparam logic [1:0] CORE_RESET  = 2'd1;
  localparam logic [1:0] BUSY        = 2'd2;
  localparam logic [1:0] BAD_ADDRESS = 2'd3;

  // CLOCKS
  // The core runs at 888.9 ps and the ring at 4 ns, with no common phase.
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  initial begin
    #1310;
    forever begin
      #2000 ring_clk = !ring_clk;
    end
  end

  // PINS
  logic        rst_n;
  logic        ring_rst_n;
  logic        mbist_mode;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  // RESETS
  logic        core_rst_n;
  logic        ring_rst_sync_n;
  logic        core_rst_ring_n;
  logic        ring_rst_core_n;
  logic [3:0]  pair_rst_n;

  reset_sync u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .core_rst_ring_n (core_rst_ring_n),
    .ring_rst_core_n (ring_rst_core_n)
  );

  // one registered reset copy for each tile pair
  always_ff @(posedge clk) begin
    pair_rst_n <= {4{core_rst_n}};
  end

  // BRIDGE, MASTER, MBIST CONTROLLER
  logic        req_valid;
  logic        req_write;
  logic        req_broadcast;
  logic [3:0]  req_node;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [1:0]  rsp_status;
  logic [31:0] rsp_rdata;
  logic        mbist_start;
  logic        mbist_running;
  logic        mbist_done;
  logic [15:0] mbist_cycles;
  logic [7:0]  bist_start;
  logic [7:0]  bist_done;
  logic        ev_bad_tag;
  logic        ev_ctl_bad;
  logic        ev_burst;
  logic        ev_section;

  ring_bridge u_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .core_rst_ring_n (core_rst_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_broadcast   (req_broadcast),
    .req_node        (req_node),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_status      (rsp_status),
    .rsp_rdata       (rsp_rdata)
  );

  logic [7:0]  master_out_data;
  logic        master_out_frame;
  logic [7:0]  master_in_data;
  logic        master_in_frame;

  ring_master u_master (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_broadcast (req_broadcast),
    .req_node      (req_node),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_status    (rsp_status),
    .rsp_rdata     (rsp_rdata),
    .rng_out_data  (master_out_data),
    .rng_out_frame (master_out_frame),
    .rng_in_data   (master_in_data),
    .rng_in_frame  (master_in_frame),
    .mbist_mode    (mbist_mode),
    .mbist_start   (mbist_start),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_cycles  (mbist_cycles),
    .ev_bad_tag    (ev_bad_tag),
    .ev_ctl_bad    (ev_ctl_bad),
    .ev_burst      (ev_burst),
    .ev_section    (ev_section)
  );

  mbist_ctrl u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (mbist_start),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .running    (mbist_running),
    .done       (mbist_done),
    .cycles     (mbist_cycles)
  );

  // TILE NODES
  // Ring order: master, tile 0 to 7 with a station between pairs, three stations back.
  logic [7:0]   node_in_data   [8];
  logic         node_in_frame  [8];
  logic [7:0]   node_out_data  [8];
  logic         node_out_frame [8];
  logic [7:0]   ev_tile        [8];
  logic         engine_busy    [8];
  logic [2:0]   buffers_busy   [8];
  logic [8:0]   carrier        [8];
  logic         tbl_wr_en      [8];
  logic [7:0]   tbl_wr_addr    [8];
  logic [31:0]  tbl_wr_data    [8];
  logic         tile_done      [8];
  logic [15:0]  tile_pass      [8];
  logic [143:0] tile_fail_addr [8];
  logic [7:0]   station_data   [6];
  logic         station_frame  [6];
  logic         ring_broken;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    tile_ring_node #(.LANES(2)) u_node (
      .clk              (clk),
      .rst_n            (pair_rst_n[t/2]),
      .rng_in_data      (node_in_data[t]),
      .rng_in_frame     (node_in_frame[t]),
      .rng_out_data     (node_out_data[t]),
      .rng_out_frame    (node_out_frame[t]),
      .ev_burst_ok      (ev_tile[t][0]),
      .ev_burst_bad     (ev_tile[t][1]),
      .ev_job_empty     (ev_tile[t][2]),
      .ev_desc_stale    (ev_tile[t][3]),
      .ev_desc_bad      (ev_tile[t][4]),
      .ev_weight_drop   (ev_tile[t][5]),
      .ev_desc_overflow (ev_tile[t][6]),
      .ev_section       (ev_tile[t][7]),
      .engine_busy      (engine_busy[t]),
      .buffers_busy     (buffers_busy[t]),
      .carrier          (carrier[t]),
      .tbl_wr_en        (tbl_wr_en[t]),
      .tbl_wr_addr      (tbl_wr_addr[t]),
      .tbl_wr_data      (tbl_wr_data[t]),
      .mbist_done       (tile_done[t]),
      .mbist_pass       (tile_pass[t]),
      .mbist_fail_addr  (tile_fail_addr[t])
    );
  end

  assign node_in_data[0]  = master_out_data;
  assign node_in_frame[0] = master_out_frame;

  for (genvar t = 1; t < 8; t++) begin : g_link
    if (t % 2 == 1) begin : g_direct
      assign node_in_data[t]  = node_out_data[t-1];
      assign node_in_frame[t] = node_out_frame[t-1];
    end else begin : g_station
      ring_station u_station (
        .clk       (clk),
        .rst_n     (pair_rst_n[t/2]),
        .in_data   (node_out_data[t-1]),
        .in_frame  (node_out_frame[t-1]),
        .out_data  (station_data[t/2-1]),
        .out_frame (station_frame[t/2-1])
      );
      assign node_in_data[t]  = station_data[t/2-1];
      assign node_in_frame[t] = station_frame[t/2-1];
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_return
    ring_station u_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_data   (s == 0 ? node_out_data[7] : station_data[2+s]),
      .in_frame  (s == 0 ? node_out_frame[7] : station_frame[2+s]),
      .out_data  (station_data[3+s]),
      .out_frame (station_frame[3+s])
    );
  end

  // The return path can drop frames (ring_broken) or hold each returning frame for a delay taken
  // from return_delays, which lets a frame come back after its time-out.
  logic [7:0]  replay_data;
  logic        replay_frame;
  int          return_delays [$];

  assign master_in_data  = (return_delays.size() != 0 || replay_frame) ? replay_data : station_data[5];
  assign master_in_frame = (return_delays.size() != 0 || replay_frame) ? replay_frame : station_frame[5] && !ring_broken;

  task automatic replay(input logic [7:0] bytes [8], input int delay);
    repeat (delay) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      replay_frame <= 1'b1;
      replay_data  <= bytes[i];
      @(negedge clk);
    end
    replay_frame <= 1'b0;
  endtask

  initial begin
    logic [7:0] bytes [8];
    int delay;
    replay_frame = 1'b0;
    replay_data  = '0;
    forever begin
      @(negedge clk);
      if (return_delays.size() != 0 && station_frame[5]) begin
        for (int i = 0; i < 8; i++) begin
          bytes[i] = station_data[5];
          @(negedge clk);
        end
        delay = return_delays.pop_front();
        fork
          replay(bytes, delay);
        join_none
      end
    end
  end

  // TILE STIMULUS AND MONITORS
  int unsigned table_writes [8];
  logic [7:0]  last_table_addr [8];
  logic [31:0] last_table_data [8];
  int          done_delay [8];
  int          done_count [8];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (tbl_wr_en[t]) begin
        table_writes[t]    <= table_writes[t] + 1;
        last_table_addr[t] <= tbl_wr_addr[t];
        last_table_data[t] <= tbl_wr_data[t];
      end
    end
  end

  // tile sequencer stand-ins: done a fixed delay after the start
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (bist_start[t]) begin
        bist_done[t]  <= 1'b0;
        done_count[t] <= done_delay[t];
      end else if (done_count[t] > 1) begin
        done_count[t] <= done_count[t] - 1;
      end else if (done_count[t] == 1) begin
        done_count[t] <= 0;
        bist_done[t]  <= 1'b1;
      end
    end
  end

  // RESPONSE COLLECTOR
  logic [55:0] responses [$];
  logic [55:0] collect;
  int          collect_count;
  int          response_errors;

  // Frames cut short by a ring reset are not counted.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      collect_count = 0;
    end else if (ring_out_frame) begin
      collect = {collect[47:0], ring_out_data};
      collect_count++;
      if (collect_count == 7) begin
        responses.push_back(collect);
      end
      if (collect_count > 7) begin
        response_errors++;
      end
    end else begin
      if (collect_count != 0 && collect_count != 7) begin
        response_errors++;
      end
      collect_count = 0;
    end
  end

  // HOST TASKS
  int errors;
  int checks;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic send_frame(input logic write, input logic broadcast, input logic [3:0] node,
                            input logic [15:0] address, input logic [31:0] data);
    logic [55:0] frame;
    frame = {write, broadcast, 2'b00, node, address, data};
    @(negedge ring_clk);
    for (int i = 6; i >= 0; i--) begin
      ring_in_frame <= 1'b1;
      ring_in_data  <= frame[i*8 +: 8];
      @(negedge ring_clk);
    end
    ring_in_frame <= 1'b0;
    ring_in_data  <= 8'h00;
  endtask

  // Waits for the next response and returns 1 when one came.
  task automatic wait_response(output logic [55:0] response, input int limit);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      response = '1;
    end else begin
      response = responses.pop_front();
    end
  endtask

  task automatic access(input logic write, input logic broadcast, input logic [3:0] node,
                        input logic [15:0] address, input logic [31:0] data,
                        input logic [1:0] expect_status, input logic [31:0] expect_data,
                        input string name);
    logic [55:0] response;
    logic [55:0] expected;
    send_frame(write, broadcast, node, address, data);
    wait_response(response, 4000);
    expected = {write, broadcast, expect_status, node, address, expect_data};
    checks++;
    if (response !== expected) begin
      fail($sformatf("%s: response %014h, expected %014h", name, response, expected));
    end
  endtask

  task automatic read_check(input logic [3:0] node, input logic [15:0] address,
                            input logic [31:0] value, input string name);
    access(1'b0, 1'b0, node, address, 32'h0, OK, value, name);
  endtask

  task automatic write_check(input logic [3:0] node, input logic [15:0] address,
                             input logic [31:0] value, input string name);
    access(1'b1, 1'b0, node, address, value, OK, 32'h0, name);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic pulse_event(input int tile, input int index, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      ev_tile[tile][index] <= 1'b1;
      @(posedge clk);
      ev_tile[tile][index] <= 1'b0;
    end
  endtask

  // Pulses a core reset of the given width in core cycles.
  task automatic core_reset_pulse(input int width);
    @(posedge clk);
    rst_n <= 1'b0;
    core_cycles(width);
    rst_n <= 1'b1;
  endtask

  // TESTS
  task automatic test_identity();
    read_check(4'd0, 16'h0000, 32'h554C5343, "spine ID");
    for (int t = 0; t < 8; t++) begin
      read_check(4'(t + 1), 16'h0000, 32'h54494C02, $sformatf("tile %0d ID", t));
    end
  endtask

  task automatic test_bad_address();
    access(1'b0, 1'b0, 4'd9, 16'h0000, 32'h0, BAD_ADDRESS, 32'h0, "node 9");
    access(1'b0, 1'b0, 4'd15, 16'h0000, 32'h0, BAD_ADDRESS, 32'h0, "node 15");
    access(1'b0, 1'b1, 4'd0, 16'h0000, 32'h0, BAD_ADDRESS, 32'h0, "broadcast read");
    access(1'b0, 1'b0, 4'd0, 16'h0020, 32'h0, BAD_ADDRESS, 32'h0, "spine 0x020");
    access(1'b0, 1'b0, 4'd0, 16'h0004, 32'h0, BAD_ADDRESS, 32'h0, "spine read MBIST_CTRL");
    access(1'b1, 1'b0, 4'd0, 16'h0000, 32'h1, BAD_ADDRESS, 32'h0, "spine write ID");
    access(1'b1, 1'b0, 4'd0, 16'h0008, 32'h1, BAD_ADDRESS, 32'h0, "spine write MBIST_STATUS");
    access(1'b0, 1'b0, 4'd3, 16'h0034, 32'h0, BAD_ADDRESS, 32'h0, "tile 0x034");
    access(1'b0, 1'b0, 4'd3, 16'h0104, 32'h0, BAD_ADDRESS, 32'h0, "tile 0x104");
    access(1'b0, 1'b0, 4'd3, 16'h0006, 32'h0, BAD_ADDRESS, 32'h0, "tile misaligned");
    access(1'b0, 1'b0, 4'd3, 16'h000C, 32'h0, BAD_ADDRESS, 32'h0, "tile read TABLE_DATA");
    access(1'b1, 1'b0, 4'd8, 16'h0000, 32'h5, BAD_ADDRESS, 32'h0, "tile write ID");
    access(1'b1, 1'b0, 4'd8, 16'h0030, 32'h5, BAD_ADDRESS, 32'h0, "tile write STATUS");
    access(1'b1, 1'b0, 4'd8, 16'h0080, 32'h5, BAD_ADDRESS, 32'h0, "tile write FAIL_ADDR");
    access(1'b1, 1'b1, 4'd0, 16'h0040, 32'h5, BAD_ADDRESS, 32'h0, "broadcast write MBIST_PASS");
  endtask

  task automatic test_carrier();
    for (int t = 0; t < 8; t++) begin
      write_check(4'(t + 1), 16'h0004, 32'hFFFF_FE00 | (32'h11 * t), $sformatf("tile %0d CARRIER write", t));
    end
    for (int t = 0; t < 8; t++) begin
      read_check(4'(t + 1), 16'h0004, 32'h11 * t, $sformatf("tile %0d CARRIER read", t));
      checks++;
      if (carrier[t] !== 9'(32'h11 * t)) begin
        fail($sformatf("tile %0d carrier port %03h", t, carrier[t]));
      end
    end
    access(1'b1, 1'b1, 4'd0, 16'h0004, 32'h1A5, OK, 32'h0, "broadcast CARRIER");
    for (int t = 0; t < 8; t++) begin
      read_check(4'(t + 1), 16'h0004, 32'h1A5, $sformatf("tile %0d CARRIER after broadcast", t));
    end
  endtask

  task automatic test_table();
    int previous [8];
    access(1'b1, 1'b1, 4'd0, 16'h0008, 32'hFFFF_FF40, OK, 32'h0, "broadcast TABLE_ADDR");
    for (int t = 0; t < 8; t++) begin
      previous[t] = table_writes[t];
    end
    for (int i = 0; i < 3; i++) begin
      access(1'b1, 1'b1, 4'd0, 16'h000C, 32'hC0DE_0000 + i, OK, 32'h0, "broadcast TABLE_DATA");
      core_cycles(4);
      for (int t = 0; t < 8; t++) begin
        checks++;
        if (table_writes[t] != previous[t] + i + 1 || last_table_addr[t] != 8'h40 + i || last_table_data[t] != 32'hC0DE_0000 + i) begin
          fail($sformatf("tile %0d table write %0d: %0d writes, %02h %08h", t, i, table_writes[t] - previous[t], last_table_addr[t], last_table_data[t]));
        end
      end
    end
    read_check(4'd5, 16'h0008, 32'h43, "TABLE_ADDR after three writes");

    // BUSY while the engine runs
    engine_busy[4] = 1'b1;
    previous[4] = table_writes[4];
    access(1'b1, 1'b0, 4'd5, 16'h000C, 32'h1234_5678, BUSY, 32'h0, "TABLE_DATA busy");
    read_check(4'd5, 16'h0008, 32'h43, "TABLE_ADDR kept when busy");
    access(1'b1, 1'b0, 4'd5, 16'h0004, 32'h0, OK, 32'h0, "CARRIER while engine busy");
    engine_busy[6] = 1'b1;
    for (int t = 0; t < 8; t++) begin
      previous[t] = table_writes[t];
    end
    access(1'b1, 1'b1, 4'd0, 16'h000C, 32'h0BAD_F00D, BUSY, 32'h0, "broadcast TABLE_DATA busy");
    core_cycles(4);
    for (int t = 0; t < 8; t++) begin
      checks++;
      if (table_writes[t] != previous[t] + ((t == 4 || t == 6) ? 0 : 1)) begin
        fail($sformatf("tile %0d broadcast table write with busy tiles: %0d", t, table_writes[t] - previous[t]));
      end
    end
    read_check(4'd7, 16'h0030, 32'h1, "STATUS engine busy");
    engine_busy[4] = 1'b0;
    engine_busy[6] = 1'b0;
    buffers_busy[2] = 3'b101;
    read_check(4'd3, 16'h0030, 32'hA, "STATUS buffers");
    buffers_busy[2] = 3'b000;
    read_check(4'd3, 16'h0030, 32'h0, "STATUS idle");
    write_check(4'd2, 16'h0008, 32'h0000_01FF, "TABLE_ADDR write");
    read_check(4'd2, 16'h0008, 32'hFF, "TABLE_ADDR read");
    previous[1] = table_writes[1];
    write_check(4'd2, 16'h000C, 32'h7777_0001, "TABLE_DATA at 0xFF");
    read_check(4'd2, 16'h0008, 32'h00, "TABLE_ADDR wraps");
    checks++;
    if (table_writes[1] != previous[1] + 1 || last_table_addr[1] != 8'hFF) begin
      fail("table write at 0xFF");
    end
  endtask

  task automatic test_counters();
    // distinct counts in every tile and counter, with events of several counters together
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < 8; k++) begin
        access(1'b1, 1'b0, 4'(t + 1), 16'h0010 + 16'(4 * k), 32'h0, OK, 32'h0, "counter clear");
      end
    end
    for (int n = 0; n < 16; n++) begin
      @(posedge clk);
      for (int t = 0; t < 8; t++) begin
        for (int k = 0; k < 8; k++) begin
          ev_tile[t][k] <= (n < t + k);
        end
      end
    end
    @(posedge clk);
    for (int t = 0; t < 8; t++) begin
      ev_tile[t] <= '0;
    end
    core_cycles(4);
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < 8; k++) begin
        read_check(4'(t + 1), 16'h0010 + 16'(4 * k), t + k, $sformatf("tile %0d counter %0d", t, k));
      end
    end
    write_check(4'd4, 16'h001C, 32'hFFFF_FFFF, "counter clear by write");
    read_check(4'd4, 16'h001C, 32'h0, "counter cleared");
    read_check(4'd4, 16'h0020, 32'h7, "neighbour counter kept");

    // saturation at 65535
    fork
      begin
        @(posedge clk);
        ev_tile[1][5] <= 1'b1;
        core_cycles(65540);
        ev_tile[1][5] <= 1'b0;
      end
    join
    core_cycles(4);
    read_check(4'd2, 16'h0024, 32'hFFFF, "tile counter saturates");
    write_check(4'd2, 16'h0024, 32'h0, "saturated counter clear");
    read_check(4'd2, 16'h0024, 32'h0, "saturated counter cleared");

    // spine counters
    for (int k = 0; k < 4; k++) begin
      write_check(4'd0, 16'h0010 + 16'(4 * k), 32'h0, "spine counter clear");
    end
    for (int n = 0; n < 12; n++) begin
      @(posedge clk);
      ev_bad_tag <= (n < 3);
      ev_ctl_bad <= (n < 5);
      ev_burst   <= (n < 11);
      ev_section <= (n < 7);
    end
    @(posedge clk);
    {ev_bad_tag, ev_ctl_bad, ev_burst, ev_section} <= '0;
    core_cycles(4);
    read_check(4'd0, 16'h0010, 32'd3, "BAD_TAG");
    read_check(4'd0, 16'h0014, 32'd5, "CTL_BAD");
    read_check(4'd0, 16'h0018, 32'd11, "BURSTS");
    read_check(4'd0, 16'h001C, 32'd7, "SECTIONS");
    fork
      begin
        @(posedge clk);
        ev_section <= 1'b1;
        core_cycles(65600);
        ev_section <= 1'b0;
      end
    join
    core_cycles(4);
    read_check(4'd0, 16'h001C, 32'hFFFF, "spine counter saturates");

    // A clear while the event stays high restarts the count: the counter then holds only the
    // cycles from the clear to the end of the access.
    begin
      logic [55:0] response;
      @(posedge clk);
      ev_tile[0][0] <= 1'b1;
      core_cycles(1000);
      access(1'b1, 1'b0, 4'd1, 16'h0010, 32'h0, OK, 32'h0, "clear under events");
      ev_tile[0][0] <= 1'b0;
      core_cycles(4);
      send_frame(1'b0, 1'b0, 4'd1, 16'h0010, 32'h0);
      wait_response(response, 4000);
      checks++;
      if (response[31:0] == 0 || response[31:0] > 100) begin
        fail($sformatf("counter after a clear under events: %0d", response[31:0]));
      end
    end
  endtask

  task automatic test_mbist_results();
    for (int t = 0; t < 8; t++) begin
      tile_done[t] = (t % 2 == 0);
      tile_pass[t] = 16'hA500 + 16'(t);
      for (int m = 0; m < 16; m++) begin
        tile_fail_addr[t][m*9 +: 9] = 9'((t * 37 + m * 11) % 512);
      end
    end
    for (int t = 0; t < 8; t++) begin
      read_check(4'(t + 1), 16'h0040, {15'b0, (t % 2 == 0) ? 1'b1 : 1'b0, 16'hA500 + 16'(t)}, "MBIST_PASS");
      for (int m = 0; m < 16; m += 5) begin
        read_check(4'(t + 1), 16'h0080 + 16'(4 * m), 32'((t * 37 + m * 11) % 512), $sformatf("tile %0d FAIL_ADDR %0d", t, m));
      end
    end
    read_check(4'd8, 16'h00BC, 32'((7 * 37 + 15 * 11) % 512), "FAIL_ADDR 15");
  endtask

  task automatic test_mbist_ctrl();
    mbist_mode = 1'b0;
    access(1'b1, 1'b0, 4'd0, 16'h0004, 32'h1, BUSY, 32'h0, "MBIST_CTRL without mbist_mode");
    core_cycles(10);
    read_check(4'd0, 16'h0008, 32'h0, "MBIST_STATUS idle");
    mbist_mode = 1'b1;
    for (int t = 0; t < 8; t++) begin
      done_delay[t] = 300 + 97 * t;
    end
    access(1'b1, 1'b0, 4'd0, 16'h0004, 32'h0, OK, 32'h0, "MBIST_CTRL bit 0 low");
    read_check(4'd0, 16'h0008, 32'h0, "MBIST_STATUS after bit 0 low");
    access(1'b1, 1'b0, 4'd0, 16'h0004, 32'h1, OK, 32'h0, "MBIST_CTRL start");
    read_check(4'd0, 16'h0008, 32'h1, "MBIST_STATUS running");
    core_cycles(1200);
    read_check(4'd0, 16'h0008, 32'h2, "MBIST_STATUS done");
    // start pulse out, done in after one register, seen one cycle later
    read_check(4'd0, 16'h000C, 32'd300 + 32'd97 * 7 + 32'd3, "MBIST_CYCLES");
    // a second run with the stale done levels still high at the start
    for (int t = 0; t < 8; t++) begin
      done_delay[t] = 50 + 3 * t;
    end
    access(1'b1, 1'b0, 4'd0, 16'h0004, 32'h1, OK, 32'h0, "MBIST_CTRL second start");
    core_cycles(200);
    read_check(4'd0, 16'h000C, 32'd50 + 32'd21 + 32'd3, "MBIST_CYCLES second run");
    mbist_mode = 1'b0;
  endtask

  // A second request sent previous the first response is dropped.
  task automatic test_early_request();
    logic [55:0] response;
    write_check(4'd3, 16'h0004, 32'h0, "CARRIER previous");
    send_frame(1'b0, 1'b0, 4'd3, 16'h0000, 32'h0);
    send_frame(1'b1, 1'b0, 4'd3, 16'h0004, 32'h0000_0155);
    wait_response(response, 2000);
    checks++;
    if (response !== {1'b0, 1'b0, OK, 4'd3, 16'h0000, 32'h54494C02}) begin
      fail($sformatf("first of two requests: %014h", response));
    end
    ring_cycles(200);
    checks++;
    if (responses.size() != 0) begin
      fail("dropped request answered");
      responses.delete();
    end
    read_check(4'd3, 16'h0004, 32'h0, "dropped write had no effect");
  endtask

  task automatic test_timeout();
    // a frame back after its time-out is ignored by the next access, which is also slow
    return_delays.push_back(1500);
    return_delays.push_back(600);
    access(1'b0, 1'b0, 4'd1, 16'h0000, 32'h0, BAD_ADDRESS, 32'h0, "late frame times out");
    access(1'b0, 1'b0, 4'd2, 16'h0030, 32'h0, OK, 32'h0, "next access ignores the late frame");
    core_cycles(2000);
    ring_broken = 1'b1;
    access(1'b0, 1'b0, 4'd6, 16'h0000, 32'h0, BAD_ADDRESS, 32'h0, "time-out on a broken ring");
    read_check(4'd0, 16'h0000, 32'h554C5343, "spine during broken ring");
    ring_broken = 1'b0;
    read_check(4'd6, 16'h0000, 32'h54494C02, "ring after repair");
  endtask

  // A core reset at many points of a table write, which is seen on the tile port.
  task automatic test_core_reset(input int width, input string name);
    logic [55:0] response;
    int previous;
    int previous_late;
    int writes;
    int late_writes;
    int served;
    int refused;
    served  = 0;
    refused = 0;
    for (int offset = 0; offset < 90; offset += 3) begin
      previous = table_writes[2];
      fork
        send_frame(1'b1, 1'b0, 4'd3, 16'h000C, 32'hA000_0000 + offset);
        begin
          ring_cycles(5);
          core_cycles(offset);
          core_reset_pulse(width);
          core_cycles(3);
          previous_late = table_writes[2];
        end
      join
      wait_response(response, 3000);
      core_cycles(10);
      writes = table_writes[2] - previous;
      late_writes = table_writes[2] - previous_late;
      checks++;
      if (response === '1) begin
        fail($sformatf("%s offset %0d: no response", name, offset));
      end else if (response[53:52] == OK) begin
        served++;
        if (writes != 1) begin
          fail($sformatf("%s offset %0d: OK with %0d table writes", name, offset, writes));
        end
      end else if (response[53:52] == CORE_RESET) begin
        refused++;
        if (writes > 1 || late_writes != 0) begin
          fail($sformatf("%s offset %0d: CORE_RESET with %0d table writes, %0d after the reset", name, offset, writes, late_writes));
        end
      end else begin
        fail($sformatf("%s offset %0d: status %0d", name, offset, response[53:52]));
      end
      // an access right after the reset
      read_check(4'd3, 16'h0000, 32'h54494C02, $sformatf("%s offset %0d: next access", name, offset));
    end
    $display("%s: %0d served, %0d answered CORE_RESET", name, served, refused);
    checks++;
    if (refused == 0) begin
      fail($sformatf("%s: no access was caught by the reset", name));
    end
  endtask

  // A core reset in each of the cycles after the master's response reaches the bridge, with the
  // request's sequence bit at 0 and at 1. The ring half must send the answer whole or end the
  // access with CORE_RESET, never an answer that the reset has cleared.
  localparam int RESPONSE_RESET_OFFSETS = 24;
  localparam int RESPONSE_RESET_WIDTH   = 6;

  task automatic test_core_reset_response(input logic write, input logic [3:0] node,
                                          input logic [15:0] address, input logic [31:0] data,
                                          input logic [1:0] answer_status, input logic [31:0] answer_data,
                                          input string name);
    logic [55:0] response;
    logic [55:0] answer;
    logic [55:0] refusal;
    int previous;
    int served;
    int refused;
    int waited;
    served  = 0;
    refused = 0;
    answer  = {write, 1'b0, answer_status, node, address, answer_data};
    refusal = {write, 1'b0, CORE_RESET, node, address, 32'h0};
    for (int offset = 0; offset < RESPONSE_RESET_OFFSETS; offset++) begin
      for (int sequence_bit = 0; sequence_bit < 2; sequence_bit++) begin
        // The next request carries the inverse of the bit that the ring half holds now.
        if (u_bridge.request_seq == 1'(sequence_bit)) begin
          read_check(4'd0, 16'h0000, 32'h554C5343, $sformatf("%s offset %0d: sequence step", name, offset));
        end
        previous = table_writes[2];
        fork
          send_frame(write, 1'b0, node, address, data);
          begin
            waited = 0;
            do begin
              @(posedge clk);
              waited++;
            end while (!rsp_valid && waited < 2000);
            checks++;
            if (u_bridge.request_seq != 1'(sequence_bit)) begin
              fail($sformatf("%s offset %0d: request sent with sequence bit %0d, wanted %0d", name, offset,
                             u_bridge.request_seq, sequence_bit));
            end
            core_cycles(offset);
            core_reset_pulse(RESPONSE_RESET_WIDTH);
          end
        join
        wait_response(response, 3000);
        core_cycles(10);
        checks++;
        if (response === answer) begin
          served++;
        end else if (response === refusal) begin
          refused++;
        end else begin
          fail($sformatf("%s offset %0d sequence %0d: response %014h, expected %014h or %014h", name, offset,
                         sequence_bit, response, answer, refusal));
        end
        checks++;
        if (table_writes[2] != previous) begin
          fail($sformatf("%s offset %0d sequence %0d: %0d table writes", name, offset, sequence_bit,
                         table_writes[2] - previous));
        end
        read_check(4'd0, 16'h0000, 32'h554C5343, $sformatf("%s offset %0d sequence %0d: next access", name, offset, sequence_bit));
      end
    end
    $display("%s: %0d answered, %0d answered CORE_RESET", name, served, refused);
    checks++;
    if (refused == 0) begin
      fail($sformatf("%s: no access was caught by the reset", name));
    end
  endtask

  // Reset during a long core reset, and requests in the first cycles after its end.
  task automatic test_core_reset_window();
    logic [55:0] response;
    write_check(4'd5, 16'h0004, 32'h0000_0033, "CARRIER set");
    @(posedge clk);
    rst_n <= 1'b0;
    access(1'b1, 1'b0, 4'd5, 16'h0004, 32'h0000_0077, CORE_RESET, 32'h0, "write during core reset");
    access(1'b0, 1'b0, 4'd0, 16'h0000, 32'h0, CORE_RESET, 32'h0, "spine read during core reset");
    @(posedge ring_clk);
    rst_n <= 1'b1;
    access(1'b0, 1'b0, 4'd5, 16'h0004, 32'h0, OK, 32'h0, "first cycle after core reset");
    read_check(4'd0, 16'h0000, 32'h554C5343, "spine after core reset");

    // write in flight during a long reset: never repeated afterwards
    fork
      send_frame(1'b1, 1'b0, 4'd5, 16'h0004, 32'h0000_0099);
      begin
        ring_cycles(8);
        core_cycles(3);
        core_reset_pulse(40);
      end
    join
    wait_response(response, 3000);
    checks++;
    if (response[53:52] != CORE_RESET) begin
      fail($sformatf("write under a long reset: %014h", response));
    end
    read_check(4'd5, 16'h0004, 32'h0, "write under reset not repeated");

    // short reset with a request in the first ring cycle after it
    @(posedge ring_clk);
    core_reset_pulse(2);
    @(posedge ring_clk);
    access(1'b0, 1'b0, 4'd0, 16'h0000, 32'h0, OK, 32'h554C5343, "first cycle after a short reset");
  endtask

  // A ring reset inside a request frame and while a response is awaited.
  task automatic test_ring_reset();
    logic [55:0] response;
    int previous;
    for (int offset = 0; offset < 60; offset += 2) begin
      previous = table_writes[6];
      fork
        send_frame(1'b1, 1'b0, 4'd7, 16'h000C, 32'hB000_0000 + offset);
        begin
          core_cycles(offset);
          @(posedge ring_clk);
          ring_rst_n <= 1'b0;
          ring_cycles(3);
          ring_rst_n <= 1'b1;
        end
      join
      // The internal reset ends two or three edges after the pin, as its synchronizer resolves.
      ring_cycles(3);
      responses.delete();
      read_check(4'd7, 16'h0000, 32'h54494C02, $sformatf("ring reset offset %0d: next access", offset));
      core_cycles(10);
      checks++;
      if (table_writes[6] - previous > 1) begin
        fail($sformatf("ring reset offset %0d: %0d table writes", offset, table_writes[6] - previous));
      end
    end
    // a long ring reset while a response is awaited from a broken ring
    ring_broken = 1'b1;
    fork
      send_frame(1'b0, 1'b0, 4'd2, 16'h0000, 32'h0);
      begin
        ring_cycles(12);
        ring_rst_n <= 1'b0;
        ring_cycles(30);
        ring_rst_n <= 1'b1;
      end
    join
    ring_broken = 1'b0;
    ring_cycles(3);
    responses.delete();
    read_check(4'd2, 16'h0000, 32'h54494C02, "access after a ring reset during a time-out");
    ring_cycles(300);
    checks++;
    if (responses.size() != 0) begin
      fail("response of the lost access arrived");
    end
  endtask

  // Core traffic is not disturbed by a ring reset.
  task automatic test_ring_reset_core();
    write_check(4'd1, 16'h0004, 32'h0000_0044, "CARRIER previous ring reset");
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_cycles(5);
    ring_rst_n <= 1'b1;
    ring_cycles(3);
    checks++;
    if (carrier[0] !== 9'h044) begin
      fail("ring reset changed a core register");
    end
    read_check(4'd1, 16'h0004, 32'h44, "CARRIER after ring reset");
  endtask

  // WATCHDOG
  initial begin
    #2000000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // MAIN
  initial begin
    errors          = 0;
    checks          = 0;
    response_errors = 0;
    collect_count   = 0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    mbist_mode      = 1'b0;
    ring_in_data    = '0;
    ring_in_frame   = 1'b0;
    ring_broken     = 1'b0;
    ev_bad_tag      = 1'b0;
    ev_ctl_bad      = 1'b0;
    ev_burst        = 1'b0;
    ev_section      = 1'b0;
    bist_done       = '0;
    for (int t = 0; t < 8; t++) begin
      ev_tile[t]        = '0;
      engine_busy[t]    = 1'b0;
      buffers_busy[t]   = '0;
      tile_done[t]      = 1'b0;
      tile_pass[t]      = '0;
      tile_fail_addr[t] = '0;
      table_writes[t]   = 0;
      done_delay[t]     = 10;
      done_count[t]     = 0;
    end
    ring_cycles(6);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(4);

    test_identity();
    test_bad_address();
    test_carrier();
    test_table();
    test_counters();
    test_mbist_results();
    test_mbist_ctrl();
    test_early_request();
    test_timeout();
    test_core_reset(2, "short core reset");
    test_core_reset(5, "core reset of five cycles");
    test_core_reset(30, "core reset of thirty cycles");
    test_core_reset_response(1'b0, 4'd0, 16'h0000, 32'h0, OK, 32'h554C5343, "spine ID read");
    test_core_reset_response(1'b0, 4'd8, 16'h0000, 32'h0, OK, 32'h54494C02, "tile 7 ID read");
    test_core_reset_response(1'b0, 4'd0, 16'h0020, 32'h0, BAD_ADDRESS, 32'h0, "unknown spine address");
    engine_busy[2] = 1'b1;
    test_core_reset_response(1'b1, 4'd3, 16'h000C, 32'h5A5A_A5A5, BUSY, 32'h0, "table write while busy");
    engine_busy[2] = 1'b0;
    test_core_reset_window();
    test_ring_reset();
    test_ring_reset_core();

    checks++;
    if (response_errors != 0) begin
      fail($sformatf("%0d malformed response frames", response_errors));
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
