// Result FIFO with output register

module vru_result_fifo #(
  parameter int WIDTH = 75,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The output register is the last entry, so the storage holds one entry fewer
  localparam int STORED = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORED);
  localparam int COUNT_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(STORED - 1);

  logic [WIDTH-1:0]         entry [STORED];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored_count;

  logic storage_empty;
  logic out_free;
  logic bypass;
  logic write_storage;
  logic read_storage;
  logic load_out;

  // Route the push around an empty storage straight to the output register
  assign storage_empty = stored_count == '0;
  assign out_free = !out_valid | out_ready;
  assign bypass = push & storage_empty & out_free;
  assign write_storage = push & !bypass;
  assign read_storage = !storage_empty & out_free;
  assign load_out = bypass | read_storage;

  // Storage entries
  for (genvar i = 0; i < STORED; i++) begin : storage
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    vru_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_storage && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
    end else begin
      if (write_storage) begin
        write_pointer <= write_pointer == LAST_POINTER ? '0 : write_pointer + 1'b1;
      end
      if (read_storage) begin
        read_pointer <= read_pointer == LAST_POINTER ? '0 : read_pointer + 1'b1;
      end
      stored_count <= stored_count + COUNT_WIDTH'(write_storage) - COUNT_WIDTH'(read_storage);
    end
  end

  // Output register
  logic out_clk;

  vru_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= storage_empty ? push_data : entry[read_pointer];
  end

  // Drop the valid from the first edge of a reset, so a one-cycle pulse lets no stale result out
  always_ff @(posedge clk) begin
    out_valid <= port_enable & (load_out | (out_valid & !out_ready));
  end

endmodule
