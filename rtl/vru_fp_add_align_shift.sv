// FP64 adder alignment shifter

module vru_fp_add_align_shift (
  input  logic [51:0] fraction,
  input  logic        normal,
  input  logic [11:0] difference,
  input  logic        invert,
  output logic [55:0] shifted,
  output logic        sticky,
  output logic        saturate
);

  logic [51:0] fraction_inverted;
  logic [5:0]  shift_amount;
  logic [55:0] inverted;
  logic [51:0] fraction_reversed;
  logic [5:0]  trailing_zeros;
  logic [7:0]  margin_normal;
  logic [7:0]  margin_subnormal;
  logic        any_bit;

  // Invert the fraction for a subtraction while the field is tested for zero
  assign fraction_inverted = fraction ^ {52{invert}};

  // A subnormal keeps its exponent field of 0 and enters with its fraction
  // doubled, which is its value at exponent 1. The zero test of the field then
  // drives only the shifter data, never the shift amount.
  assign inverted = normal ? {~invert, fraction_inverted, {3{invert}}} : {fraction_inverted, {4{invert}}};

  // Shift by the low bits, saturate on the high bits. Bit 11 is the carry of
  // the subtraction, clear when the difference is negative.
  assign shift_amount = difference[5:0];
  assign saturate = difference[11] & (|difference[10:6]);

  // Fill with the inversion, so that no XOR follows the shifter
  assign shifted = 56'($signed({invert, inverted}) >>> shift_amount);

  // Bit 0 carries the OR of every bit shifted onto or below it, which keeps
  // rounding exact for a subtraction as well as an addition. The lowest one
  // reaches bit 0 once the shift is at least its position plus 4, one more for
  // the doubled subnormal. This is the sticky bit from the trailing zeros of
  // method 7 of "The float add and the exponent alignment: the known methods"
  // (section 2), counted while the exponents are subtracted. The one below the
  // reversed fraction stands for the hidden bit of a zero fraction.
  for (genvar j = 0; j < 52; j++) begin : reverse_bit
    assign fraction_reversed[j] = fraction[51-j];
  end

  vru_fp_add_leading_zeros count_trailing (
    .value ({fraction_reversed, 1'b1, 11'b0}),
    .count (trailing_zeros)
  );

  // Compare the shift with the lowest one, from shift - trailing_zeros and
  // shift - trailing_zeros - 1 with their carries
  vru_fp_add_compound_adder #(
    .WIDTH (7)
  ) compare_lost (
    .a            ({1'b0, shift_amount}),
    .b            (~{1'b0, trailing_zeros}),
    .sum          (margin_subnormal),
    .sum_plus_one (margin_normal)
  );

  assign any_bit = normal | (|fraction);
  assign sticky = any_bit & (saturate | (normal ? (margin_normal[7] & (|margin_normal[6:2])) : (margin_subnormal[7] & (|margin_subnormal[6:2]))));

endmodule
