// Internal ring master: serves the spine registers and forwards tile requests by hop count.
module ring_master (
  input  logic        clk,
  input  logic        rst_n,

  // request from the ring bridge, held until the response
  input  logic        req_valid,
  input  logic        req_write,
  input  logic        req_broadcast,
  input  logic [3:0]  req_node,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [1:0]  rsp_status,
  output logic [31:0] rsp_rdata,

  // internal ring
  output logic [7:0]  rng_out_data,
  output logic        rng_out_frame,
  input  logic [7:0]  rng_in_data,
  input  logic        rng_in_frame,

  // MBIST controller
  input  logic        mbist_mode,
  output logic        mbist_start,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [15:0] mbist_cycles,

  // event pulses
  input  logic        ev_bad_tag,
  input  logic        ev_ctl_bad,
  input  logic        ev_burst,
  input  logic        ev_section
);

  localparam logic [31:0] SPINE_ID = 32'h554C5343;
  localparam int          COUNTERS = 4;
  localparam logic [9:0]  TIMEOUT  = 10'd1023;

  localparam logic [1:0]  STATUS_OK          = 2'd0;
  localparam logic [1:0]  STATUS_BUSY        = 2'd2;
  localparam logic [1:0]  STATUS_BAD_ADDRESS = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT
  } state_t;

  state_t       state;
  logic         tag;
  logic [3:0]   hop;
  logic [2:0]   send_position;
  logic [9:0]   wait_cycles;

  // returning frame
  logic [7:0]   in_data;
  logic         in_frame;
  logic [2:0]   in_position;
  logic         in_match;
  logic [31:0]  in_word;

  // spine registers
  logic [15:0]  counter [COUNTERS];
  logic [3:0]   events;
  logic [31:0]  local_word;
  logic [1:0]   local_status;
  logic         local_mbist_ctrl;
  logic [3:0]   local_counter_write;
  logic         forward;
  logic         local_access;
  logic [7:0]   send_byte;

  // REQUEST DECODE
  // A broadcast write goes round every tile. A broadcast read and nodes 9 to 15 are unknown.
  assign forward      = req_broadcast ? req_write : (req_node >= 4'd1 && req_node <= 4'd8);
  assign local_access = !req_broadcast && (req_node == 4'd0);

  always_comb begin
    local_word          = '0;
    local_status        = STATUS_OK;
    local_mbist_ctrl    = 1'b0;
    local_counter_write = '0;
    if (!local_access) begin
      local_status = STATUS_BAD_ADDRESS;
    end else if (req_write) begin
      case (req_addr)
        16'h0004: begin
          local_mbist_ctrl = 1'b1;
          if (!mbist_mode) begin
            local_status = STATUS_BUSY;
          end
        end
        16'h0010: local_counter_write[0] = 1'b1;
        16'h0014: local_counter_write[1] = 1'b1;
        16'h0018: local_counter_write[2] = 1'b1;
        16'h001C: local_counter_write[3] = 1'b1;
        default:  local_status = STATUS_BAD_ADDRESS;
      endcase
    end else begin
      case (req_addr)
        16'h0000: local_word = SPINE_ID;
        16'h0008: local_word = {30'b0, mbist_done, mbist_running};
        16'h000C: local_word = {16'b0, mbist_cycles};
        16'h0010: local_word = {16'b0, counter[0]};
        16'h0014: local_word = {16'b0, counter[1]};
        16'h0018: local_word = {16'b0, counter[2]};
        16'h001C: local_word = {16'b0, counter[3]};
        default:  local_status = STATUS_BAD_ADDRESS;
      endcase
    end
  end

  // SEND BYTES
  always_comb begin
    case (send_position)
      3'd0:    send_byte = {req_write, req_broadcast, 1'b0, tag, hop};
      3'd1:    send_byte = req_addr[15:8];
      3'd2:    send_byte = req_addr[7:0];
      3'd3:    send_byte = req_wdata[31:24];
      3'd4:    send_byte = req_wdata[23:16];
      3'd5:    send_byte = req_wdata[15:8];
      3'd6:    send_byte = req_wdata[7:0];
      default: send_byte = 8'h00;
    endcase
  end

  // RETURN INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_data     <= '0;
      in_frame    <= 1'b0;
      in_position <= '0;
      in_match    <= 1'b0;
      in_word     <= '0;
    end else begin
      in_data  <= rng_in_data;
      in_frame <= rng_in_frame;
      if (in_frame) begin
        in_position <= in_position + 3'd1;
      end else begin
        in_position <= '0;
      end
      if (in_frame) begin
        case (in_position)
          3'd0:    in_match <= in_data[4] == tag;
          3'd3:    in_word[31:24] <= in_data;
          3'd4:    in_word[23:16] <= in_data;
          3'd5:    in_word[15:8]  <= in_data;
          3'd6:    in_word[7:0]   <= in_data;
          default: ;
        endcase
      end
    end
  end

  // SEQUENCE
  // A frame that does not come back within the time-out is answered BAD_ADDRESS. A late
  // frame carries the previous tag and is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      tag           <= 1'b0;
      hop           <= '0;
      send_position <= '0;
      wait_cycles   <= '0;
      rsp_valid     <= 1'b0;
      rsp_status    <= STATUS_OK;
      rsp_rdata     <= '0;
      rng_out_data  <= '0;
      rng_out_frame <= 1'b0;
      mbist_start   <= 1'b0;
    end else begin
      rsp_valid     <= 1'b0;
      rng_out_frame <= 1'b0;
      mbist_start   <= 1'b0;
      case (state)
        IDLE: begin
          if (req_valid && forward) begin
            state         <= SEND;
            tag           <= !tag;
            hop           <= req_broadcast ? 4'd0 : req_node;
            send_position <= '0;
          end else if (req_valid) begin
            rsp_valid   <= 1'b1;
            rsp_status  <= local_status;
            rsp_rdata   <= local_word;
            mbist_start <= local_mbist_ctrl && mbist_mode && req_wdata[0];
          end
        end
        SEND: begin
          rng_out_data  <= send_byte;
          rng_out_frame <= 1'b1;
          send_position <= send_position + 3'd1;
          wait_cycles   <= '0;
          if (send_position == 3'd7) begin
            state <= WAIT;
          end
        end
        default: begin
          wait_cycles <= wait_cycles + 10'd1;
          if (in_frame && in_position == 3'd7 && in_match) begin
            state      <= IDLE;
            rsp_valid  <= 1'b1;
            rsp_status <= in_data[1:0];
            rsp_rdata  <= req_write ? 32'h0 : in_word;
          end else if (wait_cycles == TIMEOUT) begin
            state      <= IDLE;
            rsp_valid  <= 1'b1;
            rsp_status <= STATUS_BAD_ADDRESS;
            rsp_rdata  <= '0;
          end
        end
      endcase
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      events <= {ev_section, ev_burst, ev_ctl_bad, ev_bad_tag};
      for (int i = 0; i < COUNTERS; i++) begin
        if (state == IDLE && req_valid && local_counter_write[i]) begin
          counter[i] <= '0;
        end else if (events[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

endmodule
