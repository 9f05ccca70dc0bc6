// Core reset pipeline

module vru_reset_pipe #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [LANES-1:0] tile_rst_n,
  output logic             element_rst_n,
  output logic             control_rst_n,
  output logic             port_enable
);

  logic pin_q;
  logic middle_q;

  // Register the pin, then one middle stage
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
    middle_q <= pin_q;
  end

  // Last stage copies
  // Keep one copy beside every tile and one per top region. The copies share their D input, so keep stops
  // synthesis from merging them into one flip-flop that spans the die.
  for (genvar t = 0; t < LANES; t++) begin : tile_copy
    logic q;

    (* keep *)
    always_ff @(posedge clk) begin
      q <= middle_q;
    end

    assign tile_rst_n[t] = q;
  end

  logic element_q;
  logic control_q;

  (* keep *)
  always_ff @(posedge clk) begin
    element_q <= middle_q;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    control_q <= middle_q;
  end

  assign element_rst_n = element_q;
  assign control_rst_n = control_q;

  // Hold the port handshakes off from the first edge that samples rst_n low until every copy is released
  assign port_enable = rst_n & pin_q & middle_q & control_q;

endmodule
