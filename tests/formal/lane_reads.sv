// Lane reads of the adder output

module lane_reads (
  input logic       clk,
  input logic       rst_n,
  input logic       stage4_valid,
  input logic [3:0] accumulator_load,
  input logic       hold_load,
  input logic       select_a_output,
  input logic       select_b_output,
  input logic       lane_sum_valid
);

  logic started = 1'b0;
  logic armed = 1'b0;

  // Start in reset
  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) armed <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Read out_sum only in a cycle after an edge that completed an add
  always_comb begin
    if (armed) begin
      if (accumulator_load != '0) assert (stage4_valid);
      if (hold_load) assert (stage4_valid);
      if (select_a_output || select_b_output) assert (stage4_valid);
      if (lane_sum_valid) assert (stage4_valid);
    end
  end

endmodule

bind vru_lane lane_reads reads (
  .clk              (clk),
  .rst_n            (rst_n),
  .stage4_valid     (adder.stage4_valid),
  .accumulator_load (accumulate_tag[4]),
  .hold_load        (fold_phase[7]),
  .select_a_output  (select_a_output),
  .select_b_output  (select_b_output),
  .lane_sum_valid   (lane_sum_valid)
);
