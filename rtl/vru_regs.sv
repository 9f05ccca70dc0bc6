// AXI4-Lite control registers

module vru_regs #(
  parameter int LANES = 16
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic [2:0]  flag_event,
  output logic        ctrl_enable,
  output logic        irq
);

  localparam logic [5:0]  CTRL_INDEX = 6'd0;
  localparam logic [5:0]  FLAGS_INDEX = 6'd1;
  localparam logic [5:0]  INFO_INDEX = 6'd2;
  localparam logic [15:0] VERSION = 16'h0001;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Reset register at the pin
  logic reset_n_q;
  logic port_enable;

  always_ff @(posedge reg_clk) begin
    reset_n_q <= reg_rst_n;
  end

  assign port_enable = reg_rst_n & reset_n_q;

  // Registers
  logic       enable_q;
  logic [2:0] interrupt_enable;
  logic [2:0] flags;

  assign ctrl_enable = enable_q;

  // Write channel
  logic       aw_taken;
  logic       w_taken;
  logic       aw_held;
  logic       w_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic       write_now;
  logic       bvalid_next;
  logic [5:0] write_index;
  logic [2:0] write_low;
  logic [2:0] write_high;
  logic       write_strobe;
  logic       write_mapped;

  assign aw_taken = s_axi_awvalid & s_axi_awready;
  assign w_taken = s_axi_wvalid & s_axi_wready;
  assign write_now = aw_held & w_held;
  assign aw_held_next = !write_now & (aw_held | aw_taken);
  assign w_held_next = !write_now & (w_held | w_taken);
  assign bvalid_next = write_now | (s_axi_bvalid & !s_axi_bready);

  always_ff @(posedge reg_clk) begin
    if (!reset_n_q) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  // Hold the address and the defined bits of byte lane 0
  always_ff @(posedge reg_clk) begin
    if (aw_taken) begin
      write_index <= s_axi_awaddr[7:2];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (w_taken) begin
      write_low <= s_axi_wdata[2:0];
      write_high <= s_axi_wdata[6:4];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  always_ff @(posedge reg_clk) begin
    s_axi_awready <= port_enable & !aw_held_next & !bvalid_next;
    s_axi_wready <= port_enable & !w_held_next & !bvalid_next;
    s_axi_bvalid <= port_enable & bvalid_next;
  end

  // Answer SLVERR for unmapped addresses
  assign write_mapped = write_index == CTRL_INDEX || write_index == FLAGS_INDEX || write_index == INFO_INDEX;

  always_ff @(posedge reg_clk) begin
    if (!reset_n_q) begin
      s_axi_bresp <= OKAY;
    end else if (write_now) begin
      s_axi_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // Update CTRL
  logic write_ctrl;
  logic write_flags;

  assign write_ctrl = write_now & write_strobe & (write_index == CTRL_INDEX);
  assign write_flags = write_now & write_strobe & (write_index == FLAGS_INDEX);

  always_ff @(posedge reg_clk) begin
    if (!reset_n_q) begin
      enable_q <= 1'b0;
      interrupt_enable <= 3'b000;
    end else if (write_ctrl) begin
      enable_q <= write_low[0];
      interrupt_enable <= write_high;
    end
  end

  // Update FLAGS
  // A flag that arrives at the edge of a write-1-to-clear stays set.
  logic [2:0] clear;

  assign clear = write_flags ? write_low : 3'b000;

  always_ff @(posedge reg_clk) begin
    if (!reset_n_q) begin
      flags <= 3'b000;
    end else begin
      flags <= (flags & ~clear) | flag_event;
    end
  end

  // Interrupt
  always_ff @(posedge reg_clk) begin
    if (!reset_n_q) begin
      irq <= 1'b0;
    end else begin
      irq <= |(flags & interrupt_enable);
    end
  end

  // Read channel
  logic        ar_taken;
  logic        rvalid_next;
  logic [5:0]  read_index;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  assign ar_taken = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_taken | (s_axi_rvalid & !s_axi_rready);
  assign read_index = s_axi_araddr[7:2];

  // Select the register value from before any write at the same edge
  always_comb begin
    read_data = 32'h0000_0000;
    read_response = OKAY;
    case (read_index)
      CTRL_INDEX: read_data = {25'b0, interrupt_enable, 3'b000, enable_q};
      FLAGS_INDEX: read_data = {29'b0, flags};
      INFO_INDEX: read_data = {VERSION, 8'h00, 8'(LANES)};
      default: read_response = SLVERR;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    s_axi_arready <= port_enable & !rvalid_next;
    s_axi_rvalid <= port_enable & rvalid_next;
  end

  always_ff @(posedge reg_clk) begin
    if (ar_taken) begin
      s_axi_rdata <= read_data;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reset_n_q) begin
      s_axi_rresp <= OKAY;
    end else if (ar_taken) begin
      s_axi_rresp <= read_response;
    end
  end

endmodule
