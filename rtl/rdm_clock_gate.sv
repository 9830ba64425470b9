// Clock gate cell wrapper, enabled in scan shift
module rdm_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (en),
    .SCE  (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
