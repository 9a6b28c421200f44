// Ingress port register, burst tag decode and bad-tag discard.
module ingress_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // PORT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [5:0]  in_axc,
  input  logic [3:0]  in_sym,
  input  logic [3:0]  in_sf,
  input  logic        in_last,

  // BEATS TO THE STATIONS
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [2:0]  beat_tile,
  output logic [3:0]  beat_axc,    // local AxC
  output logic [3:0]  beat_sym,
  output logic [3:0]  beat_sf,
  output logic        beat_last,

  output logic        ev_bad_tag
);

  localparam int WIDTH = 80;

  logic             port_valid;
  logic             port_ready;
  logic [WIDTH-1:0] port_word;
  logic [63:0]      port_data;
  logic [5:0]       port_axc;
  logic [3:0]       port_sym;
  logic [3:0]       port_sf;
  logic             port_last;
  logic             port_bad;
  logic             port_pop;
  logic             in_bad;

  logic             first_beat;
  logic [5:0]       held_axc;
  logic [3:0]       held_sym;
  logic [3:0]       held_sf;
  logic             held_bad;
  logic [5:0]       tag_axc;
  logic             tag_bad;

  // TAG CHECK
  // Checked ahead of the port register to keep the station paths short.
  assign in_bad = (in_axc >= 6'd48) || (in_sym > 4'd13) || (in_sf > 4'd9);

  // PORT REGISTER
  skid_buffer #(
    .WIDTH(WIDTH)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data({in_bad, in_last, in_sf, in_sym, in_axc, in_data}),
    .out_valid(port_valid),
    .out_ready(port_ready),
    .out_data(port_word)
  );

  assign port_data = port_word[63:0];
  assign port_axc = port_word[69:64];
  assign port_sym = port_word[73:70];
  assign port_sf = port_word[77:74];
  assign port_last = port_word[78];
  assign port_bad = port_word[79];

  // The tag of the first beat holds for the whole burst.
  assign tag_axc = first_beat ? port_axc : held_axc;
  assign tag_bad = first_beat ? port_bad : held_bad;

  // BURST STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= 1'b1;
      held_axc <= '0;
      held_sym <= '0;
      held_sf <= '0;
      held_bad <= 1'b0;
    end else if (port_pop) begin
      first_beat <= port_last;
      if (first_beat) begin
        held_axc <= port_axc;
        held_sym <= port_sym;
        held_sf <= port_sf;
        held_bad <= port_bad;
      end
    end
  end

  // FORWARD OR DISCARD
  assign beat_valid = port_valid && !tag_bad;
  assign port_ready = tag_bad || beat_ready;
  assign port_pop = port_valid && port_ready;

  assign beat_data = port_data;
  assign beat_tile = tag_axc[2:0];
  assign beat_axc = {1'b0, tag_axc[5:3]};
  assign beat_sym = first_beat ? port_sym : held_sym;
  assign beat_sf = first_beat ? port_sf : held_sf;
  assign beat_last = port_last;

  // BAD TAG EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_bad_tag <= 1'b0;
    end else begin
      ev_bad_tag <= port_pop && first_beat && port_bad;
    end
  end

endmodule
