// latch open while CLK is low
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @*
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
