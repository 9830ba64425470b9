// Behavioural model of the kit's scan clock gate for RTL simulation
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latch;

  // Latch transparent while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
