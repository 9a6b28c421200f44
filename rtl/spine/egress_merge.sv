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
  logic [3:0]  station_ready;
  logic [65:0] station_word [4];

  logic [3:0]  port_valid;
  logic [3:0]  port_ready;
  logic [65:0] port_word [4];
  logic [3:0]  request;          // beat at or on its way to the port

  logic [1:0]  grant;            // station on the port
  logic [1:0]  next_grant;
  logic [3:0]  grant_hot;        // one-hot copy for the port select
  logic        busy;             // section in progress
  logic        busy_next;
  logic [65:0] out_word;
  logic        take;

  // PAIR STATIONS
  // Each station registers its beat next to its pair. The port decides from the station
  // registers and its own, so the wire along the spine runs from register to register.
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
      .out_ready(station_ready[p]),
      .out_word(station_word[p])
    );

    // PORT REGISTERS
    // One for each station, so a beat lands at the port without waiting for the grant.
    skid_buffer #(
      .WIDTH(66)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .enable(enable),
      .in_valid(station_valid[p]),
      .in_ready(station_ready[p]),
      .in_data(station_word[p]),
      .out_valid(port_valid[p]),
      .out_ready(port_ready[p]),
      .out_data(port_word[p])
    );

    assign port_ready[p] = eg_ready && enable && grant_hot[p];
    assign request[p] = port_valid[p] || station_valid[p];
  end

  // ARBITER
  // Round-robin by whole section, nearest requesting station after the current one. A station
  // register requests a cycle before its beat reaches the port register, so an idle port has
  // moved its grant by the time the beat lands.
  assign take = eg_valid && eg_ready;
  assign busy_next = take ? !eg_last : busy;

  always_comb begin
    next_grant = grant;
    for (int step = 3; step >= 1; step--) begin
      if (request[2'(grant + step)]) begin
        next_grant = 2'(grant + step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_hot <= 4'b0001;
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
      if (!busy_next && (take || !request[grant])) begin
        grant <= next_grant;
        grant_hot <= 4'b0001 << next_grant;
      end
    end
  end

  // PORT
  // The port registers drive the pins through a select from a register, inside the output budget.
  // Closed ports hide a held beat, which is kept for the reopening.
  always_comb begin
    out_word = '0;
    for (int p = 0; p < 4; p++) begin
      out_word = out_word | (port_word[p] & {66{grant_hot[p]}});
    end
  end

  assign eg_valid = |(port_valid & grant_hot) && enable;
  assign eg_data = out_word[63:0];
  assign eg_last = out_word[64];
  assign eg_first = out_word[65];

  // SECTION EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_section <= 1'b0;
    end else begin
      ev_section <= eg_valid && eg_ready && eg_last;
    end
  end

endmodule
