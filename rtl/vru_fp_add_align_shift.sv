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

  logic [52:0] significand;
  logic [5:0]  shift_amount;
  logic [55:0] inverted;
  logic [6:0]  first_lost;
  logic [7:0]  shift_margin;
  logic        any_bit;

  // A subnormal keeps its exponent field of 0 and enters with its fraction
  // doubled, which is its value at exponent 1. The zero test of the field then
  // drives only the shifter data, never the shift amount.
  assign significand = normal ? {1'b1, fraction} : {fraction, 1'b0};

  // Shift by the low bits, saturate on the high bits. Bit 11 is the carry of
  // the subtraction, clear when the difference is negative.
  assign shift_amount = difference[5:0];
  assign saturate = difference[11] & (|difference[10:6]);

  // Invert before the shift and fill with the inversion, so that no XOR
  // follows the shifter
  assign inverted = {significand, 3'b000} ^ {56{invert}};
  assign shifted = 56'($signed({invert, inverted}) >>> shift_amount);

  // Bit 0 carries the OR of every bit shifted onto or below it, which keeps
  // rounding exact for a subtraction as well as an addition. The lowest one
  // reaches bit 0 once the shift is at least its position plus 4, one more for
  // the doubled subnormal. This is the sticky bit from the trailing zeros of
  // method 7 of "The float add and the exponent alignment: the known methods"
  // (section 2), counted while the exponents are subtracted.
  always_comb begin
    first_lost = 7'd56;
    for (int j = 51; j >= 0; j--) begin
      if (fraction[j]) begin
        first_lost = normal ? 7'(j + 4) : 7'(j + 5);
      end
    end
  end

  // Compare the shift with the lowest one, from the carry of shift - first_lost
  vru_fp_add_compound_adder #(
    .WIDTH (7)
  ) compare_lost (
    .a            ({1'b0, shift_amount}),
    .b            (~first_lost),
    .sum          (),
    .sum_plus_one (shift_margin)
  );

  assign any_bit = normal | (|fraction);
  assign sticky = any_bit & (saturate | shift_margin[7]);

endmodule
