// Pair station that takes whole sections from the two tiles of a pair in turn.
module merge_station #(
  parameter int PAIR = 0,
  parameter int CREDITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // TILE EGRESS
  input  logic [1:0]   in_valid,
  output logic [1:0]   in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_first,
  input  logic [1:0]   in_last,

  // HOP TO THE PORT
  // The port sits at the far end of the spine, so the hop runs from register to register in both
  // directions. A beat leaves only against a credit, a free place in the port queue, and nothing
  // from the port can stop it on the way.
  output logic         hop_valid,
  output logic [65:0]  hop_word,    // first, last, data
  output logic         hop_request, // beat waiting here, for the port arbiter
  input  logic         hop_credit   // a place freed at the port
);

  localparam int COUNT_WIDTH = $clog2(CREDITS + 1);

  logic                   grant;          // tile that may send
  logic                   grant_next;
  logic                   busy;           // section in progress
  logic                   busy_next;
  logic                   sel_valid;
  logic [63:0]            sel_data;
  logic                   sel_first;
  logic                   sel_last;
  logic                   take;
  logic [2:0]             tile;
  logic [63:0]            rewritten;
  logic [65:0]            sel_word;

  logic                   stage_valid;
  logic                   skid_valid;
  logic [65:0]            skid_word;
  logic                   stage_free;
  logic                   skid_next;
  logic                   credit_landed;
  logic [COUNT_WIDTH-1:0] credits;        // credits in hand
  logic                   send_ok;

  // GRANTED TILE
  assign sel_valid = in_valid[grant];
  assign sel_data = in_data[64*grant +: 64];
  assign sel_first = in_first[grant];
  assign sel_last = in_last[grant];

  // Each tile's ready is a register of its own, apart from the grant that steers the data, so it
  // leaves for the tile without the select's fanout in front of it.
  assign take = sel_valid && (in_ready[0] || in_ready[1]);

  // ARBITER
  // Round-robin by whole section. An idle grant moves to a waiting tile.
  assign busy_next = take ? !sel_last : busy;
  assign grant_next = (!busy_next && (take || !sel_valid) && in_valid[!grant]) ? !grant : grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      busy <= 1'b0;
    end else begin
      grant <= grant_next;
      busy <= busy_next;
    end
  end

  // GLOBAL AXC
  assign tile = 3'(2 * PAIR) + {2'b00, grant};
  assign rewritten = sel_first ? {sel_data[60:58], tile, sel_data[57:0]} : sel_data;
  assign sel_word = {sel_first, sel_last, rewritten};

  // STAGE REGISTER
  // A registered stage with a skid register, which sends against the credits.
  assign stage_free = !stage_valid || send_ok;
  assign skid_next = !stage_free && (skid_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 2'b00;
    end else begin
      if (stage_free) begin
        stage_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
      in_ready[0] <= !skid_next && !grant_next;
      in_ready[1] <= !skid_next && grant_next;
    end
  end

  // The data enables leave out the tiles' valids. An empty register takes whatever is offered
  // and its valid says whether it counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_word <= '0;
      skid_word <= '0;
    end else begin
      if (stage_free) begin
        hop_word <= skid_valid ? skid_word : sel_word;
      end
      if (!skid_valid) begin
        skid_word <= sel_word;
      end
    end
  end

  // CREDITS
  // A returned credit is registered as it lands and counts from the next cycle, so the long wire
  // ends at a register here too.
  assign send_ok = (credits != '0) || credit_landed;
  assign hop_valid = stage_valid && send_ok;

  // The port arbiter takes the stage register itself as an early request, with no gate in front
  // of the long wire. A station short of credits has beats in the port queue or credits on their
  // way back, so its request is at most two cycles early.
  assign hop_request = stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_landed <= 1'b0;
      credits <= COUNT_WIDTH'(CREDITS);
    end else begin
      credit_landed <= hop_credit;
      credits <= credits + COUNT_WIDTH'(credit_landed) - COUNT_WIDTH'(hop_valid);
    end
  end

endmodule
