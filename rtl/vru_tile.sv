// Lane tile

module vru_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  input  logic        lane_active,
  input  logic        lane_last,
  output logic        lane_sum_valid,
  output logic [63:0] lane_sum,
  output logic [2:0]  lane_sum_flags,
  input  logic        node_valid,
  input  logic [63:0] node_a,
  input  logic [63:0] node_b,
  input  logic [2:0]  node_flags,
  output logic        node_sum_valid,
  output logic [63:0] node_sum,
  output logic [2:0]  node_sum_flags
);

  // Tie off the scan outputs until the chains are stitched in layout
  assign scan_out = 4'b0000;

  vru_lane lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_active    (lane_active),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid),
    .lane_sum       (lane_sum),
    .lane_sum_flags (lane_sum_flags)
  );

  vru_node node (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .node_valid     (node_valid),
    .node_a         (node_a),
    .node_b         (node_b),
    .node_flags     (node_flags),
    .node_sum_valid (node_sum_valid),
    .node_sum       (node_sum),
    .node_sum_flags (node_sum_flags)
  );

endmodule
