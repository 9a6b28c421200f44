`timescale 1ns / 1ps

module fourstate_tb;

  // CLOCKS
  // Zero-delay simulation, so only the order of edges matters.
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.4445 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // DUT PORTS
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg in_valid = 1'b0;
  wire in_ready;
  reg [63:0] in_data = 64'd0;
  reg [5:0] in_axc = 6'd0;
  reg [3:0] in_sym = 4'd0;
  reg [3:0] in_sf = 4'd0;
  reg in_last = 1'b0;
  reg ctl_valid = 1'b0;
  wire ctl_ready;
  reg [31:0] ctl_data = 32'd0;
  reg ctl_first = 1'b0;
  reg ctl_last = 1'b0;
  wire eg_valid;
  reg eg_ready = 1'b1;
  wire [63:0] eg_data;
  wire eg_first;
  wire eg_last;
  reg [7:0] ring_in_data = 8'd0;
  reg ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  reg mbist_mode = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [135:0] scan_in = 136'd0;
  wire [135:0] scan_out;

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

  // ERRORS
  integer error_count = 0;

  task report_error(input [8*120-1:0] message);
    begin
      if (error_count < 20) $display("error: %0s", message);
      error_count = error_count + 1;
    end
  endtask

  // CONTROL OUTPUT CHECK
  // Core outputs are sampled at every falling edge of clk and ring outputs at every falling
  // edge of ring_clk, from the first edge after the release of their reset to the end.
  reg core_checking = 1'b0;
  reg ring_checking = 1'b0;
  integer core_cycles = 0;
  integer ring_cycles = 0;
  integer core_unknown = 0;
  integer ring_unknown = 0;

  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles = core_cycles + 1;
      if (^{in_ready, ctl_ready, eg_valid, eg_first, eg_last} === 1'bx) begin
        core_unknown = core_unknown + 1;
        if (core_unknown <= 10) begin
          $display("unknown at clk cycle %0d: in_ready %b ctl_ready %b eg_valid %b eg_first %b eg_last %b",
                   core_cycles, in_ready, ctl_ready, eg_valid, eg_first, eg_last);
        end
      end
    end
  end

  // The response bytes are checked while ring_out_frame is high.
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles = ring_cycles + 1;
      if (ring_out_frame !== 1'b0 && ring_out_frame !== 1'b1
          || ring_out_frame === 1'b1 && ^ring_out_data === 1'bx) begin
        ring_unknown = ring_unknown + 1;
        if (ring_unknown <= 10) begin
          $display("unknown at ring_clk cycle %0d: ring_out_frame %b ring_out_data %b",
                   ring_cycles, ring_out_frame, ring_out_data);
        end
      end
    end
  end

  // A failing run stops after ten unknown samples, since the verdict is taken.
  always @(negedge clk) begin
    if (core_unknown + ring_unknown >= 10) begin
      $display("checked %0d clk cycles and %0d ring_clk cycles, stopped at the tenth unknown sample", core_cycles, ring_cycles);
      $display("FOURSTATE FAIL");
      $finish;
    end
  end

  // RING HOST
  reg [55:0] response;
  integer response_bytes = 0;
  reg response_done = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_frame === 1'b1) begin
      response = {response[47:0], ring_out_data};
      response_bytes = response_bytes + 1;
      if (response_bytes == 7) begin
        response_done = 1'b1;
        response_bytes = 0;
      end
    end
  end

  task ring_read(input [3:0] node, input [15:0] address, input [31:0] expected);
    reg [55:0] request;
    integer index;
    integer waited;
    begin
      request = {8'h00 | node, address, 32'h0};
      response_done = 1'b0;
      for (index = 0; index < 7; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_frame <= 1'b1;
        ring_in_data <= request[55 - 8 * index -: 8];
      end
      @(negedge ring_clk);
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'h00;
      waited = 0;
      while (!response_done && waited < 1000) begin
        @(posedge ring_clk);
        waited = waited + 1;
      end
      if (!response_done) begin
        report_error("no ring response");
      end else if (response[53:52] !== 2'd0 || response[31:0] !== expected) begin
        $display("ring read node %0d address 0x%03h: response 0x%014h, expected data 0x%08h",
                 node, address, response, expected);
        report_error("ring read mismatch");
      end
    end
  endtask

  // INGRESS
  // A burst of the given beats, offered as fast as in_ready allows.
  task send_burst(input [5:0] axc, input integer beats);
    integer beat;
    begin
      beat = 0;
      while (beat < beats) begin
        @(negedge clk);
        in_valid <= 1'b1;
        in_axc <= axc;
        in_sym <= 4'd1;
        in_sf <= 4'd0;
        in_data <= {32'h0000_0100 + beat, 32'h0000_0200 + beat};
        in_last <= (beat == beats - 1);
        @(posedge clk);
        if (in_ready === 1'b1) beat = beat + 1;
      end
      @(negedge clk);
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end
  endtask

  // CONTROL
  task send_control(input [31:0] word, input first, input last);
    begin
      @(negedge clk);
      ctl_valid <= 1'b1;
      ctl_data <= word;
      ctl_first <= first;
      ctl_last <= last;
      @(posedge clk);
      while (ctl_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      ctl_valid <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last <= 1'b0;
    end
  endtask

  // SEQUENCE
  initial begin
    // Reset held for eight clk and four ring_clk cycles with both clocks running.
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  end

  initial begin
    @(posedge rst_n);
    @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    @(posedge ring_rst_n);
    @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (16) @(posedge clk);

    // Spine and tile 0 identity.
    ring_read(4'd0, 16'h000, 32'h554C_5343);
    ring_read(4'd1, 16'h000, 32'h5449_4C02);

    // A burst with tag 50, discarded by the spine, and a short burst for AxC 0, which tile 0
    // discards by its length.
    send_burst(6'd50, 8);
    send_burst(6'd0, 12);

    // A malformed message of type 0, then a SECTION for AxC 0 that stays in tile 0's store.
    send_control(32'h0000_0000, 1'b1, 1'b1);
    send_control({4'd1, 6'd0, 4'd0, 4'd1, 2'd0, 1'b1, 11'd0}, 1'b1, 1'b0);
    send_control({12'd5, 7'd0, 7'd4, 6'd0}, 1'b0, 1'b1);
    repeat (200) @(posedge clk);

    // Counters show that the traffic arrived.
    ring_read(4'd0, 16'h010, 32'd1);
    ring_read(4'd0, 16'h014, 32'd1);
    ring_read(4'd1, 16'h014, 32'd1);
    repeat (200) @(posedge clk);

    $display("checked %0d clk cycles from the first after rst_n rises, %0d ring_clk cycles from the first after ring_rst_n rises",
             core_cycles, ring_cycles);
    $display("unknown control outputs: %0d clk cycles, %0d ring_clk cycles", core_unknown, ring_unknown);
    if (core_unknown == 0 && ring_unknown == 0 && error_count == 0 && core_cycles > 0 && ring_cycles > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("watchdog at 5 us");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
