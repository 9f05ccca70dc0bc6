// FP64 adder, four stages

module vru_fp_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  input  logic [2:0]  in_flags,
  output logic        out_valid,
  output logic [63:0] out_sum,
  output logic [2:0]  out_flags
);

  logic        stage1_clock;
  logic        stage2_clock;
  logic        stage3_clock;
  logic        stage4_clock;

  logic        stage1_load;
  logic        stage2_load;
  logic        stage3_load;
  logic        stage4_load;

  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;

  logic [52:0] align_big_significand;
  logic [55:0] align_shifted_a;
  logic [55:0] align_shifted_b;
  logic        align_sticky_a;
  logic        align_sticky_b;
  logic        align_saturate_a;
  logic        align_saturate_b;
  logic        align_a_first;
  logic [10:0] align_big_exponent;
  logic        align_big_sign;
  logic        align_subtract;
  logic        align_near;
  logic        align_b_larger;
  logic        align_nan;
  logic        align_infinity;
  logic        align_invalid;

  logic [52:0] stage1_big_significand;
  logic [55:0] stage1_shifted_a;
  logic [55:0] stage1_shifted_b;
  logic        stage1_sticky_a;
  logic        stage1_sticky_b;
  logic        stage1_saturate_a;
  logic        stage1_saturate_b;
  logic        stage1_a_first;
  logic [10:0] stage1_big_exponent;
  logic        stage1_big_sign;
  logic        stage1_subtract;
  logic        stage1_near;
  logic        stage1_b_larger;
  logic        stage1_nan;
  logic        stage1_infinity;
  logic        stage1_invalid;
  logic [2:0]  stage1_flags;

  logic [57:0] add_sum;
  logic [5:0]  add_leading_zeros;
  logic [10:0] add_exponent_above;

  logic [57:0] stage2_sum;
  logic [5:0]  stage2_leading_zeros;
  logic [10:0] stage2_big_exponent;
  logic [10:0] stage2_exponent_above;
  logic        stage2_big_sign;
  logic        stage2_subtract;
  logic        stage2_near;
  logic        stage2_nan;
  logic        stage2_infinity;
  logic        stage2_invalid;
  logic [2:0]  stage2_flags;

  logic [57:0] normalize_shifted;
  logic [10:0] normalize_exponent;
  logic [10:0] normalize_exponent_corrected;
  logic        normalize_may_correct;
  logic        normalize_sign;

  logic [57:0] stage3_shifted;
  logic [10:0] stage3_exponent;
  logic [10:0] stage3_exponent_corrected;
  logic        stage3_may_correct;
  logic        stage3_sign;
  logic        stage3_nan;
  logic        stage3_infinity;
  logic        stage3_invalid;
  logic [2:0]  stage3_flags;

  logic [63:0] round_result;
  logic [2:0]  round_flags;

  logic [63:0] stage4_sum;
  logic [2:0]  stage4_flags;

  // Load a stage only outside reset, so that a reset never changes the output
  // register and out_sum holds until the next add completes.
  assign stage1_load = rst_n & in_valid;
  assign stage2_load = rst_n & stage1_valid;
  assign stage3_load = rst_n & stage2_valid;
  assign stage4_load = rst_n & stage3_valid;

  // Valid bits, cleared through the load terms while rst_n is low
  always_ff @(posedge clk) begin
    stage1_valid <= stage1_load;
    stage2_valid <= stage2_load;
    stage3_valid <= stage3_load;
    stage4_valid <= stage4_load;
  end

  // Stage clock gates
  vru_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  vru_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  vru_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (stage3_load),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  vru_clock_gate stage4_gate (
    .clk         (clk),
    .enable      (stage4_load),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  // Stage 1, alignment
  vru_fp_add_align align (
    .operand_a       (in_a),
    .operand_b       (in_b),
    .big_significand (align_big_significand),
    .shifted_a       (align_shifted_a),
    .shifted_b       (align_shifted_b),
    .sticky_a        (align_sticky_a),
    .sticky_b        (align_sticky_b),
    .saturate_a      (align_saturate_a),
    .saturate_b      (align_saturate_b),
    .a_first         (align_a_first),
    .big_exponent    (align_big_exponent),
    .big_sign        (align_big_sign),
    .subtract        (align_subtract),
    .near            (align_near),
    .b_larger        (align_b_larger),
    .nan             (align_nan),
    .infinity        (align_infinity),
    .invalid         (align_invalid)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_big_significand <= align_big_significand;
    stage1_shifted_a <= align_shifted_a;
    stage1_shifted_b <= align_shifted_b;
    stage1_sticky_a <= align_sticky_a;
    stage1_sticky_b <= align_sticky_b;
    stage1_saturate_a <= align_saturate_a;
    stage1_saturate_b <= align_saturate_b;
    stage1_a_first <= align_a_first;
    stage1_big_exponent <= align_big_exponent;
    stage1_big_sign <= align_big_sign;
    stage1_subtract <= align_subtract;
    stage1_near <= align_near;
    stage1_b_larger <= align_b_larger;
    stage1_nan <= align_nan;
    stage1_infinity <= align_infinity;
    stage1_invalid <= align_invalid;
    stage1_flags <= in_flags;
  end

  // Stage 2, operand pick, add and leading-zero anticipation
  vru_fp_add_sum add (
    .big_significand (stage1_big_significand),
    .shifted_a       (stage1_shifted_a),
    .shifted_b       (stage1_shifted_b),
    .sticky_a        (stage1_sticky_a),
    .sticky_b        (stage1_sticky_b),
    .saturate_a      (stage1_saturate_a),
    .saturate_b      (stage1_saturate_b),
    .a_first         (stage1_a_first),
    .subtract        (stage1_subtract),
    .big_exponent    (stage1_big_exponent),
    .near            (stage1_near),
    .b_larger        (stage1_b_larger),
    .sum             (add_sum),
    .leading_zeros   (add_leading_zeros),
    .exponent_above  (add_exponent_above)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_sum <= add_sum;
    stage2_leading_zeros <= add_leading_zeros;
    stage2_big_exponent <= stage1_big_exponent;
    stage2_exponent_above <= add_exponent_above;
    stage2_big_sign <= stage1_big_sign;
    stage2_subtract <= stage1_subtract;
    stage2_near <= stage1_near;
    stage2_nan <= stage1_nan;
    stage2_infinity <= stage1_infinity;
    stage2_invalid <= stage1_invalid;
    stage2_flags <= stage1_flags;
  end

  // Stage 3, normalization shift
  vru_fp_add_normalize normalize (
    .sum                (stage2_sum),
    .leading_zeros      (stage2_leading_zeros),
    .near               (stage2_near),
    .subtract           (stage2_subtract),
    .big_exponent       (stage2_big_exponent),
    .exponent_above     (stage2_exponent_above),
    .big_sign           (stage2_big_sign),
    .shifted            (normalize_shifted),
    .exponent           (normalize_exponent),
    .exponent_corrected (normalize_exponent_corrected),
    .may_correct        (normalize_may_correct),
    .sign               (normalize_sign)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_shifted <= normalize_shifted;
    stage3_exponent <= normalize_exponent;
    stage3_exponent_corrected <= normalize_exponent_corrected;
    stage3_may_correct <= normalize_may_correct;
    stage3_sign <= normalize_sign;
    stage3_nan <= stage2_nan;
    stage3_infinity <= stage2_infinity;
    stage3_invalid <= stage2_invalid;
    stage3_flags <= stage2_flags;
  end

  // Stage 4, last normalization step, rounding, special results and flags
  vru_fp_add_round round (
    .shifted            (stage3_shifted),
    .exponent           (stage3_exponent),
    .exponent_corrected (stage3_exponent_corrected),
    .may_correct        (stage3_may_correct),
    .sign               (stage3_sign),
    .nan                (stage3_nan),
    .infinity           (stage3_infinity),
    .invalid            (stage3_invalid),
    .flags_in           (stage3_flags),
    .result             (round_result),
    .flags              (round_flags)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_sum <= round_result;
    stage4_flags <= round_flags;
  end

  // Outputs straight from the stage 4 registers
  assign out_valid = stage4_valid;
  assign out_sum = stage4_sum;
  assign out_flags = stage4_flags;

endmodule
