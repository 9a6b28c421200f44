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

  // Each sum of shifted terms is an adder of its own (add_three, add_two, add_constant below),
  // as wide as the bits above its least shift L: an operand v 2^s enters as v 2^(s-L) and the
  // sum leaves with L zero bits below it. A negative term -(v 2^s) enters as (~v) 2^s and 2^s in
  // the adder's constant. The second half of each term carries the rounding constant 2^14 of
  // stage 3 in its adder's constant, or alone where the half is zero. Index: [0] real, [1] imag.
  localparam product_t ROUNDING = P'(1) << 14;
  value_t total_part [2];
  value_t sum_difference_part [2];
  value_t difference_sum_part [2];
  value_t difference_1_part [2];
  value_t difference_2_part [2];
  product_t three_a [2];       // radix 3, term a: -total 2^14
  product_t three_e0 [2];      // radix 3, term e: difference sum (2^15 - 2^12 - 2^8)
  product_t three_e1 [2];      //                  and (2^1 - 2^5 - 2^3)
  product_t five_a [2];        // radix 5, term a: -total 2^13
  product_t five_b0 [2];       // radix 5, term b: sum difference (2^14 + 2^11 - 2^7)
  product_t five_b1 [2];       //                  and (2^4 - 2^1)
  product_t five_e0 [2];       // radix 5, term e: difference sum (2^15 - 2^11 + 2^9)
  product_t five_e1 [2];       //                  and (-2^6 - 2^2)
  product_t five_f0 [2];       // radix 5, term f: d2 (2^9 - 2^13)
  product_t five_f1 [2];       //                  and (-2^12 - 2^7)
  product_t five_g0 [2];       // radix 5, term g: d1 (2^15 + 2^14 + 2^10)
  product_t five_g1 [2];       //                  and (2^8 - 2^3 + 2^0)

  assign total_part = '{total_real, total_imag};
  assign sum_difference_part = '{sum_difference_real, sum_difference_imag};
  assign difference_sum_part = '{difference_sum_real, difference_sum_imag};
  assign difference_1_part = '{difference_1_real, difference_1_imag};
  assign difference_2_part = '{difference_2_real, difference_2_imag};

  for (genvar part = 0; part < 2; part++) begin : g_half
    value_t t;
    value_t sd;
    value_t ds;
    value_t d1;
    value_t d2;
    logic [P-15:0] sum_three_a;
    logic [P-9:0] sum_three_e0;
    logic [P-2:0] sum_three_e1;
    logic [P-14:0] sum_five_a;
    logic [P-8:0] sum_five_b0;
    logic [P-2:0] sum_five_b1;
    logic [P-10:0] sum_five_e0;
    logic [P-3:0] sum_five_e1;
    logic [P-10:0] sum_five_f0;
    logic [P-8:0] sum_five_f1;
    logic [P-11:0] sum_five_g0;
    logic [P-1:0] sum_five_g1;

    assign t = total_part[part];
    assign sd = sum_difference_part[part];
    assign ds = difference_sum_part[part];
    assign d1 = difference_1_part[part];
    assign d2 = difference_2_part[part];

    add_constant #(.WIDTH(P-14), .CONSTANT(1)) u_three_a (
      .a((P-14)'(widen(~t, 0))), .sum(sum_three_a));
    add_three #(.WIDTH(P-8), .CONSTANT((1 << 4) + (1 << 0))) u_three_e0 (
      .a((P-8)'(widen(ds, 7))), .b((P-8)'(widen(~ds, 4))), .c((P-8)'(widen(~ds, 0))),
      .sum(sum_three_e0));
    add_three #(.WIDTH(P-1), .CONSTANT((1 << 4) + (1 << 2) + (1 << 13))) u_three_e1 (
      .a((P-1)'(widen(ds, 0))), .b((P-1)'(widen(~ds, 4))), .c((P-1)'(widen(~ds, 2))),
      .sum(sum_three_e1));
    add_constant #(.WIDTH(P-13), .CONSTANT(1)) u_five_a (
      .a((P-13)'(widen(~t, 0))), .sum(sum_five_a));
    add_three #(.WIDTH(P-7), .CONSTANT(1)) u_five_b0 (
      .a((P-7)'(widen(sd, 7))), .b((P-7)'(widen(sd, 4))), .c((P-7)'(widen(~sd, 0))),
      .sum(sum_five_b0));
    add_two #(.WIDTH(P-1), .CONSTANT(1 + (1 << 13))) u_five_b1 (
      .a((P-1)'(widen(sd, 3))), .b((P-1)'(widen(~sd, 0))), .sum(sum_five_b1));
    add_three #(.WIDTH(P-9), .CONSTANT(1 << 2)) u_five_e0 (
      .a((P-9)'(widen(ds, 6))), .b((P-9)'(widen(~ds, 2))), .c((P-9)'(widen(ds, 0))),
      .sum(sum_five_e0));
    add_two #(.WIDTH(P-2), .CONSTANT((1 << 4) + (1 << 0) + (1 << 12))) u_five_e1 (
      .a((P-2)'(widen(~ds, 4))), .b((P-2)'(widen(~ds, 0))), .sum(sum_five_e1));
    add_two #(.WIDTH(P-9), .CONSTANT(1 << 4)) u_five_f0 (
      .a((P-9)'(widen(d2, 0))), .b((P-9)'(widen(~d2, 4))), .sum(sum_five_f0));
    add_two #(.WIDTH(P-7), .CONSTANT((1 << 5) + (1 << 0) + (1 << 7))) u_five_f1 (
      .a((P-7)'(widen(~d2, 5))), .b((P-7)'(widen(~d2, 0))), .sum(sum_five_f1));
    add_three #(.WIDTH(P-10), .CONSTANT(0)) u_five_g0 (
      .a((P-10)'(widen(d1, 5))), .b((P-10)'(widen(d1, 4))), .c((P-10)'(widen(d1, 0))),
      .sum(sum_five_g0));
    add_three #(.WIDTH(P), .CONSTANT((1 << 3) + (1 << 14))) u_five_g1 (
      .a(widen(d1, 8)), .b(widen(~d1, 3)), .c(widen(d1, 0)), .sum(sum_five_g1));

    assign three_a[part] = {sum_three_a, 14'b0};
    assign three_e0[part] = {sum_three_e0, 8'b0};
    assign three_e1[part] = {sum_three_e1, 1'b0};
    assign five_a[part] = {sum_five_a, 13'b0};
    assign five_b0[part] = {sum_five_b0, 7'b0};
    assign five_b1[part] = {sum_five_b1, 1'b0};
    assign five_e0[part] = {sum_five_e0, 9'b0};
    assign five_e1[part] = {sum_five_e1, 2'b0};
    assign five_f0[part] = {sum_five_f0, 9'b0};
    assign five_f1[part] = {sum_five_f1, 7'b0};
    assign five_g0[part] = {sum_five_g0, 10'b0};
    assign five_g1[part] = sum_five_g1;
  end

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
      half_real[0][0] <= three_a[0];
      half_imag[0][0] <= three_a[1];
      half_real[1][0] <= '0;
      half_imag[1][0] <= '0;
      half_real[2][0] <= three_e0[0];
      half_imag[2][0] <= three_e0[1];
    end else begin
      half_real[0][0] <= five_a[0];
      half_imag[0][0] <= five_a[1];
      half_real[1][0] <= five_b0[0];
      half_imag[1][0] <= five_b0[1];
      half_real[2][0] <= five_e0[0];
      half_imag[2][0] <= five_e0[1];
    end
    if (!odd_radix) begin
      half_real[1][1] <= ROUNDING;
      half_imag[1][1] <= ROUNDING;
      half_real[2][1] <= ROUNDING;
      half_imag[2][1] <= ROUNDING;
    end else if (radix_three) begin
      half_real[1][1] <= ROUNDING;
      half_imag[1][1] <= ROUNDING;
      half_real[2][1] <= three_e1[0];
      half_imag[2][1] <= three_e1[1];
    end else begin
      half_real[1][1] <= five_b1[0];
      half_imag[1][1] <= five_b1[1];
      half_real[2][1] <= five_e1[0];
      half_imag[2][1] <= five_e1[1];
    end
    half_real[0][1] <= ROUNDING;
    half_imag[0][1] <= ROUNDING;
    if (odd_radix && !radix_three) begin
      half_real[3][0] <= five_f0[0];
      half_imag[3][0] <= five_f0[1];
      half_real[3][1] <= five_f1[0];
      half_imag[3][1] <= five_f1[1];
      half_real[4][0] <= five_g0[0];
      half_imag[4][0] <= five_g0[1];
      half_real[4][1] <= five_g1[0];
      half_imag[4][1] <= five_g1[1];
    end else begin
      half_real[3][0] <= '0;
      half_imag[3][0] <= '0;
      half_real[3][1] <= ROUNDING;
      half_imag[3][1] <= ROUNDING;
      half_real[4][0] <= '0;
      half_imag[4][0] <= '0;
      half_real[4][1] <= ROUNDING;
      half_imag[4][1] <= ROUNDING;
    end
  end

  // STAGE 3: ROUNDED CONSTANT PRODUCTS
  value_t output_0_real_3;
  value_t output_0_imag_3;
  value_t base_real_3;
  value_t base_imag_3;
  value_t term_real [5];
  value_t term_imag [5];

  // Each term's two halves meet in one adder of their own; the second half carries the rounding
  // constant 2^14.
  logic [W+14:0] rounded_real [5];
  logic [W+14:0] rounded_imag [5];

  for (genvar term = 0; term < 5; term++) begin : g_term
    assign rounded_real[term] = half_real[term][0][W+14:0] + half_real[term][1][W+14:0];
    assign rounded_imag[term] = half_imag[term][0][W+14:0] + half_imag[term][1][W+14:0];
  end

  always_ff @(posedge clk) begin
    output_0_real_3 <= output_0_real_2;
    output_0_imag_3 <= output_0_imag_2;
    base_real_3 <= base_real_2;
    base_imag_3 <= base_imag_2;
    for (int term = 0; term < 5; term++) begin
      term_real[term] <= rounded_real[term][W+14:15];
      term_imag[term] <= rounded_imag[term][W+14:15];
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

  // Three-operand sums as one carry-save layer and one adder each; a subtraction enters as the
  // complement and a constant 1.
  value_t p1_real_sum;
  value_t p1_imag_sum;
  value_t p2_real_sum;
  value_t p2_imag_sum;
  value_t q1_real_sum;
  value_t q1_imag_sum;
  value_t q2_real_sum;
  value_t q2_imag_sum;

  add_three #(.WIDTH(W), .CONSTANT(0)) u_p1_real (
    .a(base_real_3), .b(term_real[0]), .c(term_real[1]), .sum(p1_real_sum));
  add_three #(.WIDTH(W), .CONSTANT(0)) u_p1_imag (
    .a(base_imag_3), .b(term_imag[0]), .c(term_imag[1]), .sum(p1_imag_sum));
  add_three #(.WIDTH(W), .CONSTANT(1)) u_p2_real (
    .a(base_real_3), .b(term_real[0]), .c(~term_real[1]), .sum(p2_real_sum));
  add_three #(.WIDTH(W), .CONSTANT(1)) u_p2_imag (
    .a(base_imag_3), .b(term_imag[0]), .c(~term_imag[1]), .sum(p2_imag_sum));
  add_two #(.WIDTH(W), .CONSTANT(0)) u_q1_real (
    .a(term_real[2]), .b(term_real[3]), .sum(q1_real_sum));
  add_two #(.WIDTH(W), .CONSTANT(0)) u_q1_imag (
    .a(term_imag[2]), .b(term_imag[3]), .sum(q1_imag_sum));
  add_two #(.WIDTH(W), .CONSTANT(1)) u_q2_real (
    .a(term_real[4]), .b(~term_real[2]), .sum(q2_real_sum));
  add_two #(.WIDTH(W), .CONSTANT(1)) u_q2_imag (
    .a(term_imag[4]), .b(~term_imag[2]), .sum(q2_imag_sum));

  always_ff @(posedge clk) begin
    output_0_real_4 <= output_0_real_3;
    output_0_imag_4 <= output_0_imag_3;
    if (odd_radix) begin
      p1_real <= p1_real_sum;
      p1_imag <= p1_imag_sum;
      p2_real <= p2_real_sum;
      p2_imag <= p2_imag_sum;
      q1_real <= q1_real_sum;
      q1_imag <= q1_imag_sum;
      q2_real <= q2_real_sum;
      q2_imag <= q2_imag_sum;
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

// ADDERS
// Each sum is a module of its own, so that synthesis maps it as one adder of logarithmic depth
// rather than merging it with the operand selection around it (runs/tile_run67.rst). Sums wrap
// modulo 2^WIDTH, as the expressions that they replace do.

// a + b + c + CONSTANT: one carry-save layer, a second against the constant where it is not 0 or
// 1 (a 1 takes the free lowest carry bit), and one adder.
module add_three #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] carries;

  assign partial = a ^ b ^ c;
  assign carries = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) |
                    (b[WIDTH-2:0] & c[WIDTH-2:0]), CONSTANT == WIDTH'(1)};

  if (CONSTANT == '0 || CONSTANT == WIDTH'(1)) begin : g_plain
    assign sum = partial + carries;
  end else begin : g_constant
    logic [WIDTH-1:0] partial_2;
    logic [WIDTH-1:0] carries_2;
    assign partial_2 = partial ^ carries ^ CONSTANT;
    assign carries_2 = {(partial[WIDTH-2:0] & carries[WIDTH-2:0]) |
                        (partial[WIDTH-2:0] & CONSTANT[WIDTH-2:0]) |
                        (carries[WIDTH-2:0] & CONSTANT[WIDTH-2:0]), 1'b0};
    assign sum = partial_2 + carries_2;
  end

endmodule

// a + b + CONSTANT: a carry-save layer against the constant where it is not 0 or 1, and one
// adder.
module add_two #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  if (CONSTANT == '0) begin : g_plain
    assign sum = a + b;
  end else if (CONSTANT == WIDTH'(1)) begin : g_carry_in
    assign sum = a - ~b;         // a + b + 1 as one subtraction, whose carry in is the 1
  end else begin : g_constant
    logic [WIDTH-1:0] partial;
    logic [WIDTH-1:0] carries;
    assign partial = a ^ b ^ CONSTANT;
    assign carries = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & CONSTANT[WIDTH-2:0]) |
                      (b[WIDTH-2:0] & CONSTANT[WIDTH-2:0]), 1'b0};
    assign sum = partial + carries;
  end

endmodule

// a + CONSTANT.
module add_constant #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] CONSTANT = '0
) (
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] sum
);

  assign sum = a + CONSTANT;

endmodule
