// Scan shift through every chain of the stitched netlist
module rdm_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA = 256;

  // Shift at 25 MHz on both clocks
  localparam real PERIOD = 40.0;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;
  wire         llr_tready;
  wire         uci_tvalid;
  wire  [19:0] uci_tdata;
  wire  [4:0]  uci_tuser;
  wire         uci_tlast;
  wire  [59:0] dec_rd_sys;
  wire  [59:0] dec_rd_par1;
  wire  [59:0] dec_rd_par2;
  wire         dec_ready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;

  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) fab_clk = ~fab_clk;

  // Resets held inactive: in test mode the ports reach the registers directly
  rdm dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .fab_clk     (fab_clk),
    .fab_rst_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .llr_tvalid  (1'b0),
    .llr_tdata   (20'h0),
    .llr_tuser   (7'h0),
    .llr_tlast   (1'b0),
    .llr_tready  (llr_tready),
    .uci_tvalid  (uci_tvalid),
    .uci_tdata   (uci_tdata),
    .uci_tuser   (uci_tuser),
    .uci_tlast   (uci_tlast),
    .uci_tready  (1'b0),
    .dec_rd_en   (1'b0),
    .dec_rd_addr (10'h0),
    .dec_rd_sys  (dec_rd_sys),
    .dec_rd_par1 (dec_rd_par1),
    .dec_rd_par2 (dec_rd_par2),
    .dec_ready   (dec_ready),
    .dec_release (1'b0),
    .hsel        (1'b0),
    .haddr       (12'h0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .irq         (irq)
  );

  // The SRAMs are never enabled in test mode
  wire [8:0] sram_enable = {dut.\u_store0.u_mem .A_MEN, dut.\u_store1.u_mem .A_MEN, dut.\u_store2.u_mem .A_MEN,
                            dut.\u_bank_s0.u_mem .A_MEN, dut.\u_bank_s1.u_mem .A_MEN, dut.\u_bank_p0.u_mem .A_MEN,
                            dut.\u_bank_p1.u_mem .A_MEN, dut.\u_bank_q0.u_mem .A_MEN, dut.\u_bank_q1.u_mem .A_MEN};
  int sram_accesses = 0;

  always @(posedge core_clk)
    if (sram_enable != 9'h0)
      sram_accesses++;

  int length[CHAINS];
  bit pattern[CHAINS][MAX_CYCLES];
  bit seen[CHAINS][MAX_CYCLES];
  int cycles;
  int failures = 0;

  // Pattern bits from one 32-bit xorshift generator for each chain
  function automatic void make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B);
      for (int k = 0; k < cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][k] = state[0];
      end
    end
  endfunction

  // First delay at which the whole tail of the output repeats the pattern, or -1
  function automatic int delayed_copy(int chain);
    for (int delay = 1; delay < cycles - EXTRA / 2; delay++) begin
      bit same;
      same = 1'b1;
      for (int k = delay; k < cycles && same; k++)
        same = seen[chain][k] == pattern[chain][k - delay];
      if (same)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]))
        length[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = (longest == 0) ? MAX_CYCLES : longest + EXTRA;
    make_patterns();

    // Scan data launches just after each falling edge, so that a chain may begin on
    // falling-edge registers; scan_out is read at the same moment, after the rising edge
    // that last moved it. Through n registers the pattern then comes out n cycles later.
    for (int k = 0; k < cycles; k++) begin
      @(negedge core_clk);
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        scan_in[chain] = pattern[chain][k];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = 0;
      if (length[chain] > 0)
        for (int k = length[chain]; k < cycles; k++)
          wrong += int'(seen[chain][k] != pattern[chain][k - length[chain]]);
      if (length[chain] > 0 && wrong == 0) begin
        $display("chain %0d: pass, %0d bits through %0d registers", chain, cycles - length[chain], length[chain]);
        continue;
      end
      failures++;
      found = delayed_copy(chain);
      if (found < 0 && length[chain] == 0)
        $display("chain %0d: FAIL, no delayed copy of the pattern in %0d cycles, and no length from the netlist",
                 chain, cycles);
      else if (found < 0)
        $display("chain %0d: FAIL, no delayed copy of the pattern in %0d cycles (%0d registers expected, %0d bits wrong)",
                 chain, cycles, length[chain], wrong);
      else
        $display("chain %0d: FAIL, the pattern comes out after %0d cycles, %0d registers expected",
                 chain, found, length[chain]);
    end

    if (sram_accesses != 0) begin
      failures++;
      $display("FAIL: an SRAM was enabled at %0d edges of the shift", sram_accesses);
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d failures", failures);
    $finish;
  end

endmodule
