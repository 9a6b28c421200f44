// Tile ingress port, burst checks and cyclic-prefix removal into the fill buffer.
module tile_ingress #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_active,
  input  logic [8:0]  carrier,      // bit a: local AxC a is 15 MHz

  // PORT
  input  logic        din_valid,
  output logic        din_ready,
  input  logic [63:0] din_data,
  input  logic [3:0]  din_axc,
  input  logic [3:0]  din_sym,
  input  logic [3:0]  din_sf,
  input  logic        din_last,

  // FILL BUFFER
  input  logic        fill_valid,
  input  logic [1:0]  fill_buffer,
  output logic        write_enable,
  output logic [1:0]  write_buffer,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,

  // FINISHED JOB
  output logic        job_valid,
  output logic [1:0]  job_buffer,
  output logic [3:0]  job_axc,
  output logic [3:0]  job_sf,
  output logic [3:0]  job_sym,
  output logic        job_n1536,

  output logic        ev_burst_ok,
  output logic        ev_burst_bad
);

  localparam int AXC_COUNT = 3 * LANES;

  logic        accept;
  logic        ready_next;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_axc;
  logic [3:0]  beat_sym;
  logic [3:0]  beat_sf;
  logic        beat_last;

  logic [15:0] carrier_wide;
  logic        beat_n1536;
  logic        beat_served;
  logic [6:0]  prefix_beats;

  logic        in_burst;
  logic        first_beat;
  logic        served;
  logic [6:0]  prefix_left;
  logic [9:0]  pair;
  logic [9:0]  final_pair;
  logic        pairs_full;
  logic        useful;
  logic        burst_good;
  logic [7:0]  word_upper;
  logic [1:0]  word_low;
  logic [1:0]  low_last;

  // Time word w (samples 2w and 2w+1) is w = 4u + l at 2048 points and 3u + l at 1536. It
  // goes to address u of bank (l + digit sum of u in base 4) mod 4, the placement the
  // engine's first pass reads.
  function automatic logic [1:0] fill_bank(input logic [7:0] upper, input logic [1:0] low);
    fill_bank = low + upper[7:6] + upper[5:4] + upper[3:2] + upper[1:0];
  endfunction

  // INPUT REGISTER
  assign accept = din_valid && din_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_axc <= '0;
      beat_sym <= '0;
      beat_sf <= '0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_last <= din_last;
        beat_axc <= din_axc;
        beat_sym <= din_sym;
        beat_sf <= din_sf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= din_data;
    end
  end

  // READY
  // Ready drops for every burst end until the sorter has handed over the next buffer.
  assign ready_next = fill_valid && !mbist_active && !(accept && din_last) && !(beat_valid && beat_last) && !job_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      din_ready <= 1'b0;
    end else begin
      din_ready <= ready_next;
    end
  end

  // BURST TAG
  assign carrier_wide = {7'd0, carrier};
  assign beat_n1536 = carrier_wide[beat_axc];
  assign beat_served = beat_axc < 4'(AXC_COUNT);

  always_comb begin
    case ({beat_n1536, (beat_sym == 4'd0) || (beat_sym == 4'd7)})
      2'b00: prefix_beats = 7'd72;
      2'b01: prefix_beats = 7'd80;
      2'b10: prefix_beats = 7'd54;
      default: prefix_beats = 7'd60;
    endcase
  end

  // BURST COUNT
  assign first_beat = !in_burst;
  assign useful = !first_beat && (prefix_left == 7'd0) && !pairs_full;
  // A burst is good when its final beat carries the final useful pair.
  assign burst_good = served && useful && (pair == final_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      served <= 1'b0;
      prefix_left <= '0;
      pair <= '0;
      final_pair <= '0;
      pairs_full <= 1'b0;
      word_upper <= '0;
      word_low <= '0;
      low_last <= '0;
      job_axc <= '0;
      job_sf <= '0;
      job_sym <= '0;
      job_n1536 <= 1'b0;
    end else if (beat_valid) begin
      in_burst <= !beat_last;
      if (first_beat) begin
        served <= beat_served;
        prefix_left <= prefix_beats - 7'd1;
        pair <= '0;
        final_pair <= beat_n1536 ? 10'd767 : 10'd1023;
        pairs_full <= 1'b0;
        word_upper <= '0;
        word_low <= '0;
        low_last <= beat_n1536 ? 2'd2 : 2'd3;
        job_axc <= beat_axc;
        job_sf <= beat_sf;
        job_sym <= beat_sym;
        job_n1536 <= beat_n1536;
      end else if (prefix_left != 7'd0) begin
        prefix_left <= prefix_left - 7'd1;
      end else if (!pairs_full) begin
        pair <= pair + 10'd1;
        pairs_full <= pair == final_pair;
        if (word_low == low_last) begin
          word_low <= '0;
          word_upper <= word_upper + 8'd1;
        end else begin
          word_low <= word_low + 2'd1;
        end
      end
    end
  end

  // FILL WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_buffer <= '0;
      write_bank <= '0;
      write_address <= '0;
    end else begin
      write_enable <= beat_valid && useful;
      write_buffer <= fill_buffer;
      write_bank <= fill_bank(word_upper, word_low);
      write_address <= word_upper;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= beat_data;
  end

  // BURST END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_buffer <= '0;
      ev_burst_ok <= 1'b0;
      ev_burst_bad <= 1'b0;
    end else begin
      job_valid <= beat_valid && beat_last && burst_good;
      job_buffer <= fill_buffer;
      ev_burst_ok <= beat_valid && beat_last && burst_good;
      ev_burst_bad <= beat_valid && beat_last && !burst_good;
    end
  end

endmodule
