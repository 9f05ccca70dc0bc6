// Vector reduction unit top level

module vru_top #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  reg_clk,
  input  logic                  rst_n,
  input  logic                  reg_rst_n,
  input  logic                  scan_en,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out,
  input  logic                  elem_valid,
  input  logic [64*LANES-1:0]   elem_data,
  input  logic [LANES-1:0]      elem_mask,
  output logic                  elem_ready,
  input  logic                  cmd_valid,
  input  logic [8:0]            cmd_length,
  input  logic [63:0]           cmd_scalar,
  input  logic [7:0]            cmd_tag,
  output logic                  cmd_ready,
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_value,
  output logic [7:0]            res_tag,
  output logic [2:0]            res_flags,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [7:0]            s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [7:0]            s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  irq
);

  // The hosting table and the tile instances are laid out for 16 lanes
  if (LANES != 16) begin : lanes_check
    $error("vru_top supports LANES = 16 only");
  end

  // Scan chains are stitched in layout
  assign scan_out = 9'b0_0000_0000;

  // Reset pipeline
  logic [LANES-1:0] tile_rst_n;
  logic             element_rst_n;
  logic             control_rst_n;
  logic             port_enable;

  vru_reset_pipe #(
    .LANES (LANES)
  ) u_reset_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_rst_n    (tile_rst_n),
    .element_rst_n (element_rst_n),
    .control_rst_n (control_rst_n),
    .port_enable   (port_enable)
  );

  // Registers
  logic [2:0] flag_event;
  logic       ctrl_enable;

  vru_regs #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .flag_event    (flag_event),
    .ctrl_enable   (ctrl_enable),
    .irq           (irq)
  );

  // Sequencer
  logic             offer_last;
  logic [LANES-1:0] offer_in_range;
  logic             empty_issue;
  logic             scalar_take;
  logic [63:0]      scalar;

  logic [LANES-1:0]       lane_sum_valid;
  logic [LANES-1:0][63:0] lane_sum;
  logic [LANES-1:0][2:0]  lane_sum_flags;
  logic [LANES-1:0]       node_sum_valid;
  logic [LANES-1:0][63:0] node_sum;
  logic [LANES-1:0][2:0]  node_sum_flags;

  vru_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .port_enable    (port_enable),
    .scan_en        (scan_en),
    .ctrl_enable    (ctrl_enable),
    .cmd_valid      (cmd_valid),
    .cmd_length     (cmd_length),
    .cmd_scalar     (cmd_scalar),
    .cmd_tag        (cmd_tag),
    .cmd_ready      (cmd_ready),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .offer_last     (offer_last),
    .offer_in_range (offer_in_range),
    .empty_issue    (empty_issue),
    .scalar_take    (scalar_take),
    .scalar         (scalar),
    .result_valid   (node_sum_valid[LANES-1]),
    .result_value   (node_sum[LANES-1]),
    .result_flags   (node_sum_flags[LANES-1]),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_value      (res_value),
    .res_tag        (res_tag),
    .res_flags      (res_flags),
    .flag_event     (flag_event)
  );

  // Spine
  logic                   lane_valid;
  logic                   lane_last;
  logic [LANES-1:0][63:0] lane_data;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       node_valid;
  logic [LANES-1:0][63:0] node_a;
  logic [LANES-1:0][63:0] node_b;
  logic [LANES-1:0][2:0]  node_flags;

  vru_spine #(
    .LANES (LANES)
  ) u_spine (
    .clk            (clk),
    .element_rst_n  (element_rst_n),
    .tile_rst_n     (tile_rst_n),
    .scan_en        (scan_en),
    .elem_valid     (elem_valid),
    .elem_data      (elem_data),
    .elem_mask      (elem_mask),
    .elem_ready     (elem_ready),
    .offer_last     (offer_last),
    .offer_in_range (offer_in_range),
    .empty_issue    (empty_issue),
    .lane_valid     (lane_valid),
    .lane_last      (lane_last),
    .lane_data      (lane_data),
    .lane_active    (lane_active),
    .lane_sum_valid (lane_sum_valid),
    .lane_sum       (lane_sum),
    .lane_sum_flags (lane_sum_flags),
    .node_sum_valid (node_sum_valid),
    .node_sum       (node_sum),
    .node_sum_flags (node_sum_flags),
    .node_valid     (node_valid),
    .node_a         (node_a),
    .node_b         (node_b),
    .node_flags     (node_flags),
    .scalar         (scalar),
    .scalar_take    (scalar_take)
  );

  // Lane tiles
  vru_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[0]),
    .lane_active    (lane_active[0]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[0]),
    .lane_sum       (lane_sum[0]),
    .lane_sum_flags (lane_sum_flags[0]),
    .node_valid     (node_valid[0]),
    .node_a         (node_a[0]),
    .node_b         (node_b[0]),
    .node_flags     (node_flags[0]),
    .node_sum_valid (node_sum_valid[0]),
    .node_sum       (node_sum[0]),
    .node_sum_flags (node_sum_flags[0])
  );

  vru_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[1]),
    .lane_active    (lane_active[1]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[1]),
    .lane_sum       (lane_sum[1]),
    .lane_sum_flags (lane_sum_flags[1]),
    .node_valid     (node_valid[1]),
    .node_a         (node_a[1]),
    .node_b         (node_b[1]),
    .node_flags     (node_flags[1]),
    .node_sum_valid (node_sum_valid[1]),
    .node_sum       (node_sum[1]),
    .node_sum_flags (node_sum_flags[1])
  );

  vru_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[2]),
    .lane_active    (lane_active[2]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[2]),
    .lane_sum       (lane_sum[2]),
    .lane_sum_flags (lane_sum_flags[2]),
    .node_valid     (node_valid[2]),
    .node_a         (node_a[2]),
    .node_b         (node_b[2]),
    .node_flags     (node_flags[2]),
    .node_sum_valid (node_sum_valid[2]),
    .node_sum       (node_sum[2]),
    .node_sum_flags (node_sum_flags[2])
  );

  vru_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[3]),
    .lane_active    (lane_active[3]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[3]),
    .lane_sum       (lane_sum[3]),
    .lane_sum_flags (lane_sum_flags[3]),
    .node_valid     (node_valid[3]),
    .node_a         (node_a[3]),
    .node_b         (node_b[3]),
    .node_flags     (node_flags[3]),
    .node_sum_valid (node_sum_valid[3]),
    .node_sum       (node_sum[3]),
    .node_sum_flags (node_sum_flags[3])
  );

  vru_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[4]),
    .lane_active    (lane_active[4]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[4]),
    .lane_sum       (lane_sum[4]),
    .lane_sum_flags (lane_sum_flags[4]),
    .node_valid     (node_valid[4]),
    .node_a         (node_a[4]),
    .node_b         (node_b[4]),
    .node_flags     (node_flags[4]),
    .node_sum_valid (node_sum_valid[4]),
    .node_sum       (node_sum[4]),
    .node_sum_flags (node_sum_flags[4])
  );

  vru_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[5]),
    .lane_active    (lane_active[5]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[5]),
    .lane_sum       (lane_sum[5]),
    .lane_sum_flags (lane_sum_flags[5]),
    .node_valid     (node_valid[5]),
    .node_a         (node_a[5]),
    .node_b         (node_b[5]),
    .node_flags     (node_flags[5]),
    .node_sum_valid (node_sum_valid[5]),
    .node_sum       (node_sum[5]),
    .node_sum_flags (node_sum_flags[5])
  );

  vru_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[6]),
    .lane_active    (lane_active[6]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[6]),
    .lane_sum       (lane_sum[6]),
    .lane_sum_flags (lane_sum_flags[6]),
    .node_valid     (node_valid[6]),
    .node_a         (node_a[6]),
    .node_b         (node_b[6]),
    .node_flags     (node_flags[6]),
    .node_sum_valid (node_sum_valid[6]),
    .node_sum       (node_sum[6]),
    .node_sum_flags (node_sum_flags[6])
  );

  vru_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[7]),
    .lane_active    (lane_active[7]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[7]),
    .lane_sum       (lane_sum[7]),
    .lane_sum_flags (lane_sum_flags[7]),
    .node_valid     (node_valid[7]),
    .node_a         (node_a[7]),
    .node_b         (node_b[7]),
    .node_flags     (node_flags[7]),
    .node_sum_valid (node_sum_valid[7]),
    .node_sum       (node_sum[7]),
    .node_sum_flags (node_sum_flags[7])
  );

  vru_tile u_tile_8 (
    .clk            (clk),
    .rst_n          (tile_rst_n[8]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[8]),
    .lane_active    (lane_active[8]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[8]),
    .lane_sum       (lane_sum[8]),
    .lane_sum_flags (lane_sum_flags[8]),
    .node_valid     (node_valid[8]),
    .node_a         (node_a[8]),
    .node_b         (node_b[8]),
    .node_flags     (node_flags[8]),
    .node_sum_valid (node_sum_valid[8]),
    .node_sum       (node_sum[8]),
    .node_sum_flags (node_sum_flags[8])
  );

  vru_tile u_tile_9 (
    .clk            (clk),
    .rst_n          (tile_rst_n[9]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[9]),
    .lane_active    (lane_active[9]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[9]),
    .lane_sum       (lane_sum[9]),
    .lane_sum_flags (lane_sum_flags[9]),
    .node_valid     (node_valid[9]),
    .node_a         (node_a[9]),
    .node_b         (node_b[9]),
    .node_flags     (node_flags[9]),
    .node_sum_valid (node_sum_valid[9]),
    .node_sum       (node_sum[9]),
    .node_sum_flags (node_sum_flags[9])
  );

  vru_tile u_tile_10 (
    .clk            (clk),
    .rst_n          (tile_rst_n[10]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[10]),
    .lane_active    (lane_active[10]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[10]),
    .lane_sum       (lane_sum[10]),
    .lane_sum_flags (lane_sum_flags[10]),
    .node_valid     (node_valid[10]),
    .node_a         (node_a[10]),
    .node_b         (node_b[10]),
    .node_flags     (node_flags[10]),
    .node_sum_valid (node_sum_valid[10]),
    .node_sum       (node_sum[10]),
    .node_sum_flags (node_sum_flags[10])
  );

  vru_tile u_tile_11 (
    .clk            (clk),
    .rst_n          (tile_rst_n[11]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[11]),
    .lane_active    (lane_active[11]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[11]),
    .lane_sum       (lane_sum[11]),
    .lane_sum_flags (lane_sum_flags[11]),
    .node_valid     (node_valid[11]),
    .node_a         (node_a[11]),
    .node_b         (node_b[11]),
    .node_flags     (node_flags[11]),
    .node_sum_valid (node_sum_valid[11]),
    .node_sum       (node_sum[11]),
    .node_sum_flags (node_sum_flags[11])
  );

  vru_tile u_tile_12 (
    .clk            (clk),
    .rst_n          (tile_rst_n[12]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[12]),
    .lane_active    (lane_active[12]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[12]),
    .lane_sum       (lane_sum[12]),
    .lane_sum_flags (lane_sum_flags[12]),
    .node_valid     (node_valid[12]),
    .node_a         (node_a[12]),
    .node_b         (node_b[12]),
    .node_flags     (node_flags[12]),
    .node_sum_valid (node_sum_valid[12]),
    .node_sum       (node_sum[12]),
    .node_sum_flags (node_sum_flags[12])
  );

  vru_tile u_tile_13 (
    .clk            (clk),
    .rst_n          (tile_rst_n[13]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[13]),
    .lane_active    (lane_active[13]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[13]),
    .lane_sum       (lane_sum[13]),
    .lane_sum_flags (lane_sum_flags[13]),
    .node_valid     (node_valid[13]),
    .node_a         (node_a[13]),
    .node_b         (node_b[13]),
    .node_flags     (node_flags[13]),
    .node_sum_valid (node_sum_valid[13]),
    .node_sum       (node_sum[13]),
    .node_sum_flags (node_sum_flags[13])
  );

  vru_tile u_tile_14 (
    .clk            (clk),
    .rst_n          (tile_rst_n[14]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[14]),
    .lane_active    (lane_active[14]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[14]),
    .lane_sum       (lane_sum[14]),
    .lane_sum_flags (lane_sum_flags[14]),
    .node_valid     (node_valid[14]),
    .node_a         (node_a[14]),
    .node_b         (node_b[14]),
    .node_flags     (node_flags[14]),
    .node_sum_valid (node_sum_valid[14]),
    .node_sum       (node_sum[14]),
    .node_sum_flags (node_sum_flags[14])
  );

  vru_tile u_tile_15 (
    .clk            (clk),
    .rst_n          (tile_rst_n[15]),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[15]),
    .lane_active    (lane_active[15]),
    .lane_last      (lane_last),
    .lane_sum_valid (lane_sum_valid[15]),
    .lane_sum       (lane_sum[15]),
    .lane_sum_flags (lane_sum_flags[15]),
    .node_valid     (node_valid[15]),
    .node_a         (node_a[15]),
    .node_b         (node_b[15]),
    .node_flags     (node_flags[15]),
    .node_sum_valid (node_sum_valid[15]),
    .node_sum       (node_sum[15]),
    .node_sum_flags (node_sum_flags[15])
  );

endmodule
