// Four-state reset bench

`timescale 1ns/1ps

module vru_reset_bench;
  localparam int LANES = 16;
  localparam int HALF_PERIOD = 5;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 8;
  localparam int CHECK_CYCLES = 8;
  localparam int LAST_CYCLE = RESET_CYCLES + DRAIN_CYCLES + CHECK_CYCLES;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic ready_level = 1'b0;

  logic                elem_ready;
  logic                cmd_ready;
  logic                res_valid;
  logic [63:0]         res_value;
  logic [7:0]          res_tag;
  logic [2:0]          res_flags;
  logic                s_axi_awready;
  logic                s_axi_wready;
  logic                s_axi_bvalid;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_arready;
  logic                s_axi_rvalid;
  logic [31:0]         s_axi_rdata;
  logic [1:0]          s_axi_rresp;
  logic                irq;
  logic [8:0]          scan_out;

  // Every input known, every valid low
  vru_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (9'b0),
    .scan_out      (scan_out),
    .elem_valid    (1'b0),
    .elem_data     ({64 * LANES{1'b0}}),
    .elem_mask     ({LANES{1'b0}}),
    .elem_ready    (elem_ready),
    .cmd_valid     (1'b0),
    .cmd_length    (9'd0),
    .cmd_scalar    (64'd0),
    .cmd_tag       (8'd0),
    .cmd_ready     (cmd_ready),
    .res_valid     (res_valid),
    .res_ready     (ready_level),
    .res_value     (res_value),
    .res_tag       (res_tag),
    .res_flags     (res_flags),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (ready_level),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (ready_level),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  int cycle = 0;
  int failures = 0;
  int data_unknown = 0;

  // Tell whether any bit is X or Z
  function automatic logic unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count a control output that is not 0 or 1
  task automatic check_known(input string name, input logic value);
    if (unknown(value)) begin
      $display("reset_x: FAIL cycle %0d: %s is %b", cycle, name, value);
      failures = failures + 1;
    end
  endtask

  // Run clk, and reg_clk at half its rate with rising edges on clk's rising edges
  initial begin
    if ($test$plusargs("ready"))
      ready_level = 1'b1;
    $display("reset_x: readies (res_ready, s_axi_bready, s_axi_rready) at %b, resets low for %0d clk cycles",
             ready_level, RESET_CYCLES);
    $display("reset_x: cycle rst_n reg_rst_n | elem cmd res_valid aw w b ar r irq scan_out | res_value res_tag res_flags bresp rdata rresp");
    $fflush;
    while (cycle < LAST_CYCLE) begin
      #HALF_PERIOD;
      clk = 1'b1;
      reg_clk = !reg_clk;
      cycle = cycle + 1;
      #HALF_PERIOD;
      clk = 1'b0;
    end
    #2;
    if (failures == 0)
      $display("reset_x: pass, every control output known on the %0d cycles after the drain", CHECK_CYCLES);
    else
      $display("reset_x: FAIL, %0d unknown control output values", failures);
    $display("reset_x: data outputs unknown while their valid is low on %0d cycles (allowed)", data_unknown);
    $fflush;
    $finish;
  end

  // Release both resets on a falling edge
  always @(negedge clk) begin
    if (cycle == RESET_CYCLES) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
  end

  // Print and check the outputs before each rising edge
  always @(negedge clk) begin
    #1;
    $display("reset_x: %5d %b %b | %b %b %b %b %b %b %b %b %b %b | %h %h %b %b %h %b",
             cycle, rst_n, reg_rst_n, elem_ready, cmd_ready, res_valid, s_axi_awready, s_axi_wready,
             s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, scan_out, res_value, res_tag, res_flags,
             s_axi_bresp, s_axi_rdata, s_axi_rresp);
    if (cycle > RESET_CYCLES + DRAIN_CYCLES) begin
      check_known("elem_ready", elem_ready);
      check_known("cmd_ready", cmd_ready);
      check_known("res_valid", res_valid);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("irq", irq);
      if (unknown(scan_out)) begin
        $display("reset_x: FAIL cycle %0d: scan_out is %b", cycle, scan_out);
        failures = failures + 1;
      end

      // Data must be known while its valid is high
      if (res_valid === 1'b1 && unknown({res_value, res_tag, res_flags})) begin
        $display("reset_x: FAIL cycle %0d: result data unknown while res_valid is high", cycle);
        failures = failures + 1;
      end
      if (s_axi_bvalid === 1'b1 && unknown(s_axi_bresp)) begin
        $display("reset_x: FAIL cycle %0d: s_axi_bresp unknown while s_axi_bvalid is high", cycle);
        failures = failures + 1;
      end
      if (s_axi_rvalid === 1'b1 && unknown({s_axi_rdata, s_axi_rresp})) begin
        $display("reset_x: FAIL cycle %0d: read data unknown while s_axi_rvalid is high", cycle);
        failures = failures + 1;
      end
      if (unknown({res_value, res_tag, res_flags, s_axi_bresp, s_axi_rdata, s_axi_rresp}))
        data_unknown = data_unknown + 1;
    end
    $fflush;
  end

endmodule
