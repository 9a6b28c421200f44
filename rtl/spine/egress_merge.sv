// Egress merge of the pair stations into the egress port register.
module egress_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [3:0]   pair_rst_n,

  // TILE EGRESS
  input  logic [7:0]   dout_valid,
  output logic [7:0]   dout_ready,
  input  logic [511:0] dout_data,
  input  logic [7:0]   dout_first,
  input  logic [7:0]   dout_last,

  // PORT
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [63:0]  eg_data,
  output logic         eg_first,
  output logic         eg_last,

  output logic         ev_section
);

  logic [3:0]  station_valid;
  logic [3:0]  station_request;
  logic [3:0]  station_ready;
  logic [65:0] station_word [4];

  logic [1:0]  grant;        // station that may send
  logic [1:0]  next_grant;
  logic        busy;         // section in progress
  logic        busy_next;
  logic        port_in_ready;
  logic        sel_valid;
  logic [65:0] sel_word;
  logic        sel_last;
  logic        take;

  logic        port_valid;
  logic [65:0] port_word;

  // PAIR STATIONS
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    merge_station #(
      .PAIR(p)
    ) u_station (
      .clk(clk),
      .rst_n(pair_rst_n[p]),
      .in_valid(dout_valid[2*p +: 2]),
      .in_ready(dout_ready[2*p +: 2]),
      .in_data(dout_data[128*p +: 128]),
      .in_first(dout_first[2*p +: 2]),
      .in_last(dout_last[2*p +: 2]),
      .out_valid(station_valid[p]),
      .out_request(station_request[p]),
      .out_ready(station_ready[p]),
      .out_word(station_word[p])
    );

    assign station_ready[p] = port_in_ready && (grant == p);
  end

  // GRANTED STATION
  assign sel_valid = station_valid[grant];
  assign sel_word = station_word[grant];
  assign sel_last = sel_word[64];
  assign take = sel_valid && port_in_ready;

  // ARBITER
  // Round-robin by whole section, nearest requesting station after the current one.
  assign busy_next = take ? !sel_last : busy;

  always_comb begin
    next_grant = grant;
    for (int step = 3; step >= 1; step--) begin
      if (station_request[2'(grant + step)]) begin
        next_grant = 2'(grant + step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
      if (!busy_next && (take || !station_request[grant])) begin
        grant <= next_grant;
      end
    end
  end

  // PORT REGISTER
  skid_buffer #(
    .WIDTH(66)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .in_valid(sel_valid),
    .in_ready(port_in_ready),
    .in_data(sel_word),
    .out_valid(port_valid),
    .out_ready(eg_ready && enable),
    .out_data(port_word)
  );

  // Closed ports hide a held beat, which is kept for the reopening.
  assign eg_valid = port_valid && enable;
  assign eg_data = port_word[63:0];
  assign eg_last = port_word[64];
  assign eg_first = port_word[65];

  // SECTION EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_section <= 1'b0;
    end else begin
      ev_section <= eg_valid && eg_ready && eg_last;
    end
  end

endmodule
