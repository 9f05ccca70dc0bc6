// Reduction sequencer

module vru_sequencer #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             scan_en,
  input  logic             ctrl_enable,
  input  logic             cmd_valid,
  input  logic [8:0]       cmd_length,
  input  logic [63:0]      cmd_scalar,
  input  logic [7:0]       cmd_tag,
  output logic             cmd_ready,
  input  logic             elem_valid,
  output logic             elem_ready,
  output logic             offer_last,
  output logic [LANES-1:0] offer_in_range,
  output logic             empty_issue,
  input  logic             scalar_take,
  output logic [63:0]      scalar,
  input  logic             result_valid,
  input  logic [63:0]      result_value,
  input  logic [2:0]       result_flags,
  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_value,
  output logic [7:0]       res_tag,
  output logic [2:0]       res_flags,
  output logic [2:0]       flag_event
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDITS = 8;
  localparam logic [3:0] GAP = 4'd8;

  // Handshakes
  logic command_taken;
  logic beat_taken;
  logic last_taken;
  logic issue_done;
  logic result_taken;

  assign command_taken = cmd_valid & cmd_ready;
  assign beat_taken = elem_valid & elem_ready;
  assign last_taken = beat_taken & offer_last;
  assign issue_done = last_taken | empty_issue;
  assign result_taken = res_valid & res_ready;

  // Command queue
  logic [8:0]  entry_length [QUEUE_DEPTH];
  logic        entry_empty [QUEUE_DEPTH];
  logic [63:0] entry_scalar [QUEUE_DEPTH];
  logic [7:0]  entry_tag [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  command_count;
  logic [2:0]  command_count_next;
  logic        room_next;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : command_entry
    logic        gated_clk;
    logic [8:0]  length;
    logic        empty;
    logic [63:0] value;
    logic [7:0]  tag;

    vru_clock_gate u_gate (
      .clk         (clk),
      .enable      (command_taken && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      length <= cmd_length;
      empty <= cmd_length == 9'd0;
      value <= cmd_scalar;
      tag <= cmd_tag;
    end

    assign entry_length[i] = length;
    assign entry_empty[i] = empty;
    assign entry_scalar[i] = value;
    assign entry_tag[i] = tag;
  end

  assign command_count_next = command_count + 3'(command_taken) - 3'(issue_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      command_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(command_taken);
      read_pointer <= read_pointer + 2'(issue_done);
      command_count <= command_count_next;
    end
  end

  // Take commands while the queue has room and the unit is enabled
  // A command that leaves at this edge always makes room, which keeps elem_valid off the count adder.
  assign room_next = issue_done | (command_count + 3'(command_taken) != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    cmd_ready <= port_enable & ctrl_enable & room_next;
  end

  // Head command
  logic        head_present;
  logic [8:0]  head_length;
  logic        head_empty;

  assign head_present = command_count != '0;
  assign head_length = entry_length[read_pointer];
  assign head_empty = entry_empty[read_pointer];

  // Issue spacing
  // The lane adder folds a finished reduction at the 3rd, 4th and 8th edge after its last beat, so the
  // next beat or empty issue is registered 9 edges after the last one at the earliest.
  logic [3:0] gap_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (issue_done) begin
      gap_count <= GAP;
    end else if (gap_count != '0) begin
      gap_count <= gap_count - 1'b1;
    end
  end

  // Credits
  // Count reductions from their last beat until their result leaves the port, and start no reduction while
  // eight are counted, so the result FIFO can never overflow.
  logic [3:0] occupancy;
  logic       credit_available;

  assign credit_available = occupancy != 4'(CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 4'(issue_done) - 4'(result_taken);
    end
  end

  // Issue a command of length 0 as a last without a beat
  assign empty_issue = head_present & head_empty & (gap_count == '0) & credit_available;

  // Count the elements taken by the head command
  logic [9:0] consumed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed <= '0;
    end else if (issue_done) begin
      consumed <= '0;
    end else if (beat_taken) begin
      consumed <= consumed + 10'(LANES);
    end
  end

  // Describe the beat offered in the next cycle
  // Both outcomes of this edge are decoded first, so elem_valid only selects between them.
  logic [9:0]       remaining_now;
  logic [9:0]       remaining_after;
  logic             last_now;
  logic             last_after;
  logic [LANES-1:0] in_range_now;
  logic [LANES-1:0] in_range_after;

  assign remaining_now = {1'b0, head_length} - consumed;
  assign remaining_after = remaining_now - 10'(LANES);
  assign last_now = remaining_now <= 10'(LANES);
  assign last_after = remaining_after <= 10'(LANES);

  for (genvar l = 0; l < LANES; l++) begin : lane_range
    assign in_range_now[l] = remaining_now > 10'(l);
    assign in_range_after[l] = remaining_after > 10'(l);
  end

  always_ff @(posedge clk) begin
    offer_last <= beat_taken ? last_after : last_now;
    offer_in_range <= beat_taken ? in_range_after : in_range_now;
  end

  // Accept beats from the head command
  logic ready_when_idle;

  assign ready_when_idle = head_present & !head_empty & (gap_count <= 4'd1) & credit_available;

  always_ff @(posedge clk) begin
    elem_ready <= port_enable & (beat_taken ? !offer_last : ready_when_idle);
  end

  // Scalar and tag queue
  // Four entries suffice: an entry lives 33 edges, from the last beat to the scalar hop, and reductions
  // issue at least 9 edges apart.
  logic [63:0] pending_scalar [QUEUE_DEPTH];
  logic [7:0]  pending_tag [QUEUE_DEPTH];
  logic [1:0]  pending_write_pointer;
  logic [1:0]  pending_read_pointer;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : pending_entry
    logic        gated_clk;
    logic [63:0] value;
    logic [7:0]  tag;

    vru_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_done && pending_write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= entry_scalar[read_pointer];
      tag <= entry_tag[read_pointer];
    end

    assign pending_scalar[i] = value;
    assign pending_tag[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write_pointer <= '0;
      pending_read_pointer <= '0;
    end else begin
      pending_write_pointer <= pending_write_pointer + 2'(issue_done);
      pending_read_pointer <= pending_read_pointer + 2'(scalar_take);
    end
  end

  assign scalar = pending_scalar[pending_read_pointer];

  // Take the tag when the scalar hop register loads
  logic [7:0] result_tag;

  always_ff @(posedge clk) begin
    if (scalar_take) begin
      result_tag <= pending_tag[pending_read_pointer];
    end
  end

  // Result FIFO
  vru_result_fifo #(
    .WIDTH (75),
    .DEPTH (CREDITS)
  ) u_result_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_enable (port_enable),
    .scan_en     (scan_en),
    .push        (result_valid),
    .push_data   ({result_tag, result_flags, result_value}),
    .out_valid   (res_valid),
    .out_data    ({res_tag, res_flags, res_value}),
    .out_ready   (res_ready)
  );

  // Flag event
  // Hold the flags of each result for two edges so that exactly one reg_clk edge samples them. Flags of a
  // result that arrives from the first edge of a reset on are dropped with the result.
  logic [2:0] arriving_flags;
  logic [2:0] recent_flags;

  assign arriving_flags = (port_enable & result_valid) ? result_flags : 3'b000;

  always_ff @(posedge clk) begin
    recent_flags <= arriving_flags;
    flag_event <= arriving_flags | recent_flags;
  end

endmodule
