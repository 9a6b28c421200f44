// Ingress distribution over one station for each tile pair.
module ingress_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   pair_rst_n,

  // BEATS FROM THE PORT
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_tile,
  input  logic [3:0]   beat_axc,
  input  logic [3:0]   beat_sym,
  input  logic [3:0]   beat_sf,
  input  logic         beat_last,

  // TILE INGRESS
  output logic [7:0]   din_valid,
  input  logic [7:0]   din_ready,
  output logic [511:0] din_data,
  output logic [31:0]  din_axc,
  output logic [31:0]  din_sym,
  output logic [31:0]  din_sf,
  output logic [7:0]   din_last,

  output logic         ev_burst
);

  localparam int WIDTH = 77;

  logic [3:0] station_valid;
  logic [3:0] station_ready;
  logic [1:0] pair;

  assign pair = beat_tile[2:1];

  // PAIR STATIONS
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    logic [WIDTH-1:0] word;

    assign station_valid[p] = beat_valid && (pair == p);

    split_station #(
      .WIDTH(WIDTH)
    ) u_station (
      .clk(clk),
      .rst_n(pair_rst_n[p]),
      .in_valid(station_valid[p]),
      .in_ready(station_ready[p]),
      .in_side(beat_tile[0]),
      .in_data({beat_last, beat_sf, beat_sym, beat_axc, beat_data}),
      .out_valid(din_valid[2*p +: 2]),
      .out_ready(din_ready[2*p +: 2]),
      .out_data(word)
    );

    // Both tiles of the pair share the station's data.
    for (genvar side = 0; side < 2; side++) begin : gen_side
      assign din_data[64*(2*p+side) +: 64] = word[63:0];
      assign din_axc[4*(2*p+side) +: 4] = word[67:64];
      assign din_sym[4*(2*p+side) +: 4] = word[71:68];
      assign din_sf[4*(2*p+side) +: 4] = word[75:72];
      assign din_last[2*p+side] = word[76];
    end
  end

  assign beat_ready = station_ready[pair];

  // BURST EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_burst <= 1'b0;
    end else begin
      ev_burst <= beat_valid && beat_ready && beat_last;
    end
  end

endmodule
