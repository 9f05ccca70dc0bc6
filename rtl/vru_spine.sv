// Element ports and tree hops

module vru_spine #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   element_rst_n,
  input  logic [LANES-1:0]       tile_rst_n,
  input  logic                   scan_en,
  input  logic                   elem_valid,
  input  logic [64*LANES-1:0]    elem_data,
  input  logic [LANES-1:0]       elem_mask,
  input  logic                   elem_ready,
  input  logic                   offer_last,
  input  logic [LANES-1:0]       offer_in_range,
  input  logic                   empty_issue,
  output logic                   lane_valid,
  output logic                   lane_last,
  output logic [LANES-1:0][63:0] lane_data,
  output logic [LANES-1:0]       lane_active,
  input  logic [LANES-1:0]       lane_sum_valid,
  input  logic [LANES-1:0][63:0] lane_sum,
  input  logic [LANES-1:0][2:0]  lane_sum_flags,
  input  logic [LANES-1:0]       node_sum_valid,
  input  logic [LANES-1:0][63:0] node_sum,
  input  logic [LANES-1:0][2:0]  node_sum_flags,
  output logic [LANES-1:0]       node_valid,
  output logic [LANES-1:0][63:0] node_a,
  output logic [LANES-1:0][63:0] node_b,
  output logic [LANES-1:0][2:0]  node_flags,
  input  logic [63:0]            scalar,
  output logic                   scalar_take
);

  // Hosting table
  // Operand sources of the node in each tile. Source n is the lane sum of tile n, NODE + n the node sum of
  // tile n and SCALAR the command's scalar. Even tiles hold level 1, tiles 1, 5, 7 and 13 level 2, tiles 3
  // and 11 level 3, tile 9 level 4 and tile 15 the scalar add.
  localparam int NODE = LANES;
  localparam int SCALAR = 2 * LANES;

  function automatic int operand_source(int tile, bit second);
    case (tile)
      1: return second ? NODE + 2 : NODE + 0;
      3: return second ? NODE + 5 : NODE + 1;
      5: return second ? NODE + 6 : NODE + 4;
      7: return second ? NODE + 10 : NODE + 8;
      9: return second ? NODE + 11 : NODE + 3;
      11: return second ? NODE + 13 : NODE + 7;
      13: return second ? NODE + 14 : NODE + 12;
      15: return second ? SCALAR : NODE + 9;
      default: return second ? tile + 1 : tile;
    endcase
  endfunction

  // Beat control
  // Register elem_valid once beside its pin. The port registers cannot wait for it, so they load whenever
  // elem_ready is high.
  always_ff @(posedge clk) begin
    if (!element_rst_n) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= elem_valid & elem_ready;
      lane_last <= (elem_valid & elem_ready & offer_last) | empty_issue;
    end
  end

  // Element port registers beside each tile
  for (genvar t = 0; t < LANES; t++) begin : element_port
    logic        gated_clk;
    logic [63:0] data;
    logic        active;

    vru_clock_gate u_gate (
      .clk         (clk),
      .enable      (elem_ready),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= elem_data[64*t +: 64];
      active <= elem_mask[t] & offer_in_range[t];
    end

    assign lane_data[t] = data;
    assign lane_active[t] = active;
  end

  // Collect the sums that feed the hops
  logic [SCALAR:0]       source_valid;
  logic [SCALAR:0][63:0] source_value;
  logic [SCALAR:0][2:0]  source_flags;

  assign source_valid = {1'b0, node_sum_valid, lane_sum_valid};
  assign source_value = {scalar, node_sum, lane_sum};
  assign source_flags = {3'b000, node_sum_flags, lane_sum_flags};

  // Hop registers beside each tile
  for (genvar t = 0; t < LANES; t++) begin : hop
    localparam int A = operand_source(t, 1'b0);
    localparam int B = operand_source(t, 1'b1);

    logic        gated_clk;
    logic        valid;
    logic [63:0] a;
    logic [63:0] b;
    logic [2:0]  flags;

    vru_clock_gate u_gate (
      .clk         (clk),
      .enable      (source_valid[A]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      a <= source_value[A];
      b <= source_value[B];
      flags <= source_flags[A] | source_flags[B];
    end

    always_ff @(posedge clk) begin
      if (!tile_rst_n[t]) begin
        valid <= 1'b0;
      end else begin
        valid <= source_valid[A];
      end
    end

    assign node_valid[t] = valid;
    assign node_a[t] = a;
    assign node_b[t] = b;
    assign node_flags[t] = flags;
  end

  // Pop the scalar when the scalar hop register takes it
  assign scalar_take = source_valid[operand_source(LANES - 1, 1'b0)];

endmodule
