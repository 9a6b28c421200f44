// Address generator of the transform engine: digit counters, word placement and twiddle exponents.
module engine_address
  import engine_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,                    // job command accepted
  input  logic idft,
  input  logic n1536,
  input  logic [6:0] prb_start,
  input  logic [6:0] prb_count,
  input  logic [3:0] axc_local,
  input  logic advance,                  // the address pipeline moves
  output logic [11:0] exponent,          // stage A2, twiddle exponent of lane 0 (lane 1 in the cross pass)
  output logic exponent_rotation,        // lane 1 takes exponent + 1
  output logic exponent_cross,           // lane 0 takes the unit twiddle
  output logic [39:0] phase_step,
  output logic issue_valid,
  output element_tag_t issue_tag,
  output logic issue_first_pass,
  output logic issue_last_job,
  output logic [7:0] issue_weight_address,
  output logic [1:0] issue_weight_select,
  output logic next_valid,               // the read after the issue stage, same pass
  output logic [1:0] next_bank
);

  // JOB PARAMETERS
  // The command is registered on start. Set-up step 0 factors 6 P and finds the first pair,
  // step 1 sets the radices, the phase step and the pair offsets, and steps 2 to 6 form the
  // strides, the products of the later radices, one multiply a step from the last digit down.
  logic job_idft;
  logic job_n1536;
  logic [6:0] job_prb_start;
  logic [6:0] job_prb_count;
  logic [3:0] job_axc_local;
  logic [7:0] weight_base;
  logic [2:0] radix [6];
  logic [9:0] stride [6];
  logic [2:0] digit_count;
  logic [10:0] carrier_words;            // H, words of the FFT's half-length transform
  logic        carrier_n1536;            // H is 768 words, else 1024
  // Lane output index from 2 x position, by range. Bit 0 of each offset is fixed (0 for ranges 0
  // and 2, 1 for ranges 1 and 3, since the first pair and H are whole words), so only bits 12:1
  // are registers.
  logic [12:1] pair_offset [4];
  logic [12:0] pair_offset_next [4];
  logic setting_up;
  logic [2:0] setup_step;
  logic running;

  always_ff @(posedge clk) begin
    if (start) begin
      job_idft <= idft;
      job_n1536 <= n1536;
      job_prb_start <= prb_start;
      job_prb_count <= prb_count;
      job_axc_local <= axc_local;
    end
  end

  // Set-up step 0: factors of 6 P, first subcarrier pair 6 p0 - 3 NPRB modulo H
  logic [1:0] factor_fives;
  logic [2:0] factor_threes;
  logic [2:0] factor_twos;
  logic [1:0] fives;
  logic [2:0] threes;
  logic [2:0] twos;
  logic signed [10:0] first_pair_raw;
  logic [9:0] first_pair;

  always_comb begin
    factor_fives = (job_prb_count % 7'd25 == 0) ? 2'd2 : ((job_prb_count % 7'd5 == 0) ? 2'd1 : 2'd0);
    if (job_prb_count % 7'd81 == 0) begin
      factor_threes = 3'd5;
    end else if (job_prb_count % 7'd27 == 0) begin
      factor_threes = 3'd4;
    end else if (job_prb_count % 7'd9 == 0) begin
      factor_threes = 3'd3;
    end else if (job_prb_count % 7'd3 == 0) begin
      factor_threes = 3'd2;
    end else begin
      factor_threes = 3'd1;
    end
    factor_twos = 3'd1;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ((job_prb_count & 7'((1 << (bit_index + 1)) - 1)) == 7'd0) begin
        factor_twos = 3'(bit_index + 2);
      end
    end
  end

  assign first_pair_raw = $signed({1'b0, 10'(job_prb_start) * 10'd6}) - (job_n1536 ? 11'sd225 : 11'sd300);

  always_ff @(posedge clk) begin
    if (setting_up && setup_step == 3'd0) begin
      fives <= factor_fives;
      threes <= factor_threes;
      twos <= factor_twos;
      first_pair <= first_pair_raw < 0 ? 10'(first_pair_raw + (job_n1536 ? 11'sd768 : 11'sd1024)) : first_pair_raw[9:0];
      carrier_n1536 <= job_n1536;
    end
  end

  // H takes two values, so only the choice is a register. Held as an 11-bit register, its eight
  // low bits were registers of constant zero, which synthesis removes while an equivalence check
  // of the netlist against the RTL takes the RTL's as free.
  assign carrier_words = carrier_n1536 ? 11'd768 : 11'd1024;

  // Set-up step 1: radices, phase step, pair offsets
  logic [2:0] factor_count;
  logic [2:0] factor_radix [6];
  logic [39:0] odd_step;
  logic signed [12:0] twice_first;

  always_comb begin
    factor_count = 3'(fives) + threes + twos[0] + (twos >> 1);
    for (int digit = 0; digit < 6; digit++) begin
      if (!job_idft) begin
        factor_radix[digit] = (digit == 4) ? (job_n1536 ? 3'd3 : 3'd4) : ((digit < 4) ? 3'd4 : 3'd1);
      end else if (3'(digit) < 3'(fives)) begin
        factor_radix[digit] = 3'd5;
      end else if (3'(digit) < 3'(fives) + threes) begin
        factor_radix[digit] = 3'd3;
      end else if (3'(digit) < 3'(fives) + threes + twos[0]) begin
        factor_radix[digit] = 3'd2;
      end else if (3'(digit) < factor_count) begin
        factor_radix[digit] = 3'd4;
      end else begin
        factor_radix[digit] = 3'd1;
      end
    end
  end

  // Phase step about 2^40 / T, T = 2N forward and 12 P inverse: round(2^40 / odd part of T)
  // shifted right by the power of two of T. The odd part is 3^threes 5^fives.
  assign odd_step = ({40{threes == 3'd1 && fives == 2'd0}} & 40'd366503875925)
                  | ({40{threes == 3'd2 && fives == 2'd0}} & 40'd122167958642)
                  | ({40{threes == 3'd3 && fives == 2'd0}} & 40'd40722652881)
                  | ({40{threes == 3'd4 && fives == 2'd0}} & 40'd13574217627)
                  | ({40{threes == 3'd5 && fives == 2'd0}} & 40'd4524739209)
                  | ({40{threes == 3'd1 && fives == 2'd1}} & 40'd73300775185)
                  | ({40{threes == 3'd2 && fives == 2'd1}} & 40'd24433591728)
                  | ({40{threes == 3'd3 && fives == 2'd1}} & 40'd8144530576)
                  | ({40{threes == 3'd1 && fives == 2'd2}} & 40'd14660155037)
                  | ({40{threes == 3'd2 && fives == 2'd2}} & 40'd4886718346);

  assign twice_first = $signed({2'b00, first_pair, 1'b0});
  assign pair_offset_next[0] = twice_first;
  assign pair_offset_next[1] = twice_first - $signed({2'b00, carrier_words}) + 13'sd1;
  assign pair_offset_next[2] = twice_first - $signed({1'b0, carrier_words, 1'b0});
  assign pair_offset_next[3] = twice_first - $signed({1'b0, carrier_words, 1'b0}) - $signed({2'b00, carrier_words}) + 13'sd1;

  always_ff @(posedge clk) begin
    if (setting_up && setup_step == 3'd1) begin
      weight_base <= 8'(job_axc_local * 8'd25);
      digit_count <= job_idft ? factor_count : 3'd5;
      phase_step <= job_idft ? odd_step >> ({1'b0, twos} + 4'd1) : (job_n1536 ? 40'd1099153713835 : 40'd1099243192320);
      for (int range_index = 0; range_index < 4; range_index++) begin
        pair_offset[range_index] <= pair_offset_next[range_index][12:1];
      end
      for (int digit = 0; digit < 6; digit++) begin
        radix[digit] <= factor_radix[digit];
      end
      stride[5] <= 10'd1;
    end else if (setting_up && setup_step >= 3'd2) begin
      stride[3'd6 - setup_step] <= 10'(stride[3'd7 - setup_step] * radix[3'd7 - setup_step]);
    end
  end

  // COUNTERS
  logic [2:0] digit [6];
  logic [9:0] partial [6];
  logic [2:0] pass_index;
  logic [2:0] lane_digit;                // element digit of a lane pass, 0 in the cross pass
  logic cross_pass;
  logic [11:0] butterfly_exponent;
  logic [11:0] element_exponent;
  logic toggle;
  logic pass_starting;
  logic [5:0] wrap;
  logic [5:0] increment;
  logic [5:0] below;
  logic lead;
  logic chain;
  logic pass_end;
  logic lower_wrap;
  logic [11:0] twiddle_step;
  logic step;
  logic repeat_read;
  logic second_read;
  logic count;

  // With one lane every word is read twice, once for each of its samples.
  assign cross_pass = (pass_index == digit_count);
  assign lane_digit = cross_pass ? 3'd0 : pass_index;
  assign step = running && advance;
  assign repeat_read = (LANES == 1);
  assign count = step && (!repeat_read || second_read);

  always_comb begin
    for (int digit_index = 0; digit_index < 6; digit_index++) begin
      wrap[digit_index] = (digit[digit_index] == radix[digit_index] - 3'd1);
    end
    lead = cross_pass || wrap[lane_digit];
    lower_wrap = 1'b1;
    chain = 1'b1;
    for (int digit_index = 0; digit_index < 6; digit_index++) begin
      below[digit_index] = chain;
      chain = chain && (wrap[digit_index] || (!cross_pass && 3'(digit_index) == pass_index));
    end
    for (int digit_index = 0; digit_index < 6; digit_index++) begin
      if (!cross_pass && 3'(digit_index) == pass_index) begin
        increment[digit_index] = 1'b1;
      end else begin
        increment[digit_index] = lead && below[digit_index];
      end
      if (3'(digit_index) < pass_index && !wrap[digit_index]) begin
        lower_wrap = 1'b0;
      end
    end
    pass_end = &wrap;
    twiddle_step = job_idft ? {1'b0, stride[lane_digit], 1'b0} : {stride[lane_digit], 2'b00};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_up <= 1'b0;
      running <= 1'b0;
    end else if (start) begin
      setting_up <= 1'b1;
      setup_step <= 3'd0;
      running <= 1'b0;
    end else if (setting_up) begin
      setup_step <= setup_step + 3'd1;
      if (setup_step == 3'd6) begin
        setting_up <= 1'b0;
        running <= 1'b1;
      end
    end else if (count && pass_end && cross_pass) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_read <= 1'b0;
    end else if (step && repeat_read) begin
      second_read <= !second_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_index <= 3'd0;
      pass_starting <= 1'b1;
      toggle <= 1'b0;
      butterfly_exponent <= '0;
      element_exponent <= '0;
      for (int digit_index = 0; digit_index < 6; digit_index++) begin
        digit[digit_index] <= '0;
        partial[digit_index] <= '0;
      end
    end else if (step && repeat_read && !second_read) begin
      pass_starting <= 1'b0;
    end else if (count) begin
      pass_starting <= pass_end;
      toggle <= !toggle && !pass_end;
      for (int digit_index = 0; digit_index < 6; digit_index++) begin
        if (increment[digit_index]) begin
          digit[digit_index] <= wrap[digit_index] ? 3'd0 : digit[digit_index] + 3'd1;
          partial[digit_index] <= wrap[digit_index] ? 10'd0 : partial[digit_index] + stride[digit_index];
        end
      end
      if (pass_end) begin
        pass_index <= pass_index + 3'd1;
        butterfly_exponent <= '0;
        element_exponent <= '0;
      end else if (cross_pass) begin
        element_exponent <= element_exponent + (job_idft ? 12'd1 : 12'd2);
      end else if (wrap[lane_digit]) begin
        element_exponent <= '0;
        butterfly_exponent <= lower_wrap ? 12'd0 : butterfly_exponent + twiddle_step;
      end else begin
        element_exponent <= element_exponent + butterfly_exponent;
      end
    end
  end

  // STAGE A1: POSITION AND TAGS
  logic a1_valid;
  logic [1:0] a1_kind;
  logic [2:0] a1_radix;
  logic [2:0] a1_element;
  logic a1_last_element;
  logic a1_lane;
  logic a1_first_pass;
  logic a1_last_job;
  logic [9:0] a1_position;
  logic [1:0] a1_digit [5];
  logic [11:0] a1_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else if (advance) begin
      a1_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a1_kind <= cross_pass ? KIND_CROSS : (pass_index == 3'd0 ? KIND_FIRST : KIND_TWIDDLE);
      a1_radix <= cross_pass ? 3'd2 : radix[lane_digit];
      a1_element <= cross_pass ? {2'b00, toggle} : digit[lane_digit];
      a1_last_element <= (cross_pass ? toggle : wrap[lane_digit]) && (!repeat_read || second_read);
      a1_lane <= second_read;
      a1_first_pass <= pass_starting;
      a1_last_job <= pass_end && cross_pass;
      a1_position <= partial[0] + partial[1] + partial[2] + partial[3] + partial[4] + partial[5];
      for (int digit_index = 0; digit_index < 5; digit_index++) begin
        a1_digit[digit_index] <= digit[digit_index][1:0];
      end
      a1_exponent <= element_exponent;
    end
  end

  // Twiddle exponent, registered at stage A2: 2w in the rotation pass (2w + lane when one
  // generator serves both lanes), the lane 1 exponent in the cross pass (0 for lane 0's read
  // with one generator), otherwise the one both lanes share.
  always_ff @(posedge clk) begin
    if (advance) begin
      exponent_rotation <= a1_kind == KIND_FIRST;
      exponent_cross <= a1_kind == KIND_CROSS;
      if (a1_kind == KIND_FIRST) begin
        exponent <= {1'b0, a1_position, (LANES == 1) && a1_lane};
      end else if (a1_kind == KIND_CROSS && LANES == 1 && !a1_lane) begin
        exponent <= '0;
      end else begin
        exponent <= a1_exponent;
      end
    end
  end

  // STAGE A2: LANE OUTPUT INDEX OF AN INVERSE POSITION, FFT WORD FROM DIGITS
  logic a2_valid;
  element_tag_t a2_tag;
  logic a2_first_pass;
  logic a2_last_job;
  logic [9:0] a2_index;
  logic [6:0] a2_prb_offset;
  logic [12:0] twice_pair;
  logic [12:0] candidate [4];
  logic [9:0] pair_index;
  logic [19:0] prb_product;

  always_comb begin
    for (int range_index = 0; range_index < 4; range_index++) begin
      candidate[range_index] = {2'b00, a1_position, 1'b0} + {pair_offset[range_index], 1'(range_index % 2)};
    end
    twice_pair = candidate[0];
    if (twice_pair < {2'b00, carrier_words}) begin
      pair_index = candidate[0][9:0];
    end else if (twice_pair < {1'b0, carrier_words, 1'b0}) begin
      pair_index = candidate[1][9:0];
    end else if (twice_pair < {1'b0, carrier_words, 1'b0} + {2'b00, carrier_words}) begin
      pair_index = candidate[2][9:0];
    end else begin
      pair_index = candidate[3][9:0];
    end
    prb_product = a1_position * 10'd683;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else if (advance) begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a2_tag.kind <= a1_kind;
      a2_tag.radix <= a1_radix;
      a2_tag.element <= a1_element;
      a2_tag.last_element <= a1_last_element;
      a2_tag.lane <= a1_lane;
      a2_tag.bank <= 2'(a1_digit[0] + a1_digit[1] + a1_digit[2] + a1_digit[3] + a1_digit[4]);
      a2_tag.address <= {a1_digit[0], a1_digit[1], a1_digit[2], a1_digit[3]};
      a2_first_pass <= a1_first_pass;
      a2_last_job <= a1_last_job;
      a2_index <= pair_index;
      a2_prb_offset <= prb_product[18:12];
    end
  end

  // STAGE A3: INVERSE WORD PLACEMENT AND PRB
  logic a3_valid;
  element_tag_t a3_tag;
  logic a3_first_pass;
  logic a3_last_job;
  logic [6:0] a3_prb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
    end else if (advance) begin
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a3_tag <= a2_tag;
      if (job_idft) begin
        a3_tag.bank <= 2'(a2_index[9:8] + a2_index[7:6] + a2_index[5:4] + a2_index[3:2] + a2_index[1:0]);
        a3_tag.address <= {a2_index[1:0], a2_index[3:2], a2_index[5:4], a2_index[7:6]};
      end
      a3_first_pass <= a2_first_pass;
      a3_last_job <= a2_last_job;
      a3_prb <= job_prb_start + a2_prb_offset;
    end
  end

  // STAGE A4: WEIGHT WORD
  // This stage gives the twiddle phase its second cycle.
  logic a4_valid;
  element_tag_t a4_tag;
  logic a4_first_pass;
  logic a4_last_job;
  logic [7:0] a4_weight_address;
  logic [1:0] a4_weight_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a4_valid <= 1'b0;
    end else if (advance) begin
      a4_valid <= a3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a4_tag <= a3_tag;
      a4_first_pass <= a3_first_pass;
      a4_last_job <= a3_last_job;
      a4_weight_address <= weight_base + {3'b000, a3_prb[6:2]};
      a4_weight_select <= a3_prb[1:0];
    end
  end

  assign next_valid = a4_valid && !a4_first_pass;
  assign next_bank = a4_tag.bank;

  // ISSUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= a4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_tag <= a4_tag;
      issue_first_pass <= a4_first_pass;
      issue_last_job <= a4_last_job;
      issue_weight_address <= a4_weight_address;
      issue_weight_select <= a4_weight_select;
    end
  end

endmodule
