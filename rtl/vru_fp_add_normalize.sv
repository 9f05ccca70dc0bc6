// FP64 adder normalization stage

module vru_fp_add_normalize (
  input  logic [57:0] sum,
  input  logic [5:0]  leading_zeros,
  input  logic        near,
  input  logic        subtract,
  input  logic [10:0] big_exponent,
  input  logic [10:0] exponent_above,
  input  logic        big_sign,
  output logic [57:0] shifted,
  output logic [10:0] exponent,
  output logic [10:0] exponent_corrected,
  output logic        may_correct,
  output logic        sign
);

  logic        exponent_zero;
  logic        exponent_one;
  logic [1:0]  far_shift;
  logic        count_below_exponent;
  logic        count_above_exponent;
  logic [5:0]  near_shift;
  logic [5:0]  shift;
  logic [10:0] negated;
  logic [10:0] exponent_below;
  logic [10:0] exponent_far;
  logic [11:0] exponent_near;
  logic [11:0] exponent_near_less;
  logic        zero;

  // Far path shift from the top bits of the sum, stopped at exponent field 1
  assign exponent_zero = big_exponent == 11'd0;
  assign exponent_one = big_exponent == 11'd1;
  assign far_shift = (sum[57] | exponent_zero) ? 2'd0 : ((sum[56] | exponent_one) ? 2'd1 : 2'd2);

  // Near path shift, stopped at exponent field 1
  assign count_below_exponent = (big_exponent[10:6] != 5'd0) | (leading_zeros < big_exponent[5:0]);
  assign count_above_exponent = (big_exponent[10:6] == 5'd0) & (leading_zeros > big_exponent[5:0]);
  assign near_shift = count_above_exponent ? big_exponent[5:0] : leading_zeros;

  // Shift the leading one to bit 57, or one place short of it
  assign shift = near ? near_shift : {4'd0, far_shift};
  assign shifted = sum << shift;

  // Allow the rounding stage one more place where the count may fall short
  assign may_correct = near & count_below_exponent;

  // Step the exponent down as the complement of the negated exponent
  vru_fp_add_increment #(
    .WIDTH (11)
  ) negate_exponent (
    .value     (~big_exponent),
    .increment (1'b1),
    .result    (negated)
  );

  assign exponent_below = ~negated;

  // Exponent of bit 57 for the near count, and one less for the last place
  vru_fp_add_compound_adder #(
    .WIDTH (11)
  ) subtract_count (
    .a            (exponent_above),
    .b            (~{5'd0, leading_zeros}),
    .sum          (exponent_near_less),
    .sum_plus_one (exponent_near)
  );

  // Exponent of bit 57 before that last place
  assign exponent_far = (far_shift == 2'd0) ? exponent_above : ((far_shift == 2'd1) ? big_exponent : exponent_below);
  assign exponent = near ? exponent_near[10:0] : exponent_far;
  assign exponent_corrected = exponent_near_less[10:0];

  // Give an exact zero difference a positive sign
  assign zero = ~(|sum);
  assign sign = big_sign & ~(zero & subtract);

endmodule
