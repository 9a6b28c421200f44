// Internal ring node of a tile with its configuration, status and counter registers.
module tile_ring_node #(
  parameter int LANES = 2
) (
  input  logic           clk,
  input  logic           rst_n,

  // internal ring
  input  logic [7:0]     rng_in_data,
  input  logic           rng_in_frame,
  output logic [7:0]     rng_out_data,
  output logic           rng_out_frame,

  // event pulses
  input  logic           ev_burst_ok,
  input  logic           ev_burst_bad,
  input  logic           ev_job_empty,
  input  logic           ev_desc_stale,
  input  logic           ev_desc_bad,
  input  logic           ev_weight_drop,
  input  logic           ev_desc_overflow,
  input  logic           ev_section,

  // status
  input  logic           engine_busy,
  input  logic [2:0]     buffers_busy,

  // configuration
  output logic [8:0]     carrier,

  // twiddle table write
  output logic           tbl_wr_en,
  output logic [7:0]     tbl_wr_addr,
  output logic [31:0]    tbl_wr_data,

  // MBIST results
  input  logic           mbist_done,
  input  logic [15:0]    mbist_pass,
  input  logic [143:0]   mbist_fail_addr
);

  localparam logic [31:0] TILE_ID = 32'h54494C00 + LANES;
  localparam int          COUNTERS = 8;

  localparam logic [1:0]  STATUS_OK          = 2'd0;
  localparam logic [1:0]  STATUS_BUSY        = 2'd2;
  localparam logic [1:0]  STATUS_BAD_ADDRESS = 2'd3;

  // input register and the frame position of its byte
  logic [7:0]   in_data;
  logic         in_frame;
  logic [2:0]   position;

  // request fields
  logic         selected;
  logic         request_write;
  logic [7:0]   address_high;
  logic [15:0]  address;
  logic [31:0]  write_data;
  logic [31:0]  lookup_word;
  logic         lookup_ok;
  logic [31:0]  read_word;
  logic         read_ok;

  // registers
  logic [7:0]   table_addr;
  logic [15:0]  counter [COUNTERS];
  logic [7:0]   events;
  logic         engine_busy_q;
  logic [2:0]   buffers_busy_q;

  // decode at the status byte
  logic [15:0]  next_address;
  logic         write_carrier;
  logic         write_table_addr;
  logic         write_table_data;
  logic [7:0]   write_counter;
  logic         write_ok;
  logic [1:0]   own_status;
  logic         execute;
  logic [7:0]   header_out;
  logic [7:0]   read_byte;
  logic [7:0]   out_next;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_frame <= 1'b0;
      position <= '0;
    end else begin
      in_data  <= rng_in_data;
      in_frame <= rng_in_frame;
      if (in_frame) begin
        position <= position + 3'd1;
      end else begin
        position <= '0;
      end
    end
  end

  // REQUEST CAPTURE
  // Byte 0 selects the node: a broadcast write, or a hop count of one. The read word is taken
  // once, while the low address byte sits in the input register, so its four bytes agree.
  assign next_address = {address_high, in_data};

  always_comb begin
    lookup_ok   = 1'b1;
    lookup_word = '0;
    if (next_address[15:8] != 8'h00 || next_address[1:0] != 2'b00) begin
      lookup_ok = 1'b0;
    end else if (next_address[7:6] == 2'b10) begin
      lookup_word = {23'b0, mbist_fail_addr[next_address[5:2]*9 +: 9]};
    end else begin
      case (next_address[7:0])
        8'h00: lookup_word = TILE_ID;
        8'h04: lookup_word = {23'b0, carrier};
        8'h08: lookup_word = {24'b0, table_addr};
        8'h10: lookup_word = {16'b0, counter[0]};
        8'h14: lookup_word = {16'b0, counter[1]};
        8'h18: lookup_word = {16'b0, counter[2]};
        8'h1C: lookup_word = {16'b0, counter[3]};
        8'h20: lookup_word = {16'b0, counter[4]};
        8'h24: lookup_word = {16'b0, counter[5]};
        8'h28: lookup_word = {16'b0, counter[6]};
        8'h2C: lookup_word = {16'b0, counter[7]};
        8'h30: lookup_word = {28'b0, buffers_busy_q, engine_busy_q};
        8'h40: lookup_word = {15'b0, mbist_done, mbist_pass};
        default: lookup_ok = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected      <= 1'b0;
      request_write <= 1'b0;
      address_high  <= '0;
      address       <= '0;
      write_data    <= '0;
      read_word     <= '0;
      read_ok       <= 1'b0;
    end else if (in_frame) begin
      case (position)
        3'd0: begin
          selected      <= in_data[6] ? in_data[7] : (in_data[3:0] == 4'd1);
          request_write <= in_data[7];
        end
        3'd1: address_high <= in_data;
        3'd2: begin
          address     <= next_address;
          read_word   <= lookup_word;
          read_ok     <= lookup_ok;
        end
        3'd3: write_data[31:24] <= in_data;
        3'd4: write_data[23:16] <= in_data;
        3'd5: write_data[15:8]  <= in_data;
        3'd6: write_data[7:0]   <= in_data;
        default: ;
      endcase
    end
  end

  // WRITE DECODE
  assign write_carrier    = address == 16'h0004;
  assign write_table_addr = address == 16'h0008;
  assign write_table_data = address == 16'h000C;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      write_counter[i] = address == 16'h0010 + 16'(4 * i);
    end
  end

  assign write_ok = write_carrier || write_table_addr || write_table_data || (write_counter != '0);

  always_comb begin
    if (request_write) begin
      if (!write_ok) begin
        own_status = STATUS_BAD_ADDRESS;
      end else if (write_table_data && engine_busy_q) begin
        own_status = STATUS_BUSY;
      end else begin
        own_status = STATUS_OK;
      end
    end else if (read_ok) begin
      own_status = STATUS_OK;
    end else begin
      own_status = STATUS_BAD_ADDRESS;
    end
  end

  // The write is done while the status byte passes, after all four data bytes are in.
  assign execute = in_frame && (position == 3'd7) && selected && request_write && (own_status == STATUS_OK);

  // OUTPUT REGISTER
  // A broadcast keeps its hop count. A served frame leaves with hop count zero, so no later
  // node takes it, and the first error status of a broadcast is kept.
  always_comb begin
    header_out = in_data;
    if (!in_data[6] && in_data[3:0] != 4'd0) begin
      header_out[3:0] = in_data[3:0] - 4'd1;
    end
  end

  always_comb begin
    case (position)
      3'd3:    read_byte = read_word[31:24];
      3'd4:    read_byte = read_word[23:16];
      3'd5:    read_byte = read_word[15:8];
      default: read_byte = read_word[7:0];
    endcase
  end

  always_comb begin
    out_next = in_data;
    if (position == 3'd0) begin
      out_next = header_out;
    end else if (position == 3'd7) begin
      if (selected && in_data[1:0] == STATUS_OK) begin
        out_next = {6'b0, own_status};
      end
    end else if (position >= 3'd3 && selected && !request_write) begin
      out_next = read_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rng_out_data  <= '0;
      rng_out_frame <= 1'b0;
    end else begin
      rng_out_data  <= out_next;
      rng_out_frame <= in_frame;
    end
  end

  // STATUS INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy_q  <= 1'b0;
      buffers_busy_q <= '0;
      events         <= '0;
    end else begin
      engine_busy_q  <= engine_busy;
      buffers_busy_q <= buffers_busy;
      events         <= {ev_section, ev_desc_overflow, ev_weight_drop, ev_desc_bad,
                         ev_desc_stale, ev_job_empty, ev_burst_bad, ev_burst_ok};
    end
  end

  // CONFIGURATION AND TABLE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier     <= '0;
      table_addr  <= '0;
      tbl_wr_en   <= 1'b0;
      tbl_wr_addr <= '0;
      tbl_wr_data <= '0;
    end else begin
      tbl_wr_en <= 1'b0;
      if (execute && write_carrier) begin
        carrier <= write_data[8:0];
      end
      if (execute && write_table_addr) begin
        table_addr <= write_data[7:0];
      end
      if (execute && write_table_data) begin
        tbl_wr_en   <= 1'b1;
        tbl_wr_addr <= table_addr;
        tbl_wr_data <= write_data;
        table_addr  <= table_addr + 8'd1;
      end
    end
  end

  // COUNTERS
  // A write clears a counter even when its event comes in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (execute && write_counter[i]) begin
          counter[i] <= '0;
        end else if (events[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

endmodule
