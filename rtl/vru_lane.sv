// Lane accumulator

module vru_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  input  logic        lane_active,
  input  logic        lane_last,
  output logic        lane_sum_valid,
  output logic [63:0] lane_sum,
  output logic [2:0]  lane_sum_flags
);

  localparam logic [63:0] NEGATIVE_ZERO = 64'h8000_0000_0000_0000;

  // Beat and fold control
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic [3:0]  empty;
  logic [3:0]  empty_next;
  logic [12:1] fold_phase;     // bit i is high i cycles after the last beat
  logic        first_pair;

  // Accumulator tag of each adder stage
  logic [3:0]  accumulate_tag [1:4];

  // Operand selects
  logic        select_a_data;
  logic [1:0]  select_a_even;
  logic        select_a_output;
  logic        select_a_hold;
  logic        select_a_zero;
  logic [3:0]  select_b_accumulator;
  logic        select_b_output;
  logic        select_b_zero;
  logic        fold_issue;

  // Operand plan for the next cycle
  logic        fold_pair_next;
  logic        fold_issue_next;
  logic [3:0]  read_a;
  logic [3:0]  read_b;
  logic [3:0]  from_output;
  logic [3:0]  from_register;
  logic [1:0]  read_a_register;
  logic [3:0]  read_b_register;
  logic        read_a_output;
  logic        read_b_output;
  logic        read_a_zero;
  logic        read_b_zero;

  // Datapath
  logic [63:0] accumulator_sum [4];
  logic [2:0]  accumulator_flags [4];
  logic [63:0] hold_sum;
  logic [2:0]  hold_flags;
  logic        hold_clk;
  logic        data_select;
  logic        data_zero;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [2:0]  flags_a;
  logic [2:0]  flags_b;
  logic [63:0] out_sum;
  logic [2:0]  out_flags;

  // Count beats and track empty accumulators
  always_comb begin
    beat_count_next = beat_count + {1'b0, lane_valid};
    if (lane_last) begin
      beat_count_next = 2'd0;
    end

    empty_next = empty;
    if (lane_valid) begin
      empty_next[beat_count] = 1'b0;
    end
    if (fold_phase[4]) begin
      empty_next = 4'b1111;
    end
  end

  // Plan the accumulator reads of the next cycle
  always_comb begin
    fold_pair_next = fold_phase[2] ? first_pair : ~first_pair;
    fold_issue_next = fold_phase[2] | fold_phase[3] | fold_phase[7];

    read_a = 4'b0000;
    read_b = 4'b0000;
    if (fold_phase[2] | fold_phase[3]) begin
      read_a = fold_pair_next ? 4'b0100 : 4'b0001;
      read_b = fold_pair_next ? 4'b1000 : 4'b0010;
    end else if (!fold_phase[7]) begin
      read_b = 4'b0001 << beat_count_next;
    end

    // Read an empty accumulator as -0.0, and a sum that lands in the output register at this edge by bypass
    from_output = ~empty_next & accumulate_tag[3];
    from_register = ~empty_next & ~accumulate_tag[3];
    read_a_zero = |(read_a & empty_next);
    read_b_zero = |(read_b & empty_next);
    read_a_output = |(read_a & from_output);
    read_b_output = |(read_b & from_output);
    read_a_register = {read_a[2] & from_register[2], read_a[0] & from_register[0]};
    read_b_register = read_b & from_register;
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      empty <= 4'b1111;
      fold_phase <= '0;
      accumulate_tag[1] <= 4'b0000;
      accumulate_tag[2] <= 4'b0000;
      accumulate_tag[3] <= 4'b0000;
      accumulate_tag[4] <= 4'b0000;
      select_a_data <= 1'b1;
      select_a_even <= 2'b00;
      select_a_output <= 1'b0;
      select_a_hold <= 1'b0;
      select_a_zero <= 1'b0;
      select_b_accumulator <= 4'b0000;
      select_b_output <= 1'b0;
      select_b_zero <= 1'b1;
      fold_issue <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      empty <= empty_next;
      fold_phase <= {fold_phase[11:1], lane_last};
      accumulate_tag[1] <= {4{lane_valid}} & (4'b0001 << beat_count);
      accumulate_tag[2] <= accumulate_tag[1];
      accumulate_tag[3] <= accumulate_tag[2];
      accumulate_tag[4] <= accumulate_tag[3];
      select_a_data <= ~fold_issue_next;
      select_a_even <= read_a_register;
      select_a_output <= read_a_output;
      select_a_hold <= fold_phase[7];
      select_a_zero <= read_a_zero;
      select_b_accumulator <= read_b_register;
      select_b_output <= read_b_output | fold_phase[7];
      select_b_zero <= read_b_zero;
      fold_issue <= fold_issue_next;
    end
  end

  // Issue the pair without the last beat's accumulator first
  always_ff @(posedge clk) begin
    if (lane_last) begin
      first_pair <= ~beat_count[1];
    end
  end

  // Operand multiplexers
  assign data_select = select_a_data & lane_active;
  assign data_zero = select_a_data & ~lane_active;

  assign operand_a = ({64{data_select}} & lane_data)
                   | ({64{select_a_even[0]}} & accumulator_sum[0])
                   | ({64{select_a_even[1]}} & accumulator_sum[2])
                   | ({64{select_a_output}} & out_sum)
                   | ({64{select_a_hold}} & hold_sum)
                   | ({64{select_a_zero | data_zero}} & NEGATIVE_ZERO);

  assign operand_b = ({64{select_b_accumulator[0]}} & accumulator_sum[0])
                   | ({64{select_b_accumulator[1]}} & accumulator_sum[1])
                   | ({64{select_b_accumulator[2]}} & accumulator_sum[2])
                   | ({64{select_b_accumulator[3]}} & accumulator_sum[3])
                   | ({64{select_b_output}} & out_sum)
                   | ({64{select_b_zero}} & NEGATIVE_ZERO);

  assign flags_a = ({3{select_a_even[0]}} & accumulator_flags[0])
                 | ({3{select_a_even[1]}} & accumulator_flags[2])
                 | ({3{select_a_output}} & out_flags)
                 | ({3{select_a_hold}} & hold_flags);

  assign flags_b = ({3{select_b_accumulator[0]}} & accumulator_flags[0])
                 | ({3{select_b_accumulator[1]}} & accumulator_flags[1])
                 | ({3{select_b_accumulator[2]}} & accumulator_flags[2])
                 | ({3{select_b_accumulator[3]}} & accumulator_flags[3])
                 | ({3{select_b_output}} & out_flags);

  // Adder
  vru_fp_add adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid | fold_issue),
    .in_a      (operand_a),
    .in_b      (operand_b),
    .in_flags  (flags_a | flags_b),
    .out_valid (),
    .out_sum   (out_sum),
    .out_flags (out_flags)
  );

  // Accumulators
  for (genvar index = 0; index < 4; index++) begin : accumulator
    logic        gated_clk;
    logic [63:0] sum;
    logic [2:0]  flags;

    vru_clock_gate gate (
      .clk         (clk),
      .enable      (accumulate_tag[4][index]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sum <= out_sum;
      flags <= out_flags;
    end

    assign accumulator_sum[index] = sum;
    assign accumulator_flags[index] = flags;
  end

  // Hold the first fold sum
  vru_clock_gate hold_gate (
    .clk         (clk),
    .enable      (fold_phase[7]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_sum <= out_sum;
    hold_flags <= out_flags;
  end

  // Lane sum
  assign lane_sum_valid = fold_phase[12];
  assign lane_sum = out_sum;
  assign lane_sum_flags = out_flags;

endmodule
