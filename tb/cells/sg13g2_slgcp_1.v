// Simulation model of the kit's scan clock gate: latch open while CLK is low
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
