// FP64 adder incrementer

module vru_fp_add_increment #(
  parameter int WIDTH = 63
) (
  input  logic [WIDTH-1:0] value,
  input  logic             increment,
  output logic [WIDTH-1:0] result
);

  localparam int LEVELS = $clog2(WIDTH);

  // Keep every prefix level, so that the area pass of synthesis cannot fold
  // the tree back into a chain of AND gates.
  (* keep *) logic [WIDTH-1:0] all_ones [0:LEVELS];
  logic [WIDTH-1:0] carry;

  // Kogge-Stone AND prefix of the low bits
  assign all_ones[0] = value;
  for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
    for (genvar i = 0; i < WIDTH; i++) begin : prefix_bit
      if (i >= (1 << level)) begin : combine
        assign all_ones[level+1][i] = all_ones[level][i] & all_ones[level][i-(1<<level)];
      end else begin : pass
        assign all_ones[level+1][i] = all_ones[level][i];
      end
    end
  end

  // Flip every bit above a run of ones
  assign carry = {all_ones[LEVELS][WIDTH-2:0], 1'b1} & {WIDTH{increment}};
  assign result = value ^ carry;

endmodule
