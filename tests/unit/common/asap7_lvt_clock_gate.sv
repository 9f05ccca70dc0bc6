// LVT clock gate for simulation

// Map the LVT gate onto the kit's RVT model, because the kit ships behavioral models for its RVT cells only
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx2_ASAP7_75t_R gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
