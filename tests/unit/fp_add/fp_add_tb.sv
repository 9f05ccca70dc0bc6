// FP64 adder unit testbench

module fp_add_tb;

  typedef struct {
    logic [63:0] a;
    logic [63:0] b;
    logic [2:0]  flags_in;
    logic [63:0] sum;
    logic [2:0]  flags;
    longint      due;
    int          line;
  } pair_t;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [63:0] in_a;
  logic [63:0] in_b;
  logic [2:0]  in_flags;
  logic        out_valid;
  logic [63:0] out_sum;
  logic [2:0]  out_flags;

  pair_t       in_flight[$];
  pair_t       retry[$];
  pair_t       pair;
  pair_t       expected;
  string       pairs_path;
  int          pairs_file;
  int          fields;
  int          lines_read;
  int          passed;
  int          failed;
  int          dropped;
  int          reset_pulses;
  longint      cycle;
  bit          file_done;
  bit          have_pair;
  bit          held_valid;
  logic [63:0] held_sum;
  logic [2:0]  held_flags;

  vru_fp_add dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_flags  (in_flags),
    .out_valid (out_valid),
    .out_sum   (out_sum),
    .out_flags (out_flags)
  );

  // Clock
  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Open the pairs
  initial begin
    if (!$value$plusargs("pairs=%s", pairs_path)) begin
      $fatal(1, "fp_add_tb: no +pairs=FILE given");
    end
    pairs_file = $fopen(pairs_path, "r");
    if (pairs_file == 0) begin
      $fatal(1, "fp_add_tb: cannot open %s", pairs_path);
    end
    $display("fp_add_tb: reading %s", pairs_path);
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_a = '0;
    in_b = '0;
    in_flags = '0;
  end

  // Report a mismatch
  task automatic report(input pair_t item, input string reason);
    failed++;
    if (failed <= 20) begin
      $display("fp_add_tb: FAIL line %0d: %016x + %016x flags_in %0x: %s, got %016x flags %0x, expected %016x flags %0x",
               item.line, item.a, item.b, item.flags_in, reason, out_sum, out_flags, item.sum, item.flags);
    end
  endtask

  // Check the output of the cycle before this edge, then drive the next cycle
  always @(posedge clk) begin
    cycle++;

    if (out_valid) begin
      if (in_flight.size() == 0) begin
        failed++;
        $display("fp_add_tb: FAIL out_valid without an add in flight at cycle %0d", cycle);
      end else begin
        expected = in_flight.pop_front();
        if (expected.due != cycle) begin
          report(expected, $sformatf("latency off by %0d cycles", cycle - expected.due));
        end else if (out_sum !== expected.sum || out_flags !== expected.flags) begin
          report(expected, "wrong result");
        end else begin
          passed++;
        end
      end
      held_valid = 1'b1;
      held_sum = out_sum;
      held_flags = out_flags;
    end else begin
      if (in_flight.size() != 0 && in_flight[0].due == cycle) begin
        report(in_flight[0], "no out_valid");
        void'(in_flight.pop_front());
      end
      if (held_valid && (out_sum !== held_sum || out_flags !== held_flags)) begin
        failed++;
        $display("fp_add_tb: FAIL output changed without out_valid at cycle %0d", cycle);
      end
    end

    // Reissue the adds that a reset at this edge drops
    if (!rst_n) begin
      while (in_flight.size() != 0) begin
        retry.push_back(in_flight.pop_front());
        dropped++;
      end
    end

    // Reset at the start and every 250,000 cycles in mid-traffic
    if (cycle < 4) begin
      rst_n <= 1'b0;
    end else if (cycle % 250000 == 5000 || cycle % 250000 == 5001) begin
      rst_n <= 1'b0;
      if (cycle % 250000 == 5000) begin
        reset_pulses++;
        $display("fp_add_tb: reset in mid-traffic at cycle %0d", cycle);
      end
    end else begin
      rst_n <= 1'b1;
    end

    // Take a pair, a reissued one first, or leave a bubble
    have_pair = 1'b0;
    if ($urandom_range(0, 9) != 0) begin
      if (retry.size() != 0) begin
        pair = retry.pop_front();
        have_pair = 1'b1;
      end else if (!file_done) begin
        fields = $fscanf(pairs_file, "%h %h %h %h %h\n", pair.a, pair.b, pair.flags_in, pair.sum, pair.flags);
        if (fields == 5) begin
          lines_read++;
          pair.line = lines_read;
          have_pair = 1'b1;
          if (lines_read % 100000 == 0) begin
            $display("fp_add_tb: %0d pairs issued, %0d passed, %0d failed", lines_read, passed, failed);
          end
        end else begin
          file_done = 1'b1;
        end
      end
    end

    // Drive the pair, or garbage without in_valid
    if (have_pair) begin
      pair.due = cycle + 5;
      in_valid <= 1'b1;
      in_a <= pair.a;
      in_b <= pair.b;
      in_flags <= pair.flags_in;
      in_flight.push_back(pair);
    end else begin
      in_valid <= 1'b0;
      in_a <= {$urandom, $urandom};
      in_b <= {$urandom, $urandom};
      in_flags <= 3'($urandom);
    end

    // Finish once every pair has come out
    if (file_done && retry.size() == 0 && in_flight.size() == 0) begin
      $display("fp_add_tb: %0d pairs read, %0d reset pulses in mid-traffic, %0d adds dropped by a reset and reissued", lines_read, reset_pulses, dropped);
      $display("fp_add_tb: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed != lines_read || lines_read == 0) begin
        $fatal(1, "fp_add_tb: FAILED");
      end
      $finish;
    end
  end

endmodule
