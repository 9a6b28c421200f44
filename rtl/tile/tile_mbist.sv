// March C- sequencer and comparators for the sixteen macros of a tile.
module tile_mbist (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           mbist_mode,
  input  logic           bist_start,
  output logic           bist_done,

  // SRAM wrapper side
  output logic [15:0]    bist_ce,
  output logic [15:0]    bist_we,
  output logic [7:0]     bist_addr,
  output logic [127:0]   bist_wdata,
  input  logic [767:0]   data_rdata,    // macros 0 to 11
  input  logic [255:0]   weight_rdata,  // macros 12 and 13
  input  logic [63:0]    table_rdata,   // macros 14 and 15

  // results
  output logic           mbist_done,
  output logic [15:0]    mbist_pass,
  output logic [143:0]   mbist_fail_addr
);

  localparam int MACROS = 16;

  // March C- elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up
  logic         running;
  logic [2:0]   element;
  logic [7:0]   address;
  logic         write_phase;

  logic         op_write;
  logic         op_read;
  logic         write_value;
  logic         read_value;
  logic         element_end;
  logic         last_op;
  logic         descending;

  // read pipeline, one stage per cycle after the issue
  logic         check_issue;
  logic         expect_issue;
  logic         last_issue;
  logic         check_data;
  logic         expect_data;
  logic         last_data;
  logic [7:0]   address_issue;
  logic [7:0]   address_data;
  logic [7:0]   address_compare;
  logic         last_compare;
  logic [15:0]  mismatch;
  logic [15:0]  failed;
  logic [7:0]   first_fail [MACROS];
  logic         done;
  logic         start;

  // A start is taken only with mbist_mode high and no run or read still in the pipeline.
  assign start = bist_start && mbist_mode && !running && !last_issue && !last_data && !last_compare;

  // OPERATION DECODE
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign op_write    = (element == 3'd0) || ((element != 3'd5) && write_phase);
  assign op_read     = !op_write;
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign last_op     = (element == 3'd5) && (address == 8'd255);

  always_comb begin
    if (descending) begin
      element_end = write_phase && (address == 8'd0);
    end else if ((element == 3'd0) || (element == 3'd5)) begin
      element_end = address == 8'd255;
    end else begin
      element_end = write_phase && (address == 8'd255);
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
    end else if (running) begin
      if (last_op) begin
        running <= 1'b0;
      end

      if ((element == 3'd0) || (element == 3'd5)) begin
        write_phase <= 1'b0;
      end else begin
        write_phase <= !write_phase;
      end

      // The descending elements 3 and 4 start at the top.
      if (element_end) begin
        element <= element + 3'd1;
        if (element == 3'd2 || element == 3'd3) begin
          address <= 8'd255;
        end else begin
          address <= 8'd0;
        end
      end else if ((element == 3'd0) || (element == 3'd5) || write_phase) begin
        if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce       <= '0;
      bist_we       <= '0;
      bist_addr     <= '0;
      bist_wdata    <= '0;
      check_issue   <= 1'b0;
      expect_issue  <= 1'b0;
      last_issue    <= 1'b0;
      address_issue <= '0;
    end else begin
      bist_ce       <= {MACROS{running}};
      bist_we       <= {MACROS{running && op_write}};
      bist_addr     <= address;
      bist_wdata    <= {128{write_value}};
      check_issue   <= running && op_read;
      expect_issue  <= read_value;
      last_issue    <= running && last_op;
      address_issue <= address;
    end
  end

  // COMPARE
  // Read data arrive one cycle after the issue. Each macro is compared at its own width and
  // only the mismatch is registered, which keeps the macro output to one gate level and a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_data   <= 1'b0;
      expect_data  <= 1'b0;
      last_data    <= 1'b0;
      address_data <= '0;
    end else begin
      check_data   <= check_issue;
      expect_data  <= expect_issue;
      last_data    <= last_issue;
      address_data <= address_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch        <= '0;
      address_compare <= '0;
      last_compare    <= 1'b0;
    end else begin
      for (int m = 0; m < 12; m++) begin
        mismatch[m] <= check_data && (data_rdata[m*64 +: 64] != {64{expect_data}});
      end
      for (int m = 0; m < 2; m++) begin
        mismatch[12+m] <= check_data && (weight_rdata[m*128 +: 128] != {128{expect_data}});
        mismatch[14+m] <= check_data && (table_rdata[m*32 +: 32] != {32{expect_data}});
      end
      address_compare <= address_data;
      last_compare    <= last_data;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= '0;
      done   <= 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        first_fail[m] <= '0;
      end
    end else if (start) begin
      failed <= '0;
      done   <= 1'b0;
      for (int m = 0; m < MACROS; m++) begin
        first_fail[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (mismatch[m] && !failed[m]) begin
          failed[m]     <= 1'b1;
          first_fail[m] <= address_compare;
        end
      end
      if (last_compare) begin
        done <= 1'b1;
      end
    end
  end

  assign bist_done  = done;
  assign mbist_done = done;
  assign mbist_pass = {MACROS{done}} & ~failed;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mbist_fail_addr[m*9 +: 9] = {failed[m], first_fail[m]};
    end
  end

endmodule
