// FP64 adder rounding stage

module vru_fp_add_round (
  input  logic [57:0] shifted,
  input  logic [10:0] exponent,
  input  logic [10:0] exponent_corrected,
  input  logic        may_correct,
  input  logic        sign,
  input  logic        nan,
  input  logic        infinity,
  input  logic        invalid,
  input  logic [2:0]  flags_in,
  output logic [63:0] result,
  output logic [2:0]  flags
);

  logic        correct;
  logic        exponent_all_ones;
  logic [57:0] normalized;
  logic [10:0] exponent_field;
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic [62:0] rounded;
  logic        carry_to_infinity;
  logic        finite;
  logic        overflow;
  logic        inexact;

  // Shift once more where the anticipated count fell one short
  assign correct = may_correct & ~shifted[57];
  assign normalized = correct ? {shifted[56:0], 1'b0} : shifted;

  // Exponent field, 0 for a subnormal or zero result
  assign exponent_field = normalized[57] ? (correct ? exponent_corrected : exponent) : 11'd0;

  // Round to nearest even
  assign round_bit = normalized[4];
  assign sticky = |normalized[3:0];
  assign increment = round_bit & (sticky | normalized[5]);

  // A carry out of the fraction steps the exponent, which also turns a
  // subnormal into the smallest normal and the largest finite into infinity.
  vru_fp_add_increment #(
    .WIDTH (63)
  ) round_up (
    .value     ({exponent_field, normalized[56:5]}),
    .increment (increment),
    .result    (rounded)
  );

  // Detect a rounding carry into infinity beside the increment
  assign carry_to_infinity = increment & (exponent_field == 11'h7FE) & (&normalized[56:5]);

  // Overflow and inexact
  assign finite = ~nan & ~infinity;
  assign overflow = finite & ((&exponent_field) | carry_to_infinity);
  assign inexact = finite & (round_bit | sticky | overflow);

  // Pack with the special results
  assign exponent_all_ones = nan | infinity | overflow;
  assign result[63] = sign & ~nan;
  assign result[62:52] = rounded[62:52] | {11{exponent_all_ones}};
  assign result[51] = nan | (rounded[51] & ~exponent_all_ones);
  assign result[50:0] = rounded[50:0] & {51{~exponent_all_ones}};

  // Flags
  assign flags = flags_in | {invalid, overflow, inexact};

endmodule
