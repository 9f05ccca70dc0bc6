// FP64 adder alignment stage

module vru_fp_add_align (
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic [52:0] big_significand,
  output logic [55:0] shifted_a,
  output logic [55:0] shifted_b,
  output logic        sticky_a,
  output logic        sticky_b,
  output logic        saturate_a,
  output logic        saturate_b,
  output logic        a_first,
  output logic [10:0] big_exponent,
  output logic        big_sign,
  output logic        subtract,
  output logic        near,
  output logic        b_larger,
  output logic        nan,
  output logic        infinity,
  output logic        invalid
);

  logic [10:0] exponent_a;
  logic [10:0] exponent_b;
  logic [51:0] fraction_a;
  logic [51:0] fraction_b;
  logic        normal_a;
  logic        normal_b;
  logic [52:0] significand_a;
  logic [52:0] significand_b;
  logic [11:0] difference_ab;
  logic [11:0] difference_ba;
  logic        exponent_equal;
  logic        swap;
  logic        top_a;
  logic        top_b;
  logic        nan_a;
  logic        nan_b;
  logic        signalling_a;
  logic        signalling_b;
  logic        infinity_a;
  logic        infinity_b;
  logic        infinity_clash;

  // Unpack
  assign exponent_a = operand_a[62:52];
  assign exponent_b = operand_b[62:52];
  assign fraction_a = operand_a[51:0];
  assign fraction_b = operand_b[51:0];
  assign normal_a = |exponent_a;
  assign normal_b = |exponent_b;
  assign subtract = operand_a[63] ^ operand_b[63];

  // Enter a subnormal at exponent field 0 with its fraction doubled
  assign significand_a = normal_a ? {1'b1, fraction_a} : {fraction_a, 1'b0};
  assign significand_b = normal_b ? {1'b1, fraction_b} : {fraction_b, 1'b0};

  // Both exponent differences and both alignment shifts run in parallel, and
  // the order is taken only after the shifters, as methods 3 and 5 of "The
  // float add and the exponent alignment: the known methods" (section 2) do.
  // The smaller operand is picked at the head of the add stage.
  vru_fp_add_compound_adder #(
    .WIDTH (11)
  ) subtract_ab (
    .a            (exponent_a),
    .b            (~exponent_b),
    .sum          (),
    .sum_plus_one (difference_ab)
  );

  vru_fp_add_compound_adder #(
    .WIDTH (11)
  ) subtract_ba (
    .a            (exponent_b),
    .b            (~exponent_a),
    .sum          (),
    .sum_plus_one (difference_ba)
  );

  // Shift each operand by its exponent gap, inverted for a subtraction
  vru_fp_add_align_shift shift_b (
    .fraction   (fraction_b),
    .normal     (normal_b),
    .difference (difference_ab),
    .invert     (subtract),
    .shifted    (shifted_b),
    .sticky     (sticky_b),
    .saturate   (saturate_b)
  );

  vru_fp_add_align_shift shift_a (
    .fraction   (fraction_a),
    .normal     (normal_a),
    .difference (difference_ba),
    .invert     (subtract),
    .shifted    (shifted_a),
    .sticky     (sticky_a),
    .saturate   (saturate_a)
  );

  // Order by the exponent fields, from the carry of the subtraction
  assign a_first = difference_ab[11];

  // Pick the larger operand
  assign big_significand = a_first ? significand_a : significand_b;
  assign big_exponent = a_first ? exponent_a : exponent_b;

  // Compare the fractions of equal exponents beside the shifters. The add stage
  // inverts its difference when the second operand turns out larger, so this
  // compare never selects a significand here.
  assign exponent_equal = exponent_a == exponent_b;
  assign b_larger = exponent_equal & (fraction_b > fraction_a);
  assign swap = subtract & b_larger;
  assign big_sign = (a_first ? operand_a[63] : operand_b[63]) ^ swap;

  // Send an exponent difference of at most one to the near path
  assign near = subtract & (a_first ? (difference_ab[10:1] == 10'd0) : (difference_ba[10:1] == 10'd0));

  // Special operands
  assign top_a = &exponent_a;
  assign top_b = &exponent_b;
  assign nan_a = top_a & (|fraction_a);
  assign nan_b = top_b & (|fraction_b);
  assign signalling_a = nan_a & ~fraction_a[51];
  assign signalling_b = nan_b & ~fraction_b[51];
  assign infinity_a = top_a & ~(|fraction_a);
  assign infinity_b = top_b & ~(|fraction_b);
  assign infinity_clash = infinity_a & infinity_b & subtract;
  assign nan = nan_a | nan_b | infinity_clash;
  assign infinity = infinity_a | infinity_b;
  assign invalid = signalling_a | signalling_b | infinity_clash;

endmodule
