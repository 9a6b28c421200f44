// Two-stage complex multiplier of a 16-bit sample and an 18-bit Q2.16 coefficient.
module complex_multiplier (
  input  logic clk,
  input  logic signed [15:0] sample_real,
  input  logic signed [15:0] sample_imag,
  input  logic signed [17:0] coefficient_real,
  input  logic signed [17:0] coefficient_imag,
  output logic signed [20:0] product_real,      // 2 fraction bits, two cycles later
  output logic signed [20:0] product_imag
);

  // STAGE 1: HALF PRODUCTS, COEFFICIENT SPLIT AT BIT 9
  logic signed [9:0] real_low;
  logic signed [8:0] real_high;
  logic signed [9:0] imag_low;
  logic signed [8:0] imag_high;
  logic signed [25:0] rr_low;
  logic signed [25:0] ii_low;
  logic signed [25:0] ri_low;
  logic signed [25:0] ir_low;
  logic signed [24:0] rr_high;
  logic signed [24:0] ii_high;
  logic signed [24:0] ri_high;
  logic signed [24:0] ir_high;

  assign real_low = $signed({1'b0, coefficient_real[8:0]});
  assign real_high = coefficient_real[17:9];
  assign imag_low = $signed({1'b0, coefficient_imag[8:0]});
  assign imag_high = coefficient_imag[17:9];

  always_ff @(posedge clk) begin
    rr_low <= sample_real * real_low;
    ii_low <= sample_imag * imag_low;
    ri_low <= sample_real * imag_low;
    ir_low <= sample_imag * real_low;
    rr_high <= sample_real * real_high;
    ii_high <= sample_imag * imag_high;
    ri_high <= sample_real * imag_high;
    ir_high <= sample_imag * real_high;
  end

  // STAGE 2: SUMS, ROUNDED TO 2 FRACTION BITS
  logic signed [36:0] real_sum;
  logic signed [36:0] imag_sum;

  assign real_sum = ((37'(rr_high) - 37'(ii_high)) <<< 9) + 37'(rr_low) - 37'(ii_low) + 37'sd8192;
  assign imag_sum = ((37'(ri_high) + 37'(ir_high)) <<< 9) + 37'(ri_low) + 37'(ir_low) + 37'sd8192;

  always_ff @(posedge clk) begin
    product_real <= real_sum[34:14];
    product_imag <= imag_sum[34:14];
  end

endmodule
