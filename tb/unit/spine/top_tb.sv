// Smoke bench of ulsc_top: port gating around a core reset and register reads over the ring.
`timescale 1ns / 1ps
module top_tb;

  // CLOCKS AND DUT
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.44445 clk = !clk;
  always #2 ring_clk = !ring_clk;

  logic         rst_n;
  logic         ring_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         ctl_valid;
  logic         ctl_ready;
  logic         eg_valid;
  logic [63:0]  eg_data;
  logic         eg_first;
  logic         eg_last;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         mbist_mode;
  logic [135:0] scan_out;

  ulsc_top dut (
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(64'h0),
    .in_axc(6'd0),
    .in_sym(4'd0),
    .in_sf(4'd0),
    .in_last(1'b0),
    .ctl_valid(ctl_valid),
    .ctl_ready(ctl_ready),
    .ctl_data(32'h0),
    .ctl_first(1'b0),
    .ctl_last(1'b0),
    .eg_valid(eg_valid),
    .eg_ready(1'b1),
    .eg_data(eg_data),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .mbist_mode(mbist_mode),
    .scan_in(136'h0),
    .scan_out(scan_out)
  );

  int errors = 0;
  bit inject = 1'b0;    // expect a wrong ID to show the check fails

  // RING ACCESS
  task automatic ring_read(logic [3:0] node, logic [15:0] address, output logic [1:0] status,
                           output logic [31:0] data);
    logic [7:0] request [7];
    logic [7:0] response [7];
    int         count;
    int         waited;
    request = '{{4'b0000, node}, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk);
      ring_in_frame <= 1'b1;
      ring_in_data <= request[i];
    end
    @(posedge ring_clk);
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'h00;
    count = 0;
    waited = 0;
    while (count < 7 && waited < 2000) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_frame) begin
        response[count] = ring_out_data;
        count++;
      end
    end
    if (count < 7) begin
      $display("BENCH FAIL no ring response from node %0d", node);
      errors++;
      status = 2'd3;
      data = '0;
    end else begin
      status = response[0][5:4];
      data = {response[3], response[4], response[5], response[6]};
    end
  endtask

  task automatic expect_read(logic [3:0] node, logic [15:0] address, logic [31:0] value);
    logic [1:0]  status;
    logic [31:0] data;
    ring_read(node, address, status, data);
    if (status != 2'd0 || data != value) begin
      $display("BENCH FAIL node %0d address %h: status %0d data %h, expected %h", node, address, status, data, value);
      errors++;
    end else begin
      $display("node %0d address %h reads %h", node, address, data);
    end
  endtask

  // RESET GATING
  int unsigned cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int unsigned mark;

  initial begin
    inject = $test$plusargs("inject");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    mbist_mode = 1'b0;
    in_valid = 1'b0;
    ctl_valid = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    repeat (10) @(posedge clk);
    if (in_ready || ctl_ready || eg_valid) begin
      $display("BENCH FAIL ports open in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    mark = cycle;
    while (!in_ready) @(posedge clk);
    $display("in_ready rises %0d clk edges after rst_n rises", cycle - mark);
    if (cycle - mark <= 3 || !ctl_ready) begin
      $display("BENCH FAIL ports open too early");
      errors++;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    mark = cycle;
    while (in_ready) @(posedge clk);
    $display("in_ready falls %0d clk edges after rst_n falls", cycle - mark);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Register reads through the bridge, the master and the tile ring
    expect_read(4'd0, 16'h0000, 32'h554C5343 ^ 32'(inject));
    expect_read(4'd1, 16'h0000, 32'h54494C02);
    expect_read(4'd8, 16'h0000, 32'h54494C02);

    // MBIST mode closes the ports
    mbist_mode = 1'b1;
    repeat (10) @(posedge clk);
    if (in_ready || ctl_ready) begin
      $display("BENCH FAIL ports open in MBIST mode");
      errors++;
    end
    mbist_mode = 1'b0;
    repeat (10) @(posedge clk);
    if (!in_ready || !ctl_ready) begin
      $display("BENCH FAIL ports closed after MBIST mode");
      errors++;
    end
    if (scan_out[7:0] != 8'h00) begin
      $display("BENCH FAIL spine scan outputs not tied low");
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
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
