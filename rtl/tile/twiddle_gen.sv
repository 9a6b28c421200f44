// Twiddle generator of one lane: octant folding, one table read, first-order Taylor correction.
module twiddle_gen (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,                  // address pipeline moves
  input  logic [27:0] phase,             // stage A4, turns x 2^28
  input  logic issue,                    // the issue stage reads this cycle
  output logic table_read,               // registered, one cycle after issue
  output logic [7:0] table_address,
  input  logic [31:0] table_data,
  input  logic use_weight,               // four cycles after issue: take the weight instead
  input  logic signed [17:0] weight_real,
  input  logic signed [17:0] weight_imag,
  output logic signed [17:0] coefficient_real,   // Q2.16, five cycles after issue
  output logic signed [17:0] coefficient_imag
);

  localparam logic [15:0] SIN_45 = 16'd46341;
  localparam logic [15:0] ONE_MINUS_COS_45 = 16'd38390;
  localparam logic signed [15:0] TWO_PI_Q12 = 16'sd25736;

  // ISSUE STAGE: ROUNDED INDEX AND FOLDING AT PI/4
  logic [28:0] phase_rounded;
  logic [10:0] index;
  logic signed [17:0] residual;
  logic [7:0] octant_index;
  logic [8:0] folded;
  logic [7:0] issue_address;
  logic [2:0] issue_octant;
  logic issue_diagonal;
  logic signed [17:0] issue_residual;      // +2^16 occurs in odd octants

  assign phase_rounded = {1'b0, phase} + 29'h10000;
  assign index = phase_rounded[27:17];
  assign residual = $signed({1'b0, phase_rounded[16:0]}) - 18'sd65536;
  assign octant_index = index[7:0];
  assign folded = index[8] ? 9'd256 - {1'b0, octant_index} : {1'b0, octant_index};

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_address <= folded[7:0];
      issue_diagonal <= folded[8];
      issue_octant <= index[10:8];
      issue_residual <= index[8] ? -residual : residual;
    end
  end

  // TABLE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= issue;
    end
  end

  always_ff @(posedge clk) begin
    table_address <= issue_address;
  end

  // STAGE T1: RESIDUAL ANGLE IN 2^-24 RAD, HELD A CYCLE FOR THE TABLE ENTRY
  logic signed [33:0] angle_product;
  logic signed [15:0] angle_1;
  logic [2:0] octant_1;
  logic diagonal_1;
  logic signed [15:0] angle_held;
  logic [2:0] octant_held;
  logic diagonal_held;

  assign angle_product = issue_residual * TWO_PI_Q12 + 34'sd32768;

  always_ff @(posedge clk) begin
    angle_1 <= angle_product[31:16];
    octant_1 <= issue_octant;
    diagonal_1 <= issue_diagonal;
    angle_held <= angle_1;
    octant_held <= octant_1;
    diagonal_held <= diagonal_1;
  end

  // STAGE T2: TABLE ENTRY, UNFOLDED BY OCTANT
  // The octant's swap and signs are applied to the operands here, where the table read leaves
  // time, so that stage T4 is a plain sum of three registers. Each output takes the cosine
  // formula (base C, correction E S) or the sine formula (base S, correction E C, with the
  // 2^14 E term folded into the high operand as C[15:10] - 128), and its sign goes into E.
  logic [15:0] sine_entry;
  logic [15:0] one_minus_cosine_entry;
  logic real_sine_formula;
  logic real_negated;
  logic imag_negated;
  logic [15:0] real_word_2;              // C, or S in the sine formula
  logic signed [7:0] real_high_2;
  logic [6:0] real_low_2;
  logic signed [15:0] real_angle_2;      // E, negated unless the output is
  logic real_sine_formula_2;
  logic real_negated_2;
  logic [15:0] imag_word_2;
  logic signed [7:0] imag_high_2;
  logic [6:0] imag_low_2;
  logic signed [15:0] imag_angle_2;
  logic imag_negated_2;

  assign sine_entry = diagonal_held ? SIN_45 : table_data[15:0];
  assign one_minus_cosine_entry = diagonal_held ? ONE_MINUS_COS_45 : table_data[31:16];
  assign real_sine_formula = octant_held[0] ^ octant_held[1];
  assign real_negated = octant_held[1] ^ octant_held[2];
  assign imag_negated = octant_held[2];

  always_ff @(posedge clk) begin
    if (real_sine_formula) begin
      real_word_2 <= sine_entry;
      real_high_2 <= {2'b10, one_minus_cosine_entry[15:10]};
      real_low_2 <= one_minus_cosine_entry[9:3];
      imag_word_2 <= one_minus_cosine_entry;
      imag_high_2 <= {1'b0, sine_entry[15:9]};
      imag_low_2 <= sine_entry[8:2];
    end else begin
      real_word_2 <= one_minus_cosine_entry;
      real_high_2 <= {1'b0, sine_entry[15:9]};
      real_low_2 <= sine_entry[8:2];
      imag_word_2 <= sine_entry;
      imag_high_2 <= {2'b10, one_minus_cosine_entry[15:10]};
      imag_low_2 <= one_minus_cosine_entry[9:3];
    end
    real_angle_2 <= real_negated ? angle_held : -angle_held;
    imag_angle_2 <= imag_negated ? angle_held : -angle_held;
    real_sine_formula_2 <= real_sine_formula;
    real_negated_2 <= real_negated;
    imag_negated_2 <= imag_negated;
  end

  // STAGE T3: CORRECTION PRODUCTS AND SIGNED BASE TERMS
  // Base in 2^-17: plus or minus (2^17 - C) or 2 S, with the rounding half of the final sum.
  logic signed [18:0] real_magnitude;
  logic signed [18:0] imag_magnitude;
  logic signed [18:0] real_base_3;
  logic signed [18:0] imag_base_3;
  logic signed [23:0] real_high_3;
  logic signed [23:0] real_low_3;
  logic signed [23:0] imag_high_3;
  logic signed [23:0] imag_low_3;

  assign real_magnitude = real_sine_formula_2 ? $signed({2'b00, real_word_2, 1'b0}) : 19'sd131072 - $signed({3'b000, real_word_2});
  assign imag_magnitude = real_sine_formula_2 ? 19'sd131072 - $signed({3'b000, imag_word_2}) : $signed({2'b00, imag_word_2, 1'b0});

  always_ff @(posedge clk) begin
    real_high_3 <= real_angle_2 * real_high_2;
    real_low_3 <= real_angle_2 * $signed({1'b0, real_low_2});
    imag_high_3 <= imag_angle_2 * imag_high_2;
    imag_low_3 <= imag_angle_2 * $signed({1'b0, imag_low_2});
    real_base_3 <= (real_negated_2 ? -real_magnitude : real_magnitude) + 19'sd1;
    imag_base_3 <= (imag_negated_2 ? -imag_magnitude : imag_magnitude) + 19'sd1;
  end

  // STAGE T4: SUMS IN 2^-38, ROUNDED TO Q2.16, OR THE WEIGHT
  logic signed [40:0] real_sum;
  logic signed [40:0] imag_sum;

  assign real_sum = (41'(real_base_3) <<< 21) + (41'(real_high_3) <<< 7) + 41'(real_low_3);
  assign imag_sum = (41'(imag_base_3) <<< 21) + (41'(imag_high_3) <<< 7) + 41'(imag_low_3);

  always_ff @(posedge clk) begin
    coefficient_real <= use_weight ? weight_real : real_sum[39:22];
    coefficient_imag <= use_weight ? weight_imag : imag_sum[39:22];
  end

endmodule
