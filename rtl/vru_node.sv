// Tree node adder

module vru_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        node_valid,
  input  logic [63:0] node_a,
  input  logic [63:0] node_b,
  input  logic [2:0]  node_flags,
  output logic        node_sum_valid,
  output logic [63:0] node_sum,
  output logic [2:0]  node_sum_flags
);

  vru_fp_add adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (node_valid),
    .in_a      (node_a),
    .in_b      (node_b),
    .in_flags  (node_flags),
    .out_valid (node_sum_valid),
    .out_sum   (node_sum),
    .out_flags (node_sum_flags)
  );

endmodule
