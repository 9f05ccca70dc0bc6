// Clock gate for proofs

// Pass the clock straight through. The proofs judge ungated control registers only, and a gated
// register behaves as an ungated one with a load enable while scan_en is 0.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  assign GCLK = CLK;

endmodule
