// Accumulator tags after a reset

module lane_tags (
  input logic       clk,
  input logic       rst_n,
  input logic       lane_valid,
  input logic       lane_last,
  input logic [1:0] beat_count,
  input logic [3:0] tag_3,
  input logic [3:0] tag_4,
  input logic [3:0] empty_next,
  input logic [3:0] read_a,
  input logic [3:0] read_b,
  input logic       fold_issue,
  input logic [1:0] select_a_even,
  input logic [3:0] select_b_accumulator
);

  logic started = 1'b0;
  logic armed = 1'b0;
  logic [3:0] late_1;
  logic [3:0] late_2;
  logic [3:0] late_3;
  logic [3:0] late_4;
  logic [3:0] stale;
  logic       bypass_a;
  logic       bypass_b;

  // Start in reset
  always @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) armed <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Tag bits that a beat at the last reset edge would leave without the reset of accumulate_tag[1]
  always @(posedge clk) begin
    late_1 <= rst_n ? 4'b0000 : {4{lane_valid}} & (4'b0001 << beat_count);
    late_2 <= rst_n ? late_1 : 4'b0000;
    late_3 <= rst_n ? late_2 : 4'b0000;
    late_4 <= rst_n ? late_3 : 4'b0000;
  end

  // Accumulators that such a tag would load out of turn, until their next load
  always @(posedge clk) begin
    if (!started) begin
      stale <= '0;
    end else begin
      stale <= (stale | late_4) & ~tag_4;
    end
  end

  // Operand selects that such a tag would turn from an accumulator to the bypass
  always @(posedge clk) begin
    if (!rst_n) begin
      bypass_a <= 1'b0;
      bypass_b <= 1'b0;
    end else begin
      bypass_a <= (read_a & ~empty_next & late_3 & ~tag_3) != '0;
      bypass_b <= (read_b & ~empty_next & late_3 & ~tag_3) != '0;
    end
  end

  // Neither would change an operand of an add that issues
  always_comb begin
    if (armed && rst_n && (lane_valid || fold_issue)) begin
      assert (!bypass_a && !bypass_b);
      assert (!(select_a_even[0] && stale[0]));
      assert (!(select_a_even[1] && stale[2]));
      assert ((select_b_accumulator & stale) == '0);
    end
  end

endmodule

// Issue spacing of the sequencer

// No beat and no lane_last at the 8 edges after lane_last, as the sequencer keeps elem_ready low
// and issues no empty command there
module issue_spacing (
  input logic clk,
  input logic rst_n,
  input logic lane_valid,
  input logic lane_last
);

  logic [3:0] fold_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      fold_wait <= '0;
    end else if (lane_last) begin
      fold_wait <= 4'd8;
    end else if (fold_wait != '0) begin
      fold_wait <= fold_wait - 4'd1;
    end
  end

  always_comb begin
    if (rst_n && fold_wait != '0) assume (!lane_valid && !lane_last);
  end

endmodule

bind vru_lane lane_tags tags (
  .clk                  (clk),
  .rst_n                (rst_n),
  .lane_valid           (lane_valid),
  .lane_last            (lane_last),
  .beat_count           (beat_count),
  .tag_3                (accumulate_tag[3]),
  .tag_4                (accumulate_tag[4]),
  .empty_next           (empty_next),
  .read_a               (read_a),
  .read_b               (read_b),
  .fold_issue           (fold_issue),
  .select_a_even        (select_a_even),
  .select_b_accumulator (select_b_accumulator)
);

bind vru_lane issue_spacing spacing (
  .clk        (clk),
  .rst_n      (rst_n),
  .lane_valid (lane_valid),
  .lane_last  (lane_last)
);
