// Handshake probe at the ports of vru_top

module bench_final_probe #(
  parameter int LANES = 16
) (
  input logic clk,
  input logic rst_n,
  input logic cmd_valid,
  input logic cmd_ready,
  input logic [8:0] cmd_length,
  input logic [7:0] cmd_tag,
  input logic elem_valid,
  input logic elem_ready,
  input logic res_valid,
  input logic res_ready
);
  typedef struct {
    int length;
    logic [7:0] tag;
    int beats;
    int command_edge;
    int first_edge;
    int last_edge;
  } reduction_t;

  reduction_t reductions[$];
  int beat_owners[$];
  int beat_numbers[$];
  int result_owners[$];
  int edge_count = 0;
  logic sampled_cmd_ready = 1'b0;
  logic sampled_elem_ready = 1'b0;
  logic sampled_res_valid = 1'b0;

  // Sample the outputs between edges, as the testbench does
  always @(negedge clk) begin
    sampled_cmd_ready <= cmd_ready;
    sampled_elem_ready <= elem_ready;
    sampled_res_valid <= res_valid;
  end

  // Count edges from 1 like the testbench, and follow each reduction from command to result
  always @(posedge clk) begin
    int serial;
    int beat;
    reduction_t record;
    edge_count = edge_count + 1;

    // Drop what a core reset abandons
    if (!rst_n) begin
      beat_owners.delete();
      beat_numbers.delete();
      result_owners.delete();
    end else begin

      // Results
      if (sampled_res_valid && res_ready && result_owners.size() > 0) begin
        serial = result_owners.pop_front();
        record = reductions[serial];
        $display("probe: reduction %0d tag %02h length %0d beats %0d command %0d first %0d last %0d result %0d",
                 serial, record.tag, record.length, record.beats, record.command_edge, record.first_edge,
                 record.last_edge, edge_count);
      end

      // Beats
      if (elem_valid && sampled_elem_ready && beat_owners.size() > 0) begin
        serial = beat_owners.pop_front();
        beat = beat_numbers.pop_front();
        if (beat == 0) reductions[serial].first_edge = edge_count;
        if (beat == reductions[serial].beats - 1) reductions[serial].last_edge = edge_count;
      end

      // Commands
      if (cmd_valid && sampled_cmd_ready) begin
        record.length = int'(cmd_length);
        record.tag = cmd_tag;
        record.beats = (record.length + LANES - 1) / LANES;
        record.command_edge = edge_count;
        record.first_edge = -1;
        record.last_edge = -1;
        serial = reductions.size();
        reductions.push_back(record);
        result_owners.push_back(serial);
        for (int b = 0; b < record.beats; b++) begin
          beat_owners.push_back(serial);
          beat_numbers.push_back(b);
        end
      end
    end
  end
endmodule

bind vru_top bench_final_probe probe (
  .clk (clk),
  .rst_n (rst_n),
  .cmd_valid (cmd_valid),
  .cmd_ready (cmd_ready),
  .cmd_length (cmd_length),
  .cmd_tag (cmd_tag),
  .elem_valid (elem_valid),
  .elem_ready (elem_ready),
  .res_valid (res_valid),
  .res_ready (res_ready)
);
