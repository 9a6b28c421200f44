// Control port register, message checks and routing to the tiles.
module ctl_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [3:0]   pair_rst_n,

  // PORT
  input  logic         ctl_valid,
  output logic         ctl_ready,
  input  logic [31:0]  ctl_data,
  input  logic         ctl_first,
  input  logic         ctl_last,

  // TILE DESCRIPTORS
  output logic [7:0]   dsc_valid,
  input  logic [7:0]   dsc_ready,
  output logic [255:0] dsc_data,
  output logic [7:0]   dsc_first,
  output logic [7:0]   dsc_last,

  output logic         ev_ctl_bad
);

  localparam int WIDTH = 34;

  logic             port_valid;
  logic             port_ready;
  logic [WIDTH-1:0] port_word;
  logic             word_first;
  logic             word_last;
  logic             port_pop;
  logic             in_header_ok;

  logic [3:0]       header_type;
  logic [2:0]       header_tile;   // AxC modulo 8
  logic             header_ok;
  logic [7:0]       header_length;

  logic             active;        // inside a forwarded message
  logic [7:0]       remaining;     // words still to come
  logic [2:0]       active_tile;
  logic             final_word;

  logic             forward;
  logic [2:0]       target;
  logic             target_ready;
  logic             cut;
  logic             malformed;
  logic             bad_event;
  logic             bad_pending;

  logic [3:0]       station_valid;
  logic [3:0]       station_ready;

  // HEADER CHECK
  // Type and AxC are checked ahead of the port register to keep the station paths short.
  assign in_header_ok = (ctl_data[31:28] >= 4'd1) && (ctl_data[31:28] <= 4'd3) && (ctl_data[27:22] < 6'd48);

  // PORT REGISTER
  skid_buffer #(
    .WIDTH(WIDTH + 1)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .in_valid(ctl_valid),
    .in_ready(ctl_ready),
    .in_data({in_header_ok, ctl_first, ctl_last, ctl_data}),
    .out_valid(port_valid),
    .out_ready(port_ready),
    .out_data({header_ok, port_word})
  );

  assign word_last = port_word[32];
  assign word_first = port_word[33];

  // MESSAGE LENGTH
  assign header_type = port_word[31:28];
  assign header_tile = port_word[24:22];

  always_comb begin
    case (header_type)
      4'd1: header_length = 8'd2;
      4'd2: header_length = 8'd1 + {1'b0, port_word[13:7]};
      default: header_length = 8'd1;
    endcase
  end

  // ROUTING
  assign final_word = (remaining == 8'd1);
  assign forward = word_first ? header_ok : active;
  assign target = word_first ? header_tile : active_tile;
  assign target_ready = station_ready[target[2:1]];
  assign port_ready = !forward || target_ready;
  assign port_pop = port_valid && port_ready;

  // MESSAGE CHECK
  // A header in a message cuts it. Short, long and bad messages are counted.
  assign cut = word_first && active;

  always_comb begin
    malformed = 1'b0;
    if (word_first) begin
      if (!header_ok) begin
        malformed = 1'b1;
      end else if (word_last) begin
        malformed = (header_length != 8'd1);
      end else begin
        malformed = (header_length == 8'd1);
      end
    end else if (active) begin
      malformed = word_last != final_word;
    end
  end

  // MESSAGE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= '0;
      active_tile <= '0;
    end else if (port_pop) begin
      if (word_first) begin
        active <= header_ok && !word_last && (header_length != 8'd1);
        remaining <= header_length - 8'd1;
        active_tile <= header_tile;
      end else if (active) begin
        active <= !word_last && !final_word;
        remaining <= remaining - 8'd1;
      end
    end
  end

  // BAD MESSAGE EVENT
  // A cut by a malformed header is two messages in one cycle, so one pulse waits in
  // bad_pending. Another double needs a good header first, which drains it.
  assign bad_event = port_pop && (cut || malformed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ctl_bad <= 1'b0;
      bad_pending <= 1'b0;
    end else begin
      ev_ctl_bad <= bad_event || bad_pending;
      bad_pending <= (port_pop && cut && malformed) || (bad_pending && bad_event);
    end
  end

  // PAIR STATIONS
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    logic [WIDTH-1:0] word;

    assign station_valid[p] = port_valid && forward && (target[2:1] == p);

    split_station #(
      .WIDTH(WIDTH)
    ) u_station (
      .clk(clk),
      .rst_n(pair_rst_n[p]),
      .in_valid(station_valid[p]),
      .in_ready(station_ready[p]),
      .in_side(target[0]),
      .in_data(port_word),
      .out_valid(dsc_valid[2*p +: 2]),
      .out_ready(dsc_ready[2*p +: 2]),
      .out_data(word)
    );

    for (genvar side = 0; side < 2; side++) begin : gen_side
      assign dsc_data[32*(2*p+side) +: 32] = word[31:0];
      assign dsc_last[2*p+side] = word[32];
      assign dsc_first[2*p+side] = word[33];
    end
  end

endmodule
