// Behavioural model of the kit's scan clock gate for RTL simulation
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latch;

  // The cell holds its enable in a latch that is open while the clock is low
  /* verilator lint_off LATCH */
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;
endmodule
