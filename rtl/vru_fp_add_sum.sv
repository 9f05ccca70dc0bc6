// FP64 adder add stage

module vru_fp_add_sum (
  input  logic [52:0] big_significand,
  input  logic [55:0] shifted_a,
  input  logic [55:0] shifted_b,
  input  logic        sticky_a,
  input  logic        sticky_b,
  input  logic        saturate_a,
  input  logic        saturate_b,
  input  logic        a_first,
  input  logic        subtract,
  input  logic [10:0] big_exponent,
  input  logic        near,
  input  logic        b_larger,
  output logic [57:0] sum,
  output logic [5:0]  leading_zeros,
  output logic [10:0] exponent_above
);

  logic        take_b;
  logic        take_a;
  logic        take_fill;
  logic        take_sum;
  logic        take_difference;
  logic [56:0] small_operand;
  logic [56:0] big_operand;
  logic        invert;
  logic [57:0] total;
  logic [57:0] total_plus_one;

  // Pick the aligned smaller operand, or the fill of a saturated shift
  assign take_b = a_first & ~saturate_b;
  assign take_a = ~a_first & ~saturate_a;
  assign take_fill = subtract & ~take_a & ~take_b;
  assign small_operand[56:1] = ({56{take_b}} & shifted_b) | ({56{take_a}} & shifted_a) | {56{take_fill}};
  assign small_operand[0] = (a_first ? sticky_b : sticky_a) ^ subtract;

  // Invert the near difference when the second operand is the larger one
  assign invert = near & b_larger;

  // Add both ways at once, without and with a carry in
  assign big_operand = {big_significand, 4'b0000};

  vru_fp_add_compound_adder #(
    .WIDTH (57)
  ) adder (
    .a            (big_operand),
    .b            (small_operand),
    .sum          (total),
    .sum_plus_one (total_plus_one)
  );

  // Pick the sum, or for a subtraction big - small from the carry in. Without
  // the carry in the sum is big - small - 1, whose complement is small - big.
  assign take_sum = ~subtract;
  assign take_difference = subtract & ~invert;
  assign sum[57] = take_sum & total[57];
  assign sum[56:0] = ({57{take_sum}} & total[56:0]) | ({57{take_difference}} & total_plus_one[56:0]) | ({57{invert}} & ~total[56:0]);

  // The near path counts its cancellation beside the add, as the two-path
  // adder of "The float add and the exponent alignment: the known methods"
  // (section 2, method 8) and "Redundant Data Formats for Faster Floating
  // Point Addition" (section I) do.
  vru_fp_add_lza lza (
    .big_operand    (big_operand),
    .small_inverted (small_operand),
    .invert         (invert),
    .leading_zeros  (leading_zeros)
  );

  // Step the exponent for the normalization stage
  vru_fp_add_increment #(
    .WIDTH (11)
  ) step_exponent (
    .value     (big_exponent),
    .increment (1'b1),
    .result    (exponent_above)
  );

endmodule
