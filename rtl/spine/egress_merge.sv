// Egress merge of the pair stations into the egress port queues.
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

  // A credit comes back three cycles after its beat left the station: the hop down, a cycle in
  // the port queue, the hop back. Three places in each queue keep one station at a beat a cycle.
  localparam int CREDITS = 3;

  logic [3:0]  hop_valid;
  logic [65:0] hop_word [4];
  logic [3:0]  hop_request;

  logic [3:0]  head_valid;
  logic [65:0] head_word [4];
  logic [3:0]  request;          // beat at the port or waiting at its station

  logic        open;             // port enable, registered beside the port
  logic [3:0]  grant_hot;        // station on the port
  logic [3:0]  after [4];        // next grant from each station
  logic [3:0]  pick;
  logic        move;
  logic        busy;             // section in progress
  logic        busy_next;
  logic [65:0] out_word;
  logic        take;

  // PAIR STATIONS
  // Each station registers its beat next to its pair and sends it against a credit.
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    logic [CREDITS-1:0] full;            // places holding a beat
    logic [CREDITS-1:0] write_place;     // next free place
    logic [CREDITS-1:0] read_place;      // oldest beat
    logic [65:0]        place_word [CREDITS];
    logic               leave;
    logic               credit;

    merge_station #(
      .PAIR(p),
      .CREDITS(CREDITS)
    ) u_station (
      .clk(clk),
      .rst_n(pair_rst_n[p]),
      .in_valid(dout_valid[2*p +: 2]),
      .in_ready(dout_ready[2*p +: 2]),
      .in_data(dout_data[128*p +: 128]),
      .in_first(dout_first[2*p +: 2]),
      .in_last(dout_last[2*p +: 2]),
      .hop_valid(hop_valid[p]),
      .hop_word(hop_word[p]),
      .hop_request(hop_request[p]),
      .hop_credit(credit)
    );

    // PORT QUEUE
    // The free place at the write pointer takes the hop's wire every cycle, so the long wire
    // ends at a register through a select made here. A valid beat marks the place full and moves
    // the pointer. Beats leave in order from the read pointer, each returning its credit.
    assign leave = take && grant_hot[p];
    assign head_valid[p] = |(full & read_place);

    always_comb begin
      head_word[p] = '0;
      for (int place = 0; place < CREDITS; place++) begin
        head_word[p] = head_word[p] | (place_word[place] & {66{read_place[place]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= '0;
        write_place <= CREDITS'(1);
        read_place <= CREDITS'(1);
        credit <= 1'b0;
        for (int place = 0; place < CREDITS; place++) begin
          place_word[place] <= '0;
        end
      end else begin
        full <= (full & ~(read_place & {CREDITS{leave}})) | (write_place & {CREDITS{hop_valid[p]}});
        if (hop_valid[p]) begin
          write_place <= {write_place[CREDITS-2:0], write_place[CREDITS-1]};
        end
        if (leave) begin
          read_place <= {read_place[CREDITS-2:0], read_place[CREDITS-1]};
        end
        credit <= leave;
        for (int place = 0; place < CREDITS; place++) begin
          if (write_place[place] && !full[place]) begin
            place_word[place] <= hop_word[p];
          end
        end
      end
    end

    assign request[p] = head_valid[p] || hop_request[p];
  end

  // ARBITER
  // Round-robin by whole section, nearest requesting station after the current one. A station
  // requests from its stage register a cycle before its beat reaches the queue, so an idle port
  // has moved its grant by the time the beat is there. Those requests come the length of the
  // spine, so they pass only the one-hot pick on their way to the grant: the pick keeps the
  // current station when no other requests, and whether the grant may move depends on the port's
  // own registers alone. A granted station with nothing in its queue therefore gives up its turn.
  for (genvar c = 0; c < 4; c++) begin : gen_after
    assign after[c][c] = !request[(c + 1) % 4] && !request[(c + 2) % 4] && !request[(c + 3) % 4];
    assign after[c][(c + 1) % 4] = request[(c + 1) % 4];
    assign after[c][(c + 2) % 4] = request[(c + 2) % 4] && !request[(c + 1) % 4];
    assign after[c][(c + 3) % 4] = request[(c + 3) % 4] && !request[(c + 1) % 4] && !request[(c + 2) % 4];
  end

  always_comb begin
    pick = '0;
    for (int c = 0; c < 4; c++) begin
      pick = pick | (after[c] & {4{grant_hot[c]}});
    end
  end

  assign take = eg_valid && eg_ready;
  assign busy_next = take ? !eg_last : busy;
  assign move = !busy_next && (take || !(|(head_valid & grant_hot)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      grant_hot <= 4'b0001;
      busy <= 1'b0;
    end else begin
      open <= enable;
      busy <= busy_next;
      if (move) begin
        grant_hot <= pick;
      end
    end
  end

  // PORT
  // The queue registers drive the pins through selects from registers, inside the output budget.
  // The port opens a cycle after the enable, since the enable comes from the far end of the
  // spine. Closed ports hide held beats, which are kept for the reopening.
  always_comb begin
    out_word = '0;
    for (int p = 0; p < 4; p++) begin
      out_word = out_word | (head_word[p] & {66{grant_hot[p]}});
    end
  end

  assign eg_valid = |(head_valid & grant_hot) && open;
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
