// Chip ring node on ring_clk and its request handshake into the core clock domain.
module ring_bridge (
  // ring half
  input  logic        ring_clk,
  input  logic        ring_rst_n,       // ring reset in ring_clk
  input  logic        core_rst_ring_n,  // core reset in ring_clk
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // core half
  input  logic        clk,
  input  logic        rst_n,            // core reset in clk
  input  logic        ring_rst_core_n,  // ring reset in clk
  output logic        req_valid,
  output logic        req_write,
  output logic        req_broadcast,
  output logic [3:0]  req_node,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_status,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_RECEIVE,
    RING_PENDING,
    RING_WAIT,
    RING_RESPOND
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_SETTLE,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  // ring half
  ring_state_t  ring_state;
  logic [7:0]   rx_data;
  logic         rx_frame;
  logic [2:0]   rx_position;
  logic         frame_write;
  logic         frame_broadcast;
  logic [3:0]   frame_node;
  logic [15:0]  frame_address;
  logic [31:0]  frame_data;      // write data, then read data
  logic [1:0]   frame_status;
  logic [2:0]   tx_position;
  logic [7:0]   tx_byte;
  logic         request;         // crosses to clk
  logic         request_seq;     // qualified by request
  logic         event_seen;      // crosses to clk
  logic         ack_ring;
  logic         event_ring;
  logic         core_in_reset;
  logic         core_event;
  logic         ack_match;

  // core half
  core_state_t  core_state;
  logic         core_half_rst_n;
  logic         request_core;
  logic         event_seen_core;
  logic         ack;             // crosses to ring_clk
  logic         ack_seq;         // qualified by ack
  logic [1:0]   ack_status;      // qualified by ack
  logic [31:0]  ack_data;        // qualified by ack
  logic         master_busy;
  logic         reset_event;     // crosses to ring_clk
  logic         core_rst_q;
  logic         event_pending;
  logic         accept;

  // SYNCHRONIZERS INTO RING_CLK
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_ring)
  );

  sync_2ff u_event_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reset_event),
    .q     (event_ring)
  );

  // SYNCHRONIZERS INTO CLK
  // The event acknowledge is kept through a core reset, so its synchronizer is cleared only by
  // the ring reset.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_half_rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_2ff u_event_seen_sync (
    .clk   (clk),
    .rst_n (ring_rst_core_n),
    .d     (event_seen),
    .q     (event_seen_core)
  );

  // RING RECEIVER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_data     <= '0;
      rx_frame    <= 1'b0;
      rx_position <= '0;
    end else begin
      rx_data  <= ring_in_data;
      rx_frame <= ring_in_frame;
      if (!rx_frame) begin
        rx_position <= '0;
      end else if (rx_position != 3'd7) begin
        rx_position <= rx_position + 3'd1;
      end
    end
  end

  // RING HALF SEQUENCE
  // A core reset of any width flips reset_event once. The ring half then ends a waiting
  // access with CORE_RESET and drops its request in the same edge as it takes the event.
  assign core_in_reset = !core_rst_ring_n;
  assign core_event    = event_ring != event_seen;
  assign ack_match     = ack_ring && (ack_seq == request_seq);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state      <= RING_IDLE;
      frame_write     <= 1'b0;
      frame_broadcast <= 1'b0;
      frame_node      <= '0;
      frame_address   <= '0;
      frame_data      <= '0;
      frame_status    <= '0;
      tx_position     <= '0;
      request         <= 1'b0;
      request_seq     <= 1'b0;
      event_seen      <= 1'b0;
      ring_out_data   <= '0;
      ring_out_frame  <= 1'b0;
    end else begin
      ring_out_frame <= 1'b0;
      if (core_event) begin
        event_seen <= event_ring;
      end
      case (ring_state)
        RING_IDLE: begin
          if (rx_frame && rx_position == 3'd0) begin
            frame_write     <= rx_data[7];
            frame_broadcast <= rx_data[6];
            frame_node      <= rx_data[3:0];
            ring_state      <= RING_RECEIVE;
          end
        end
        RING_RECEIVE: begin
          if (!rx_frame) begin
            ring_state <= RING_IDLE;
          end else begin
            case (rx_position)
              3'd1:    frame_address[15:8] <= rx_data;
              3'd2:    frame_address[7:0]  <= rx_data;
              3'd3:    frame_data[31:24]   <= rx_data;
              3'd4:    frame_data[23:16]   <= rx_data;
              3'd5:    frame_data[15:8]    <= rx_data;
              default: frame_data[7:0]     <= rx_data;
            endcase
            if (rx_position == 3'd6) begin
              ring_state <= RING_PENDING;
            end
          end
        end
        RING_PENDING: begin
          if (core_in_reset) begin
            frame_status <= STATUS_CORE_RESET;
            frame_data   <= '0;
            tx_position  <= '0;
            ring_state   <= RING_RESPOND;
          end else if (!ack_ring && !core_event) begin
            request     <= 1'b1;
            request_seq <= !request_seq;
            ring_state  <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (ack_match) begin
            request      <= 1'b0;
            frame_status <= ack_status;
            frame_data   <= ack_data;
            tx_position  <= '0;
            ring_state   <= RING_RESPOND;
          end else if (core_event) begin
            request      <= 1'b0;
            frame_status <= STATUS_CORE_RESET;
            frame_data   <= '0;
            tx_position  <= '0;
            ring_state   <= RING_RESPOND;
          end
        end
        default: begin
          ring_out_data  <= tx_byte;
          ring_out_frame <= 1'b1;
          tx_position    <= tx_position + 3'd1;
          if (tx_position == 3'd6) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // RING TRANSMITTER
  always_comb begin
    case (tx_position)
      3'd0:    tx_byte = {frame_write, frame_broadcast, frame_status, frame_node};
      3'd1:    tx_byte = frame_address[15:8];
      3'd2:    tx_byte = frame_address[7:0];
      3'd3:    tx_byte = frame_data[31:24];
      3'd4:    tx_byte = frame_data[23:16];
      3'd5:    tx_byte = frame_data[15:8];
      default: tx_byte = frame_data[7:0];
    endcase
  end

  // CORE RESET EVENT
  // These flops live through a core reset and are cleared only by the ring reset. A reset that
  // starts while the last event is still unacknowledged is merged into it.
  assign event_pending = reset_event != event_seen_core;

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      core_rst_q  <= 1'b0;
      reset_event <= 1'b0;
    end else begin
      core_rst_q <= rst_n;
      if (core_rst_q && !rst_n && !event_pending) begin
        reset_event <= !reset_event;
      end
    end
  end

  // CORE HALF SEQUENCE
  // Either reset sends the core half to CORE_SETTLE. It leaves one cycle after the ring half's
  // acknowledge of the last reset event matches and the master is free. The two synchronizers
  // differ by at most one cycle, so a request dropped with the acknowledge is already seen low.
  assign core_half_rst_n = rst_n && ring_rst_core_n;
  assign accept          = (core_state == CORE_IDLE) && request_core;

  always_ff @(posedge clk) begin
    if (!core_half_rst_n) begin
      core_state    <= CORE_SETTLE;
      ack           <= 1'b0;
      req_valid     <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (core_state)
        CORE_SETTLE: begin
          if (!event_pending && !master_busy) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (accept) begin
            req_valid  <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (rsp_valid) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_core) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE FIELDS
  // The ring half may still take these while its copy of ack falls after a core reset, so only
  // the ring reset clears them.
  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      ack_seq    <= 1'b0;
      ack_status <= '0;
      ack_data   <= '0;
    end else if (core_half_rst_n) begin
      if (accept) begin
        ack_seq <= request_seq;
      end
      if ((core_state == CORE_ACCESS) && rsp_valid) begin
        ack_status <= rsp_status;
        ack_data   <= rsp_rdata;
      end
    end
  end

  // REQUEST TO THE MASTER
  // A ring reset leaves the master running, so the request fields stay as they are and its
  // response is awaited and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write     <= 1'b0;
      req_broadcast <= 1'b0;
      req_node      <= '0;
      req_addr      <= '0;
      req_wdata     <= '0;
      master_busy   <= 1'b0;
    end else begin
      if (core_half_rst_n && accept) begin
        req_write     <= frame_write;
        req_broadcast <= frame_broadcast;
        req_node      <= frame_node;
        req_addr      <= frame_address;
        req_wdata     <= frame_data;
      end
      if (req_valid) begin
        master_busy <= 1'b1;
      end else if (rsp_valid) begin
        master_busy <= 1'b0;
      end
    end
  end

endmodule
