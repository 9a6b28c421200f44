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

  // STAGE T2: TABLE ENTRY
  logic [15:0] sine_2;
  logic [15:0] one_minus_cosine_2;
  logic signed [15:0] angle_2;
  logic [2:0] octant_2;

  always_ff @(posedge clk) begin
    sine_2 <= diagonal_held ? SIN_45 : table_data[15:0];
    one_minus_cosine_2 <= diagonal_held ? ONE_MINUS_COS_45 : table_data[31:16];
    angle_2 <= angle_held;
    octant_2 <= octant_held;
  end

  // STAGE T3: CORRECTION PRODUCTS, HALVES OF S >> 2 AND C >> 3, AND THE BASE TERMS
  // Base terms in 2^-38: cosine (2^17 - C) 2^21, sine S 2^22 + E 2^14.
  logic signed [23:0] angle_sine_high;
  logic signed [23:0] angle_sine_low;
  logic signed [23:0] angle_cosine_high;
  logic signed [23:0] angle_cosine_low;
  logic [17:0] cosine_3;
  logic signed [40:0] sine_base_3;
  logic [2:0] octant_3;

  always_ff @(posedge clk) begin
    angle_sine_high <= angle_2 * $signed({1'b0, sine_2[15:9]});
    angle_sine_low <= angle_2 * $signed({1'b0, sine_2[8:2]});
    angle_cosine_high <= angle_2 * $signed({1'b0, one_minus_cosine_2[15:10]});
    angle_cosine_low <= angle_2 * $signed({1'b0, one_minus_cosine_2[9:3]});
    cosine_3 <= 18'h20000 - {2'b00, one_minus_cosine_2};
    sine_base_3 <= $signed({3'b000, sine_2, 22'd0}) + (41'(angle_2) <<< 14);
    octant_3 <= octant_2;
  end

  // STAGE T4: CORRECTED VALUES IN 2^-38, UNFOLDED AND ROUNDED TO Q2.16, OR THE WEIGHT
  // cos = (2^17 - C) 2^21 - E (S >> 2) and sin = S 2^22 + E 2^14 - E (C >> 3). The octant's
  // swap and sign go on the three terms of one sum, each subtracted term as its complement plus
  // one.
  logic cosine_from_sine;
  logic cosine_negated;
  logic sine_negated;
  logic signed [40:0] cosine_terms [3];
  logic signed [40:0] sine_terms [3];
  logic signed [40:0] cosine_sum;
  logic signed [40:0] sine_sum;
  logic [2:0] cosine_subtract;
  logic [2:0] sine_subtract;

  assign cosine_from_sine = octant_3[0] ^ octant_3[1];
  assign cosine_negated = octant_3[1] ^ octant_3[2];
  assign sine_negated = octant_3[2];

  assign cosine_terms[0] = $signed({5'b00000, cosine_3, 18'd0}) <<< 3;
  assign cosine_terms[1] = 41'(angle_sine_high) <<< 7;
  assign cosine_terms[2] = 41'(angle_sine_low);
  assign sine_terms[0] = sine_base_3;
  assign sine_terms[1] = 41'(angle_cosine_high) <<< 7;
  assign sine_terms[2] = 41'(angle_cosine_low);

  // Terms 1 and 2 are subtracted, all three flipped when the octant negates the result
  assign cosine_subtract = {3{cosine_negated}} ^ 3'b110;
  assign sine_subtract = {3{sine_negated}} ^ 3'b110;

  always_comb begin
    cosine_sum = 41'sd2097152;
    sine_sum = 41'sd2097152;
    for (int term = 0; term < 3; term++) begin
      cosine_sum = cosine_sum + ((cosine_from_sine ? sine_terms[term] : cosine_terms[term]) ^ {41{cosine_subtract[term]}}) + 41'(cosine_subtract[term]);
      sine_sum = sine_sum + ((cosine_from_sine ? cosine_terms[term] : sine_terms[term]) ^ {41{sine_subtract[term]}}) + 41'(sine_subtract[term]);
    end
  end

  always_ff @(posedge clk) begin
    coefficient_real <= use_weight ? weight_real : cosine_sum[39:22];
    coefficient_imag <= use_weight ? weight_imag : sine_sum[39:22];
  end

endmodule
