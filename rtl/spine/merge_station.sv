// Pair station that takes whole sections from the two tiles of a pair in turn.
module merge_station #(
  parameter int PAIR = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // TILE EGRESS
  input  logic [1:0]   in_valid,
  output logic [1:0]   in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_first,
  input  logic [1:0]   in_last,

  // TOWARD THE PORT
  // Every output is a register, since the port may sit at the far end of the spine.
  output logic         out_valid,
  input  logic         out_ready,
  output logic [65:0]  out_word     // first, last, data
);

  logic        grant;        // tile that may send
  logic        busy;         // section in progress
  logic        busy_next;
  logic        stage_ready;
  logic        sel_valid;
  logic [63:0] sel_data;
  logic        sel_first;
  logic        sel_last;
  logic        take;
  logic [2:0]  tile;
  logic [63:0] rewritten;

  // GRANTED TILE
  assign sel_valid = in_valid[grant];
  assign sel_data = in_data[64*grant +: 64];
  assign sel_first = in_first[grant];
  assign sel_last = in_last[grant];

  // The grant is a register, so no tile's valid reaches the other tile's ready.
  assign in_ready[0] = stage_ready && !grant;
  assign in_ready[1] = stage_ready && grant;
  assign take = sel_valid && stage_ready;

  // ARBITER
  // Round-robin by whole section. An idle grant moves to a waiting tile.
  assign busy_next = take ? !sel_last : busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
      if (!busy_next && (take || !sel_valid) && in_valid[!grant]) begin
        grant <= !grant;
      end
    end
  end

  // GLOBAL AXC
  assign tile = 3'(2 * PAIR) + {2'b00, grant};
  assign rewritten = sel_first ? {sel_data[60:58], tile, sel_data[57:0]} : sel_data;

  // STAGE REGISTER
  skid_buffer #(
    .WIDTH(66)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(sel_valid),
    .in_ready(stage_ready),
    .in_data({sel_first, sel_last, rewritten}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_word)
  );

endmodule
