// FP64 adder compound adder

module vru_fp_add_compound_adder #(
  parameter int WIDTH = 57
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH:0]   sum,
  output logic [WIDTH:0]   sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  // Keep every prefix level, so that the area pass of synthesis cannot fold
  // the tree back into a ripple carry chain.
  (* keep *) logic [WIDTH-1:0] group_generate [0:LEVELS];
  (* keep *) logic [WIDTH-1:0] group_propagate [0:LEVELS];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   carry;
  logic [WIDTH:0]   carry_plus_one;

  // Bit generate and propagate
  assign half_sum = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = half_sum;

  // Kogge-Stone prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
    for (genvar i = 0; i < WIDTH; i++) begin : prefix_bit
      if (i >= (1 << level)) begin : combine
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-(1<<level)];
      end else begin : pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // Carries into each bit for a carry in of 0 and of 1
  assign carry = {group_generate[LEVELS], 1'b0};
  assign carry_plus_one = {group_generate[LEVELS] | group_propagate[LEVELS], 1'b1};
  assign sum = {carry[WIDTH], half_sum ^ carry[WIDTH-1:0]};
  assign sum_plus_one = {carry_plus_one[WIDTH], half_sum ^ carry_plus_one[WIDTH-1:0]};

endmodule
