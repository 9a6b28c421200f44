// Word of sample pair j of a section, in natural order, for the drain reader.
module pair_map (
  input  logic clk,
  input  logic n1536,
  input  logic time_domain,              // despread PUSCH section, else subcarriers
  input  logic [6:0] prb_start,
  input  logic [6:0] prb_count,
  input  logic [9:0] pair,
  output logic [1:0] bank,               // eleven cycles after the inputs
  output logic [7:0] address
);

  localparam int DIGITS = 6;

  // STAGE 1: LANE OUTPUT INDEX, RADICES OF 6 P, FIRST PAIR OF THE SECTION
  // A despread pair j sits at inverse lane output 2j, or 2j - 6P + 1 in the second half.
  logic [8:0] three_p;
  logic [9:0] six_p;
  logic [10:0] twice_pair;
  logic [9:0] lane_index;
  logic [1:0] fives;
  logic [2:0] threes;
  logic [2:0] twos;
  logic [3*DIGITS-1:0] factor_radix;     // radix of digit k in [3k+2:3k]
  logic signed [10:0] first_pair_raw;
  logic [10:0] carrier_words;

  always_comb begin
    three_p = 9'(prb_count) * 9'd3;
    six_p = 10'(prb_count) * 10'd6;
    twice_pair = {pair, 1'b0};
    lane_index = (pair < 10'(three_p)) ? twice_pair[9:0] : 10'(twice_pair - 11'(six_p) + 11'd1);
    fives = (prb_count % 7'd25 == 0) ? 2'd2 : ((prb_count % 7'd5 == 0) ? 2'd1 : 2'd0);
    if (prb_count % 7'd81 == 0) begin
      threes = 3'd5;
    end else if (prb_count % 7'd27 == 0) begin
      threes = 3'd4;
    end else if (prb_count % 7'd9 == 0) begin
      threes = 3'd3;
    end else if (prb_count % 7'd3 == 0) begin
      threes = 3'd2;
    end else begin
      threes = 3'd1;
    end
    twos = 3'd1;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ((prb_count & 7'((1 << (bit_index + 1)) - 1)) == 7'd0) begin
        twos = 3'(bit_index + 2);
      end
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (!time_domain) begin
        factor_radix[3*digit +: 3] = 3'd1;
      end else if (3'(digit) < 3'(fives)) begin
        factor_radix[3*digit +: 3] = 3'd5;
      end else if (3'(digit) < 3'(fives) + threes) begin
        factor_radix[3*digit +: 3] = 3'd3;
      end else if (3'(digit) < 3'(fives) + threes + twos[0]) begin
        factor_radix[3*digit +: 3] = 3'd2;
      end else if (3'(digit) < 3'(fives) + threes + twos[0] + (twos >> 1)) begin
        factor_radix[3*digit +: 3] = 3'd4;
      end else begin
        factor_radix[3*digit +: 3] = 3'd1;
      end
    end
    carrier_words = n1536 ? 11'd768 : 11'd1024;
    first_pair_raw = $signed({1'b0, 10'(prb_start) * 10'd6}) - (n1536 ? 11'sd225 : 11'sd300);
  end

  logic [9:0] value [DIGITS+1];
  logic [3*DIGITS-1:0] radix [DIGITS+1];
  logic [2:0] digit_value [DIGITS+1];
  logic [9:0] reversed [DIGITS+1];
  logic signed [10:0] first_pair [DIGITS+3];
  logic [10:0] words [DIGITS+3];

  always_ff @(posedge clk) begin
    value[0] <= time_domain ? lane_index : pair;
    radix[0] <= factor_radix;
    digit_value[0] <= '0;
    reversed[0] <= '0;
    first_pair[0] <= first_pair_raw;
    words[0] <= carrier_words;
  end

  // STAGES 2 TO 7: ONE DIGIT A STAGE
  // Digit k of the lane output index is split off, and the position is built by Horner's rule
  // from the digits already split off: position = (...(d0 R1 + d1) R2 + ...) R5 + d5.
  for (genvar stage = 0; stage < DIGITS; stage++) begin : g_digit
    logic [2:0] stage_radix;
    logic [2:0] previous_radix;
    logic [9:0] quotient;
    logic [2:0] remainder;
    logic [20:0] third;                  // exact division by 3 and 5 below 1024
    logic [19:0] fifth;
    logic [4:0] base4_sum;
    logic [5:0] base16_sum;

    assign stage_radix = radix[stage][3*stage +: 3];
    assign previous_radix = (stage == 0) ? 3'd1 : radix[stage][3*(stage == 0 ? 0 : stage - 1) +: 3];

    always_comb begin
      third = value[stage] * 11'd683;
      fifth = value[stage] * 10'd205;
      base4_sum = 5'(value[stage][9:8]) + 5'(value[stage][7:6]) + 5'(value[stage][5:4]) + 5'(value[stage][3:2]) + 5'(value[stage][1:0]);
      base16_sum = 6'(value[stage][9:8]) + 6'(value[stage][7:4]) + 6'(value[stage][3:0]);
      case (stage_radix)
        3'd2: begin
          quotient = value[stage] >> 1;
          remainder = {2'b00, value[stage][0]};
        end
        3'd3: begin
          quotient = third[20:11];
          remainder = 3'(base4_sum % 5'd3);
        end
        3'd4: begin
          quotient = value[stage] >> 2;
          remainder = {1'b0, value[stage][1:0]};
        end
        3'd5: begin
          quotient = 10'(fifth[19:10]);
          remainder = 3'(base16_sum % 6'd5);
        end
        default: begin
          quotient = value[stage];
          remainder = '0;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      value[stage + 1] <= quotient;
      radix[stage + 1] <= radix[stage];
      digit_value[stage + 1] <= remainder;
      reversed[stage + 1] <= 10'(reversed[stage] * previous_radix) + 10'(digit_value[stage]);
      if (stage == 0 && first_pair[stage] < 0) begin
        first_pair[stage + 1] <= first_pair[stage] + $signed(words[stage]);
      end else begin
        first_pair[stage + 1] <= first_pair[stage];
      end
      words[stage + 1] <= words[stage];
    end
  end

  // STAGE 8: POSITION
  logic [9:0] position;
  logic time_pipe [DIGITS+1];

  always_ff @(posedge clk) begin
    time_pipe[0] <= time_domain;
    for (int stage = 1; stage <= DIGITS; stage++) begin
      time_pipe[stage] <= time_pipe[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    position <= time_pipe[DIGITS] ? 10'(reversed[DIGITS] * radix[DIGITS][3*(DIGITS-1) +: 3]) + 10'(digit_value[DIGITS]) : value[DIGITS];
    first_pair[DIGITS+1] <= first_pair[DIGITS];
    words[DIGITS+1] <= words[DIGITS];
  end

  // STAGE 9: BIN PAIR, FIRST PAIR PLUS POSITION
  logic [10:0] pair_sum;
  logic [10:0] words_9;

  always_ff @(posedge clk) begin
    pair_sum <= 11'(first_pair[DIGITS+1]) + 11'(position);
    words_9 <= words[DIGITS+1];
  end

  // STAGE 10: FFT LANE OUTPUT INDEX
  // Bin pair m = first pair + position (mod H) sits at lane output 2m, or 2m - H + 1 for m >= H/2.
  logic [12:0] twice_sum;
  logic [12:0] lane_words;
  logic [9:0] fft_index;

  assign twice_sum = {1'b0, pair_sum, 1'b0};
  assign lane_words = {2'b00, words_9};

  always_ff @(posedge clk) begin
    if (twice_sum < lane_words) begin
      fft_index <= twice_sum[9:0];
    end else if (twice_sum < {lane_words[11:0], 1'b0}) begin
      fft_index <= 10'(twice_sum - lane_words + 13'd1);
    end else if (twice_sum < {lane_words[11:0], 1'b0} + lane_words) begin
      fft_index <= 10'(twice_sum - {lane_words[11:0], 1'b0});
    end else begin
      fft_index <= 10'(twice_sum - {lane_words[11:0], 1'b0} - lane_words + 13'd1);
    end
  end

  // STAGE 11: BANK AND ADDRESS
  always_ff @(posedge clk) begin
    bank <= 2'(fft_index[9:8] + fft_index[7:6] + fft_index[5:4] + fft_index[3:2] + fft_index[1:0]);
    address <= {fft_index[1:0], fft_index[3:2], fft_index[5:4], fft_index[7:6]};
  end

endmodule
