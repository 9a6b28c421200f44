// Unified radix-2, 3, 4 and 5 butterfly, shared by both lanes, with the pass scaling.
module butterfly
  import engine_pkg::*;
(
  input  logic clk,
  input  logic [2:0] radix,               // held for the whole pass
  input  logic inverse,
  input  logic [2:0] shift,               // pass shift, 0 to 5
  input  logic signed [PRODUCT_WIDTH-1:0] in_real [5],    // slots, see slot_of in engine_pkg
  input  logic signed [PRODUCT_WIDTH-1:0] in_imag [5],
  output logic signed [SAMPLE_WIDTH-1:0] out_real [5],    // element order, eight cycles later
  output logic signed [SAMPLE_WIDTH-1:0] out_imag [5]
);

  localparam int W = BUTTERFLY_WIDTH;
  localparam int P = W + 16;              // constant products before rounding

  typedef logic signed [W-1:0] value_t;
  typedef logic signed [P-1:0] product_t;

  // Constant products (v K + 2^14) >> 15, each K = round(c 2^15) as signed-digit terms, summed
  // in two halves: 18318 (cos 72 - cos 144) / 2, 31164 sin 72, -11904 sin 144 - sin 72,
  // 50425 sin 72 + sin 144, 28378 sin 60, -16384 and -8192.
  function automatic product_t widen(input value_t value, input int shift_left);
    return P'(value) <<< shift_left;
  endfunction

  // STAGE 0: INPUT REGISTER
  value_t x_real [5];
  value_t x_imag [5];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 5; slot++) begin
      x_real[slot] <= W'(in_real[slot]);
      x_imag[slot] <= W'(in_imag[slot]);
    end
  end

  // STAGE 1: PAIR SUMS AND DIFFERENCES
  // Slots 1 and 4, and 2 and 3, are the symmetric pairs of radix 5. Radix 4 puts x0, x1, x3, x2
  // in slots 1, 2, 3, 4 so the same sums give y0, y2, x0 - x2 and x1 - x3. Radix 3 uses slots
  // 0, 1 and 4, radix 2 slots 1 and 4.
  value_t pair_sum_1_real;
  value_t pair_sum_1_imag;
  value_t pair_sum_2_real;
  value_t pair_sum_2_imag;
  value_t pair_difference_1_real;
  value_t pair_difference_1_imag;
  value_t pair_difference_2_real;
  value_t pair_difference_2_imag;
  value_t input_0_real_1;
  value_t input_0_imag_1;

  always_ff @(posedge clk) begin
    input_0_real_1 <= x_real[0];
    input_0_imag_1 <= x_imag[0];
    pair_sum_1_real <= x_real[1] + x_real[4];
    pair_sum_1_imag <= x_imag[1] + x_imag[4];
    pair_sum_2_real <= x_real[2] + x_real[3];
    pair_sum_2_imag <= x_imag[2] + x_imag[3];
    pair_difference_1_real <= x_real[1] - x_real[4];
    pair_difference_1_imag <= x_imag[1] - x_imag[4];
    pair_difference_2_real <= x_real[2] - x_real[3];
    pair_difference_2_imag <= x_imag[2] - x_imag[3];
  end

  // STAGE 1B: TOTAL, SUM DIFFERENCE, DIFFERENCE SUM
  value_t total_real;
  value_t total_imag;
  value_t sum_difference_real;
  value_t sum_difference_imag;
  value_t difference_sum_real;
  value_t difference_sum_imag;
  value_t difference_1_real;
  value_t difference_1_imag;
  value_t difference_2_real;
  value_t difference_2_imag;
  value_t input_0_real;
  value_t input_0_imag;

  always_ff @(posedge clk) begin
    input_0_real <= input_0_real_1;
    input_0_imag <= input_0_imag_1;
    total_real <= pair_sum_1_real + pair_sum_2_real;
    total_imag <= pair_sum_1_imag + pair_sum_2_imag;
    sum_difference_real <= pair_sum_1_real - pair_sum_2_real;
    sum_difference_imag <= pair_sum_1_imag - pair_sum_2_imag;
    difference_sum_real <= pair_difference_1_real + pair_difference_2_real;
    difference_sum_imag <= pair_difference_1_imag + pair_difference_2_imag;
    difference_1_real <= pair_difference_1_real;
    difference_1_imag <= pair_difference_1_imag;
    difference_2_real <= pair_difference_2_real;
    difference_2_imag <= pair_difference_2_imag;
  end

  // STAGE 2: HALF SUMS OF THE CONSTANT PRODUCTS
  // Terms a, b, e, f, g act on the total, the sum difference, the difference sum, d2 and d1.
  // Radix 3 takes its own constants and zero where its zero slots would give zero. Radix 2 and 4
  // carry d1 in a, y2 in b and d2 in e, times 2^15 so that the rounding returns them unchanged.
  logic odd_radix;
  logic radix_three;
  value_t output_0_real_2;
  value_t output_0_imag_2;
  value_t base_real_2;
  value_t base_imag_2;
  product_t half_real [5][2];
  product_t half_imag [5][2];

  assign odd_radix = radix[0];
  assign radix_three = (radix == 3'd3);

  always_ff @(posedge clk) begin
    output_0_real_2 <= input_0_real + total_real;
    output_0_imag_2 <= input_0_imag + total_imag;
    base_real_2 <= input_0_real;
    base_imag_2 <= input_0_imag;
    if (!odd_radix) begin
      half_real[0][0] <= widen(difference_1_real, 15);
      half_imag[0][0] <= widen(difference_1_imag, 15);
      half_real[1][0] <= widen(sum_difference_real, 15);
      half_imag[1][0] <= widen(sum_difference_imag, 15);
      half_real[2][0] <= widen(difference_2_real, 15);
      half_imag[2][0] <= widen(difference_2_imag, 15);
    end else if (radix_three) begin
      half_real[0][0] <= -widen(total_real, 14);
      half_imag[0][0] <= -widen(total_imag, 14);
      half_real[1][0] <= '0;
      half_imag[1][0] <= '0;
      half_real[2][0] <= widen(difference_sum_real, 15) - widen(difference_sum_real, 12) - widen(difference_sum_real, 8);
      half_imag[2][0] <= widen(difference_sum_imag, 15) - widen(difference_sum_imag, 12) - widen(difference_sum_imag, 8);
    end else begin
      half_real[0][0] <= -widen(total_real, 13);
      half_imag[0][0] <= -widen(total_imag, 13);
      half_real[1][0] <= widen(sum_difference_real, 14) + widen(sum_difference_real, 11) - widen(sum_difference_real, 7);
      half_imag[1][0] <= widen(sum_difference_imag, 14) + widen(sum_difference_imag, 11) - widen(sum_difference_imag, 7);
      half_real[2][0] <= widen(difference_sum_real, 15) - widen(difference_sum_real, 11) + widen(difference_sum_real, 9);
      half_imag[2][0] <= widen(difference_sum_imag, 15) - widen(difference_sum_imag, 11) + widen(difference_sum_imag, 9);
    end
    if (!odd_radix) begin
      half_real[1][1] <= '0;
      half_imag[1][1] <= '0;
      half_real[2][1] <= '0;
      half_imag[2][1] <= '0;
    end else if (radix_three) begin
      half_real[1][1] <= '0;
      half_imag[1][1] <= '0;
      half_real[2][1] <= widen(difference_sum_real, 1) - widen(difference_sum_real, 5) - widen(difference_sum_real, 3);
      half_imag[2][1] <= widen(difference_sum_imag, 1) - widen(difference_sum_imag, 5) - widen(difference_sum_imag, 3);
    end else begin
      half_real[1][1] <= widen(sum_difference_real, 4) - widen(sum_difference_real, 1);
      half_imag[1][1] <= widen(sum_difference_imag, 4) - widen(sum_difference_imag, 1);
      half_real[2][1] <= -widen(difference_sum_real, 6) - widen(difference_sum_real, 2);
      half_imag[2][1] <= -widen(difference_sum_imag, 6) - widen(difference_sum_imag, 2);
    end
    half_real[0][1] <= '0;
    half_imag[0][1] <= '0;
    if (odd_radix && !radix_three) begin
      half_real[3][0] <= widen(difference_2_real, 9) - widen(difference_2_real, 13);
      half_imag[3][0] <= widen(difference_2_imag, 9) - widen(difference_2_imag, 13);
      half_real[3][1] <= -widen(difference_2_real, 12) - widen(difference_2_real, 7);
      half_imag[3][1] <= -widen(difference_2_imag, 12) - widen(difference_2_imag, 7);
      half_real[4][0] <= widen(difference_1_real, 15) + widen(difference_1_real, 14) + widen(difference_1_real, 10);
      half_imag[4][0] <= widen(difference_1_imag, 15) + widen(difference_1_imag, 14) + widen(difference_1_imag, 10);
      half_real[4][1] <= widen(difference_1_real, 8) - widen(difference_1_real, 3) + widen(difference_1_real, 0);
      half_imag[4][1] <= widen(difference_1_imag, 8) - widen(difference_1_imag, 3) + widen(difference_1_imag, 0);
    end else begin
      half_real[3][0] <= '0;
      half_imag[3][0] <= '0;
      half_real[3][1] <= '0;
      half_imag[3][1] <= '0;
      half_real[4][0] <= '0;
      half_imag[4][0] <= '0;
      half_real[4][1] <= '0;
      half_imag[4][1] <= '0;
    end
  end

  // STAGE 3: ROUNDED CONSTANT PRODUCTS
  value_t output_0_real_3;
  value_t output_0_imag_3;
  value_t base_real_3;
  value_t base_imag_3;
  value_t term_real [5];
  value_t term_imag [5];

  function automatic value_t rounded(input product_t first, input product_t second);
    product_t total;
    total = first + second + P'(16384);
    return total[W+14:15];
  endfunction

  always_ff @(posedge clk) begin
    output_0_real_3 <= output_0_real_2;
    output_0_imag_3 <= output_0_imag_2;
    base_real_3 <= base_real_2;
    base_imag_3 <= base_imag_2;
    for (int term = 0; term < 5; term++) begin
      term_real[term] <= rounded(half_real[term][0], half_real[term][1]);
      term_imag[term] <= rounded(half_imag[term][0], half_imag[term][1]);
    end
  end

  // STAGE 4: PAIR TERMS
  // p1 = x0 + a + b, p2 = x0 + a - b, q1 = e + f, q2 = g - e. Radix 2 and 4: p1 = x0 - x2
  // (x0 - x1 at radix 2), p2 = y2, q1 = x1 - x3, q2 = 0.
  value_t output_0_real_4;
  value_t output_0_imag_4;
  value_t p1_real;
  value_t p1_imag;
  value_t p2_real;
  value_t p2_imag;
  value_t q1_real;
  value_t q1_imag;
  value_t q2_real;
  value_t q2_imag;

  always_ff @(posedge clk) begin
    output_0_real_4 <= output_0_real_3;
    output_0_imag_4 <= output_0_imag_3;
    if (odd_radix) begin
      p1_real <= base_real_3 + term_real[0] + term_real[1];
      p1_imag <= base_imag_3 + term_imag[0] + term_imag[1];
      p2_real <= base_real_3 + term_real[0] - term_real[1];
      p2_imag <= base_imag_3 + term_imag[0] - term_imag[1];
      q1_real <= term_real[2] + term_real[3];
      q1_imag <= term_imag[2] + term_imag[3];
      q2_real <= term_real[4] - term_real[2];
      q2_imag <= term_imag[4] - term_imag[2];
    end else begin
      p1_real <= term_real[0];
      p1_imag <= term_imag[0];
      p2_real <= term_real[1];
      p2_imag <= term_imag[1];
      q1_real <= term_real[2];
      q1_imag <= term_imag[2];
      q2_real <= '0;
      q2_imag <= '0;
    end
  end

  // STAGE 5: OUTPUTS IN ELEMENT ORDER
  // Forward: y1 = p1 - j q1, y4 = p1 + j q1, y2 = p2 - j q2, y3 = p2 + j q2; inverse flips j.
  // Radix 3 takes y2 from the p1 pair and radix 4 y3 from it. Each part is one add or subtract.
  value_t y_real [5];
  value_t y_imag [5];

  function automatic value_t add_or_subtract(input value_t left, input value_t right, input logic subtract);
    return left + (right ^ {W{subtract}}) + value_t'(subtract);
  endfunction

  always_ff @(posedge clk) begin
    y_real[0] <= output_0_real_4;
    y_imag[0] <= output_0_imag_4;
    y_real[1] <= add_or_subtract(p1_real, q1_imag, inverse);
    y_imag[1] <= add_or_subtract(p1_imag, q1_real, !inverse);
    y_real[4] <= add_or_subtract(p1_real, q1_imag, !inverse);
    y_imag[4] <= add_or_subtract(p1_imag, q1_real, inverse);
    if (radix == 3'd3) begin
      y_real[2] <= add_or_subtract(p1_real, q1_imag, !inverse);
      y_imag[2] <= add_or_subtract(p1_imag, q1_real, inverse);
    end else begin
      y_real[2] <= add_or_subtract(p2_real, q2_imag, inverse);
      y_imag[2] <= add_or_subtract(p2_imag, q2_real, !inverse);
    end
    if (radix == 3'd4) begin
      y_real[3] <= add_or_subtract(p1_real, q1_imag, !inverse);
      y_imag[3] <= add_or_subtract(p1_imag, q1_real, inverse);
    end else begin
      y_real[3] <= add_or_subtract(p2_real, q2_imag, !inverse);
      y_imag[3] <= add_or_subtract(p2_imag, q2_real, inverse);
    end
  end

  // STAGE 6: SCALING, ROUND HALF UP, 2 FRACTION BITS AND THE PASS SHIFT DROPPED
  // Shifting by all but one bit first and then adding one and halving gives the same rounding
  // as adding half first.
  logic [2:0] early_shift;
  value_t shifted_real [5];
  value_t shifted_imag [5];

  assign early_shift = shift + 3'd1;

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      shifted_real[slot] = (y_real[slot] >>> early_shift) + value_t'(1);
      shifted_imag[slot] = (y_imag[slot] >>> early_shift) + value_t'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 5; slot++) begin
      out_real[slot] <= shifted_real[slot][SAMPLE_WIDTH:1];
      out_imag[slot] <= shifted_imag[slot][SAMPLE_WIDTH:1];
    end
  end

endmodule
