// Word of each pair of a drained section, from a mixed-radix counter in digit-reversed weights.
module drain_address (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       setup,              // fields valid in this cycle
  input  logic       n1536,
  input  logic       time_domain,        // despread PUSCH section, else subcarriers
  input  logic [6:0] prb_start,
  input  logic [6:0] prb_count,
  output logic       ready,              // bank and address hold the next pair
  input  logic       advance,            // that pair is read, only while ready
  output logic [1:0] bank,
  output logic [7:0] address
);

  // A despread section's pair q sits at inverse lane output 2q (q < 3P) or 2q - 6P + 1, at
  // position sum(d_i sigma_i) of that output's digits d_i. The counter adds 2 to digit 0 and
  // carries upward, so a step moves the position by one of seven deltas of the section:
  //   no carry:               2 sigma_0
  //   carry stops at digit i: sigma_(i-1) + sigma_i + sigma_0 - 6P
  //   carry out (odd half):   1 + 2 sigma_0 - 6P
  // A subcarrier section steps by 1. The position then gives the bin pair and its word.

  // SETUP STAGE 1: FACTORS OF P
  logic       setup_2;
  logic       n1536_held;
  logic       time_held;
  logic [2:0] twos;                      // power of 2 in 6P
  logic [2:0] threes;                    // power of 3 in 6P
  logic [1:0] fives;
  logic [6:0] multiple;                  // sigma_0 / 2^twos
  logic [9:0] six_start;

  logic [2:0] trailing;
  logic [6:0] odd;

  always_comb begin
    trailing = 3'd6;
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      if (prb_count[bit_index]) begin
        trailing = 3'(bit_index);
      end
    end
    odd = prb_count >> trailing;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_2 <= 1'b0;
      n1536_held <= 1'b0;
      time_held <= 1'b0;
      twos <= '0;
      threes <= '0;
      fives <= '0;
      multiple <= '0;
      six_start <= '0;
    end else begin
      setup_2 <= setup;
      if (setup) begin
        n1536_held <= n1536;
        time_held <= time_domain;
        twos <= trailing + 3'd1;
        six_start <= 10'({prb_start, 2'b00}) + 10'({prb_start, 1'b0});
        case (odd)
          7'd3: begin
            threes <= 3'd2;
            fives <= 2'd0;
            multiple <= 7'd3;
          end
          7'd5: begin
            threes <= 3'd1;
            fives <= 2'd1;
            multiple <= 7'd3;
          end
          7'd9: begin
            threes <= 3'd3;
            fives <= 2'd0;
            multiple <= 7'd9;
          end
          7'd15: begin
            threes <= 3'd2;
            fives <= 2'd1;
            multiple <= 7'd9;
          end
          7'd25: begin
            threes <= 3'd1;
            fives <= 2'd2;
            multiple <= 7'd15;
          end
          7'd27: begin
            threes <= 3'd4;
            fives <= 2'd0;
            multiple <= 7'd27;
          end
          7'd45: begin
            threes <= 3'd3;
            fives <= 2'd1;
            multiple <= 7'd27;
          end
          7'd75: begin
            threes <= 3'd2;
            fives <= 2'd2;
            multiple <= 7'd45;
          end
          7'd81: begin
            threes <= 3'd5;
            fives <= 2'd0;
            multiple <= 7'd81;
          end
          default: begin
            threes <= 3'd1;
            fives <= 2'd0;
            multiple <= 7'd1;
          end
        endcase
      end
    end
  end

  // SETUP STAGE 2: RADICES, FIRST PAIR, FIXED DELTAS
  // Radices in pass order are 5 for each factor 5, 3 for each factor 3, 2 for an odd power
  // of two and 4 for the rest. Unused digits take radix 1, so a carry runs through them.
  logic [2:0]  digit_count;
  logic [2:0]  radix_of [1:5];
  logic [9:0]  sigma_first;
  logic [9:0]  offset;                   // sigma_0 - 6P
  logic [9:0]  first_raw;

  logic        five;                     // digit 0 has radix 5, else 3
  logic [2:0]  radix [1:5];
  logic [9:0]  first;
  logic [9:0]  delta_offset;
  logic [9:0]  delta [0:6];

  logic        walking;
  logic [2:0]  walk_digit;
  logic [9:0]  walk_sigma;
  logic [2:0]  walk_radix;
  logic [9:0]  walk_next;

  always_comb begin
    digit_count = 3'(fives) + threes + 3'(twos[0]) + 3'(twos >> 1);
    for (int digit = 1; digit <= 5; digit++) begin
      if (3'(digit) < 3'(fives)) begin
        radix_of[digit] = 3'd5;
      end else if (3'(digit) < 3'(fives) + threes) begin
        radix_of[digit] = 3'd3;
      end else if (3'(digit) < 3'(fives) + threes + 3'(twos[0])) begin
        radix_of[digit] = 3'd2;
      end else if (3'(digit) < digit_count) begin
        radix_of[digit] = 3'd4;
      end else begin
        radix_of[digit] = 3'd1;
      end
    end
    sigma_first = 10'(multiple) << twos;
    offset = (fives != 2'd0) ? 10'(-{sigma_first, 2'b00}) : 10'(-{sigma_first, 1'b0});
    first_raw = six_start - (n1536_held ? 10'd225 : 10'd300);
  end

  assign walk_radix = radix[walk_digit];
  assign walk_next = (walk_radix[0] ? walk_sigma : 10'd0) + (walk_radix[2] ? {walk_sigma[7:0], 2'b00} : {walk_sigma[8:0], 1'b0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      five <= 1'b0;
      first <= '0;
      delta_offset <= '0;
      walking <= 1'b0;
      walk_digit <= '0;
      walk_sigma <= '0;
      for (int digit = 1; digit <= 5; digit++) begin
        radix[digit] <= '0;
      end
      for (int step = 0; step <= 6; step++) begin
        delta[step] <= '0;
      end
    end else begin
      if (setup_2) begin
        five <= fives != 2'd0;
        first <= (six_start < (n1536_held ? 10'd225 : 10'd300)) ? first_raw + (n1536_held ? 10'd768 : 10'd0) : first_raw;
        delta_offset <= offset;
        for (int digit = 1; digit <= 5; digit++) begin
          radix[digit] <= radix_of[digit];
        end
        delta[0] <= {sigma_first[8:0], 1'b0};
        delta[6] <= 10'd1 + sigma_first + offset;
        walking <= 1'b1;
        walk_digit <= digit_count - 3'd1;
        walk_sigma <= 10'd1;
      end else if (walking) begin
        // sigma_(i-1) = r_i sigma_i, from the last digit up to digit 1
        delta[walk_digit] <= walk_next + walk_sigma + delta_offset;
        walk_sigma <= walk_next;
        walk_digit <= walk_digit - 3'd1;
        walking <= walk_digit != 3'd1;
      end
    end
  end

  // FILL
  // The counter runs four pairs ahead of the output, so the word of the next pair waits on bank
  // and address and a read takes it at once. After a setup the pipeline steps four times as soon
  // as the deltas are known, which is at most eleven cycles after the setup.
  logic [2:0] fill_left;
  logic       shift;

  assign shift = advance || ((fill_left != 3'd0) && !setup_2 && !walking);
  assign ready = fill_left == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_left <= '0;
    end else if (setup) begin
      fill_left <= 3'd4;
    end else if (shift && (fill_left != 3'd0)) begin
      fill_left <= fill_left - 3'd1;
    end
  end

  // COUNTER
  logic [2:0] digit [0:5];
  logic [9:0] position;
  logic       carry_first;
  logic [5:1] full;
  logic [6:1] reach;                     // the carry reaches digit i
  logic [9:0] step_delta;

  always_comb begin
    carry_first = five ? (digit[0] >= 3'd3) : (digit[0] >= 3'd1);
    reach[1] = carry_first;
    for (int i = 1; i <= 5; i++) begin
      full[i] = (digit[i] + 3'd1) == radix[i];
      reach[i + 1] = reach[i] && full[i];
    end
    step_delta = delta[6];
    for (int i = 5; i >= 1; i--) begin
      if (reach[i] && !full[i]) begin
        step_delta = delta[i];
      end
    end
    if (!carry_first) begin
      step_delta = delta[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      position <= '0;
      for (int i = 0; i <= 5; i++) begin
        digit[i] <= '0;
      end
    end else if (shift) begin
      position <= position + (time_held ? step_delta : 10'd1);
      if (!carry_first) begin
        digit[0] <= digit[0] + 3'd2;
      end else if (reach[6]) begin
        digit[0] <= 3'd1;
      end else begin
        digit[0] <= digit[0] - (five ? 3'd3 : 3'd1);
      end
      for (int i = 1; i <= 5; i++) begin
        if (reach[i]) begin
          digit[i] <= full[i] ? 3'd0 : digit[i] + 3'd1;
        end
      end
    end
  end

  // OUTPUT PIPELINE
  // Bin pair m = first + position (mod H) is lane output 2m, or 2m - H + 1 for m >= H/2. Its
  // word is bank (digit sum of k) and address rev4(k mod 256). The stages move with the counter.
  logic [10:0] pair_sum;
  logic [9:0]  bin_pair;
  logic [9:0]  lane_index;
  logic [10:0] wrapped;
  logic [10:0] twice_low;

  assign wrapped = pair_sum - (n1536_held ? 11'd768 : 11'd1024);
  assign twice_low = {bin_pair, 1'b0} - (n1536_held ? 11'd767 : 11'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_sum <= '0;
      bin_pair <= '0;
      lane_index <= '0;
      bank <= '0;
      address <= '0;
    end else if (shift) begin
      pair_sum <= 11'(first) + 11'(position);
      bin_pair <= wrapped[10] ? pair_sum[9:0] : wrapped[9:0];
      lane_index <= (bin_pair < (n1536_held ? 10'd384 : 10'd512)) ? {bin_pair[8:0], 1'b0} : twice_low[9:0];
      bank <= 2'(lane_index[9:8] + lane_index[7:6] + lane_index[5:4] + lane_index[3:2] + lane_index[1:0]);
      address <= {lane_index[1:0], lane_index[3:2], lane_index[5:4], lane_index[7:6]};
    end
  end

endmodule
