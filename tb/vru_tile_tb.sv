// Lane tile testbench

module vru_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int REDUCTIONS = 300;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int PRINT_LIMIT = 20;
  localparam int FOLD_EDGES = 8;
  localparam logic [63:0] NEGATIVE_ZERO = 64'h8000_0000_0000_0000;
  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [2:0] FLAG_NX = 3'b001;
  localparam logic [2:0] FLAG_OF = 3'b010;
  localparam logic [2:0] FLAG_NV = 3'b100;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic lane_valid = 1'b0;
  logic [63:0] lane_data = '0;
  logic lane_active = 1'b0;
  logic lane_last = 1'b0;
  logic lane_sum_valid;
  logic [63:0] lane_sum;
  logic [2:0] lane_sum_flags;
  logic node_valid = 1'b0;
  logic [63:0] node_a = '0;
  logic [63:0] node_b = '0;
  logic [2:0] node_flags = '0;
  logic node_sum_valid;
  logic [63:0] node_sum;
  logic [2:0] node_sum_flags;

  vru_tile dut (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .lane_valid (lane_valid),
    .lane_data (lane_data),
    .lane_active (lane_active),
    .lane_last (lane_last),
    .lane_sum_valid (lane_sum_valid),
    .lane_sum (lane_sum),
    .lane_sum_flags (lane_sum_flags),
    .node_valid (node_valid),
    .node_a (node_a),
    .node_b (node_b),
    .node_flags (node_flags),
    .node_sum_valid (node_sum_valid),
    .node_sum (node_sum),
    .node_sum_flags (node_sum_flags)
  );

  // Expected sums, in the order in which they complete
  typedef struct {
    logic [63:0] value;
    logic [2:0] flags;
    int serial;
  } result_t;

  result_t lane_results[$];
  result_t node_results[$];

  // Adds that complete at the coming edges, bit k at the k-th edge from the last one
  logic [12:0] lane_due = '0;
  logic [12:0] lane_sum_due = '0;
  logic [4:0] node_due = '0;

  // Run control
  int seed = 1;
  real period_ns = 0.889;
  int edge_count = 0;
  int errors = 0;
  bit armed = 1'b0;
  logic [66:0] lane_before = '0;
  logic [66:0] node_before = '0;

  // Lane driver state
  int reductions_started = 0;
  int beats_left = 0;
  int beat_index = 0;
  int wait_edges = 0;
  int gap_percent = 0;
  int reset_in = -1;
  int reset_left = 0;
  logic [63:0] accumulator_value [4];
  logic [2:0] accumulator_flags [4];

  // Tallies
  int lane_checked = 0;
  int node_checked = 0;
  int node_issued = 0;
  int beats_sent = 0;
  int resets = 0;
  int dropped = 0;
  int starts_after_reset = 0;

  // Reporting
  function automatic void note(input string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR [edge %0d] %s", edge_count, message);
    end
    if (errors == PRINT_LIMIT) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  task automatic finish_run();
    note($sformatf("vru_tile_tb: %0d reductions, %0d beats, %0d lane sums and %0d of %0d node sums checked",
                   reductions_started, beats_sent, lane_checked, node_checked, node_issued));
    note($sformatf("vru_tile_tb: %0d resets, %0d sums dropped by them, %0d reductions started in the first cycle after one, %0d errors",
                   resets, dropped, starts_after_reset, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Reference add, IEEE 754 binary64 with round to nearest even
  function automatic bit is_nan(input logic [63:0] value);
    return value[62:52] == '1 && value[51:0] != '0;
  endfunction

  function automatic bit is_infinity(input logic [63:0] value);
    return value[62:52] == '1 && value[51:0] == '0;
  endfunction

  function automatic logic [63:0] reference_add(input logic [63:0] a, input logic [63:0] b, inout logic [2:0] flags);
    real x;
    real y;
    real sum;
    real b_part;
    real error;
    logic [63:0] result;

    // Special operands
    if (is_nan(a) || is_nan(b)) begin
      if ((is_nan(a) && !a[51]) || (is_nan(b) && !b[51])) flags |= FLAG_NV;
      return CANONICAL_NAN;
    end
    if (is_infinity(a) && is_infinity(b) && a[63] != b[63]) begin
      flags |= FLAG_NV;
      return CANONICAL_NAN;
    end
    if (is_infinity(a)) return a;
    if (is_infinity(b)) return b;

    // Finite operands, with the rounding error from an exact two-sum
    x = $bitstoreal(a);
    y = $bitstoreal(b);
    sum = x + y;
    result = $realtobits(sum);
    if (is_infinity(result)) begin
      flags |= FLAG_OF | FLAG_NX;
      return result;
    end
    b_part = sum - x;
    error = (x - (sum - b_part)) + (y - b_part);
    if (error != 0.0) flags |= FLAG_NX;
    return result;
  endfunction

  // Operands, mostly finite numbers that round, with the special classes now and then
  function automatic logic [63:0] random_operand(input int special_percent);
    int pick;
    logic [63:0] value;
    value = {$urandom, $urandom};
    pick = $urandom_range(99, 0);
    if (pick < special_percent) begin
      case ($urandom_range(3, 0))
        0: value[62:52] = '1;
        1: value = {value[63], 11'h7FF, 52'd0};
        2: value = {value[63], 11'h7FF, 1'b1, value[50:0]};
        default: value = {value[63], 11'h7FF, 1'b0, value[50:1], 1'b1};
      endcase
    end else if (pick < 60) begin
      value[62:52] = 11'(1023 - 30 + $urandom_range(60, 0));
    end else if (pick < 72) begin
      value = $realtobits($itor($signed($urandom_range(2000, 0)) - 1000));
    end else if (pick < 78) begin
      value[62:0] = '0;
    end else if (pick < 84) begin
      value[62:52] = '0;
    end else if (pick < 90) begin
      value[62:52] = 11'($urandom_range(3, 1));
    end else begin
      value[62:52] = 11'(2046 - $urandom_range(3, 0));
    end
    return value;
  endfunction

  // Clock
  task automatic run_clock();
    int period_ps;
    int high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  endtask

  // Outputs of each edge, judged in the middle of the cycle that follows it
  function automatic void monitor();
    result_t expected;

    lane_due = lane_due >> 1;
    lane_sum_due = lane_sum_due >> 1;
    node_due = node_due >> 1;
    if (!armed) begin
      lane_before = {lane_sum_flags, lane_sum};
      node_before = {node_sum_flags, node_sum};
      return;
    end

    // Output registers hold while no add completes
    if ({lane_sum_flags, lane_sum} != lane_before && !lane_due[0]) begin
      fail($sformatf("lane_sum changed to %016h (flags %03b) although no lane add completed", lane_sum, lane_sum_flags));
    end
    if ({node_sum_flags, node_sum} != node_before && !node_due[0]) begin
      fail($sformatf("node_sum changed to %016h (flags %03b) although no node add completed", node_sum, node_sum_flags));
    end
    lane_before = {lane_sum_flags, lane_sum};
    node_before = {node_sum_flags, node_sum};

    // Lane sum 12 edges after lane_last
    if (lane_sum_valid != lane_sum_due[0]) begin
      fail($sformatf("lane_sum_valid is %b, expected %b", lane_sum_valid, lane_sum_due[0]));
    end
    if (lane_sum_due[0]) begin
      expected = lane_results.pop_front();
      lane_checked++;
      if (lane_sum != expected.value || lane_sum_flags != expected.flags) begin
        fail($sformatf("reduction %0d: lane_sum %016h flags %03b, expected %016h flags %03b", expected.serial, lane_sum,
                       lane_sum_flags, expected.value, expected.flags));
      end
    end

    // Node sum 4 edges after node_valid
    if (node_sum_valid != node_due[0]) begin
      fail($sformatf("node_sum_valid is %b, expected %b", node_sum_valid, node_due[0]));
    end
    if (node_due[0]) begin
      expected = node_results.pop_front();
      node_checked++;
      if (node_sum != expected.value || node_sum_flags != expected.flags) begin
        fail($sformatf("node add %0d: node_sum %016h flags %03b, expected %016h flags %03b", expected.serial, node_sum,
                       node_sum_flags, expected.value, expected.flags));
      end
    end
  endfunction

  // Reduction from the four accumulators, paired as the fold pairs them
  function automatic void expect_lane_sum();
    result_t expected;
    logic [63:0] low_pair;
    logic [63:0] high_pair;
    logic [2:0] flags;
    flags = accumulator_flags[0] | accumulator_flags[1] | accumulator_flags[2] | accumulator_flags[3];
    low_pair = reference_add(accumulator_value[0], accumulator_value[1], flags);
    high_pair = reference_add(accumulator_value[2], accumulator_value[3], flags);
    expected.value = reference_add(low_pair, high_pair, flags);
    expected.flags = flags;
    expected.serial = reductions_started - 1;
    lane_results.push_back(expected);
    lane_due[7] = 1'b1;
    lane_due[8] = 1'b1;
    lane_due[12] = 1'b1;
    lane_sum_due[12] = 1'b1;
  endfunction

  // Start a reduction of 0 to 20 beats, with bubbles in some, and a reset in one of eight
  function automatic void start_reduction();
    beats_left = $urandom_range(3, 0) == 0 ? $urandom_range(4, 0) : $urandom_range(20, 5);
    beat_index = 0;
    gap_percent = $urandom_range(2, 0) == 0 ? $urandom_range(60, 10) : 0;
    reset_in = $urandom_range(7, 0) == 0 ? $urandom_range(beats_left + 16, 0) : -1;
    for (int k = 0; k < 4; k++) begin
      accumulator_value[k] = NEGATIVE_ZERO;
      accumulator_flags[k] = '0;
    end
    reductions_started++;
    if (reductions_started % 50 == 0) note($sformatf("reduction %0d, %0d errors so far", reductions_started, errors));
  endfunction

  // Drive the inputs that the next edge samples
  function automatic void drive();
    logic [63:0] element;
    logic [2:0] flags;
    result_t expected;
    bit after_reset;
    after_reset = !rst_n;

    // Garbage between beats and node adds
    lane_valid = 1'b0;
    lane_last = 1'b0;
    lane_data = {$urandom, $urandom};
    lane_active = 1'($urandom);
    node_valid = 1'b0;
    node_a = {$urandom, $urandom};
    node_b = {$urandom, $urandom};
    node_flags = 3'($urandom);

    // Reset for 1 to 4 edges with garbage on every input, which drops the sums in flight
    if (reset_in == 0) begin
      reset_in = -1;
      reset_left = $urandom_range(4, 1);
      resets++;
      dropped += lane_results.size() + node_results.size();
      lane_results.delete();
      node_results.delete();
      beats_left = -1;
      wait_edges = 0;
    end
    if (reset_in > 0) reset_in--;
    if (reset_left > 0) begin
      rst_n = 1'b0;
      lane_valid = 1'($urandom);
      lane_last = 1'($urandom);
      node_valid = 1'($urandom);
      reset_left--;
      armed = 1'b1;
      lane_due = '0;
      lane_sum_due = '0;
      node_due = '0;
      return;
    end
    rst_n = 1'b1;

    // Beats, then the last one, or lane_last alone for no beats
    if (beats_left < 0 && wait_edges == 0 && reductions_started < REDUCTIONS) begin
      if (after_reset) starts_after_reset++;
      start_reduction();
    end
    if (wait_edges > 0) wait_edges--;
    if (beats_left >= 0 && (gap_percent == 0 || $urandom_range(99, 0) >= gap_percent)) begin
      if (beats_left > 0) begin
        element = random_operand(1);
        lane_valid = 1'b1;
        lane_data = element;
        lane_active = $urandom_range(9, 0) != 0;
        if (!lane_active) element = NEGATIVE_ZERO;
        accumulator_value[beat_index % 4] = reference_add(accumulator_value[beat_index % 4], element,
                                                          accumulator_flags[beat_index % 4]);
        lane_due[4] = 1'b1;
        beat_index++;
        beats_left--;
        beats_sent++;
      end
      if (beats_left == 0) begin
        lane_last = 1'b1;
        expect_lane_sum();
        beats_left = -1;
        wait_edges = FOLD_EDGES + ($urandom_range(1, 0) == 0 ? 0 : $urandom_range(6, 1));
      end
    end

    // Node adds at random, back to back at times
    if ($urandom_range(99, 0) < 30) begin
      node_valid = 1'b1;
      node_a = random_operand(8);
      node_b = random_operand(8);
      flags = node_flags;
      expected.value = reference_add(node_a, node_b, flags);
      expected.flags = flags;
      expected.serial = node_issued;
      node_results.push_back(expected);
      node_due[4] = 1'b1;
      node_issued++;
    end
  endfunction

  // Monitor and drive at every falling edge
  always @(negedge clk) begin
    edge_count++;
    if (edge_count >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    monitor();
    drive();
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    void'($urandom(seed));
    $display("vru_tile_tb: seed %0d, clk period %0.3f ns, %0d reductions", seed, period_ns, REDUCTIONS);

    // Start with a reset
    reset_in = 0;
    beats_left = -1;
    fork
      run_clock();
    join_none
    wait (reductions_started == REDUCTIONS && beats_left < 0 && lane_results.size() == 0);
    repeat (20) @(negedge clk);
    finish_run();
  end
endmodule
