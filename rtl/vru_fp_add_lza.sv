// FP64 adder leading-zero anticipator

module vru_fp_add_lza (
  input  logic [56:0] big_operand,
  input  logic [56:0] small_inverted,
  input  logic        invert,
  output logic [5:0]  leading_zeros
);

  logic [56:0] indicator;

  // Mark each digit that is nonzero while the next lower digit does not point
  // the other way. The highest mark is the leading one of the difference or one
  // place above it. With invert set, the difference is small - big.
  assign indicator[0] = ~(big_operand[0] ^ small_inverted[0]);
  for (genvar i = 1; i < 57; i++) begin : indicator_bit
    assign indicator[i] = ~(big_operand[i] ^ small_inverted[i]) & (invert ? ~(big_operand[i-1] & small_inverted[i-1]) : (big_operand[i-1] | small_inverted[i-1]));
  end

  // Count the shift that brings the mark to bit 57. A zero difference gives
  // 63, which any shift handles alike.
  vru_fp_add_leading_zeros zero_count (
    .value ({1'b0, indicator, 6'b000000}),
    .count (leading_zeros)
  );

endmodule
