// FP64 adder leading-zero counter

module vru_fp_add_leading_zeros (
  input  logic [63:0] value,
  output logic [5:0]  count
);

  // Each level pairs the groups of the level below. A group holds whether it
  // contains a one and the count of its leading zeros. The levels are kept so
  // that the area pass of synthesis cannot turn the tree into a priority chain.
  (* keep *) logic [31:0]      any_1;
  (* keep *) logic [31:0]      count_1;
  (* keep *) logic [15:0]      any_2;
  (* keep *) logic [15:0][1:0] count_2;
  (* keep *) logic [7:0]       any_3;
  (* keep *) logic [7:0][2:0]  count_3;
  (* keep *) logic [3:0]       any_4;
  (* keep *) logic [3:0][3:0]  count_4;
  (* keep *) logic [1:0]       any_5;
  (* keep *) logic [1:0][4:0]  count_5;

  // Pairs of bits
  for (genvar group = 0; group < 32; group++) begin : level_1
    assign any_1[group] = value[2*group+1] | value[2*group];
    assign count_1[group] = ~value[2*group+1];
  end

  // Groups of 4
  for (genvar group = 0; group < 16; group++) begin : level_2
    assign any_2[group] = any_1[2*group+1] | any_1[2*group];
    assign count_2[group] = any_1[2*group+1] ? {1'b0, count_1[2*group+1]} : {1'b1, count_1[2*group]};
  end

  // Groups of 8
  for (genvar group = 0; group < 8; group++) begin : level_3
    assign any_3[group] = any_2[2*group+1] | any_2[2*group];
    assign count_3[group] = any_2[2*group+1] ? {1'b0, count_2[2*group+1]} : {1'b1, count_2[2*group]};
  end

  // Groups of 16
  for (genvar group = 0; group < 4; group++) begin : level_4
    assign any_4[group] = any_3[2*group+1] | any_3[2*group];
    assign count_4[group] = any_3[2*group+1] ? {1'b0, count_3[2*group+1]} : {1'b1, count_3[2*group]};
  end

  // Groups of 32
  for (genvar group = 0; group < 2; group++) begin : level_5
    assign any_5[group] = any_4[2*group+1] | any_4[2*group];
    assign count_5[group] = any_4[2*group+1] ? {1'b0, count_4[2*group+1]} : {1'b1, count_4[2*group]};
  end

  // Whole word, all ones for a word without a one
  assign count = any_5[1] ? {1'b0, count_5[1]} : {1'b1, count_5[0]};

endmodule
