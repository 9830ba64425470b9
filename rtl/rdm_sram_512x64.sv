// 512x64 single-port SRAM with falling-edge input registers and a rising-edge output register
module rdm_sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [59:0] wdata,
  input  logic [59:0] wmask,
  output logic [59:0] rdata
);

  logic        req_launch;
  logic        we_launch;
  logic [8:0]  addr_launch;
  logic [59:0] wdata_launch;
  logic [59:0] wmask_launch;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  // Bits 63:60 are tied off at the input and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] dout;
  /* verilator lint_on UNUSEDSIGNAL */

  // Launch on the falling edge: the macro's input hold is up to 1.38 ns, and
  // half a period covers it without delay cells.
  always_ff @(negedge clk) begin
    req_launch <= req;
    we_launch <= we;
    addr_launch <= addr;
    wdata_launch <= wdata;
    wmask_launch <= wmask;
  end

  // No access in test mode, so scan shift never writes the array
  assign memory_enable = req_launch & ~test_mode;
  assign write_enable = memory_enable & we_launch;
  assign read_enable = memory_enable & ~we_launch;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr_launch),
    .A_DIN       ({4'b0000, wdata_launch}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({4'b0000, wmask_launch}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Output register beside the pins, with no logic in front of it
  always_ff @(posedge clk) begin
    rdata <= dout[59:0];
  end

endmodule
