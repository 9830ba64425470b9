// Power copy's rdm_store beside the ID copy's, on the released store bench
`timescale 1ns / 1ps
module rdm_store_power_tb;

  rdm_store_tb u_released ();

  logic         id_wr_ready;
  logic         id_rd_ready;
  logic         id_rd_data_valid;
  logic [359:0] id_rd_data;
  logic [2:0]   id_sram_req;
  logic [2:0]   id_sram_we;
  logic [26:0]  id_sram_addr;
  logic [179:0] id_sram_wdata;
  logic [179:0] id_sram_wmask;

  rdm_store_id u_id (
    .clk           (u_released.clk),
    .rst_n         (u_released.rst_n),
    .scan_en       (u_released.scan_en),
    .wr_valid      (u_released.wr_valid),
    .wr_ready      (id_wr_ready),
    .wr_word       (u_released.wr_word),
    .wr_slot       (u_released.wr_slot),
    .wr_llr        (u_released.wr_llr),
    .rd_valid      (u_released.rd_valid),
    .rd_ready      (id_rd_ready),
    .rd_word       (u_released.rd_word),
    .rd_count      (u_released.rd_count),
    .rd_data_valid (id_rd_data_valid),
    .rd_data       (id_rd_data),
    .sram_req      (id_sram_req),
    .sram_we       (id_sram_we),
    .sram_addr     (id_sram_addr),
    .sram_wdata    (id_sram_wdata),
    .sram_wmask    (id_sram_wmask),
    .sram_rdata    (u_released.sram_rdata)
  );

  // Checks
  // Every failure of a sample is printed, and the run stops after the sample.
  typedef enum int {
    SRAM_ADDR,
    SRAM_LLR,
    SLOT_MASK,
    OUTPUTS,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"sram_addr", "sram_llr", "slot_mask", "outputs"};
  int    held [CHECK_COUNT] = '{default: 0};
  int    read [CHECK_COUNT] = '{default: 0};
  int    failed = 0;

  task automatic check(input check_t which, input logic differs, input logic unread, input string detail);
    held[which] += int'(differs);
    read[which] += int'(!unread);
    if (differs && !unread) begin
      $display("FAIL rdm_store_power_tb %s: %0t: %s", check_name[which], $time, detail);
      failed++;
    end
  endtask

  // Injected violations
  // A break run forces one register to a value that the ID copy's does not
  // hold, in the first cycle in which that register is read.
  logic injected = 1'b0;

  task automatic inject();
`ifdef BREAK_SRAM_ADDR
    if (!injected && u_released.dut.sram_req[0]) begin
      force u_released.dut.sram_addr[8:0] = ~u_id.sram_addr[8:0];
      injected = 1'b1;
    end
`elsif BREAK_SRAM_LLR
    if (!injected && u_released.dut.sram_req[0] && u_released.dut.sram_we[0]) begin
      force u_released.dut.sram_llr[0] = ~u_id.sram_llr[0];
      injected = 1'b1;
    end
`elsif BREAK_SLOT_MASK
    if (!injected && u_released.dut.sram_req[0] && u_released.dut.sram_we[0]) begin
      force u_released.dut.slot_mask = ~u_id.slot_mask;
      injected = 1'b1;
    end
`elsif BREAK_OUTPUTS
    if (!injected && u_released.rst_n) begin
      force u_released.dut.sram_we = ~u_id.sram_we;
      injected = 1'b1;
    end
`endif
  endtask

  // Sampled 2 ns after each rising edge, when the request registers hold
  // what the SRAM wrappers launch at the next falling edge
  logic primed = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
  end

  always @(posedge u_released.clk) begin
    #1;
    inject();
    #1;
    if (u_released.rst_n) begin
      // A held request register is unread when no SRAM is requested in the
      // cycle after and that cycle is no second cycle
      for (int s = 0; s < 3; s++) begin
        check(SRAM_ADDR, u_released.dut.sram_addr[s*9 +: 9] != u_id.sram_addr[s*9 +: 9],
              !u_released.dut.sram_req[s] && !u_released.dut.second,
              $sformatf("SRAM %0d address %0d read, ID copy %0d", s, u_released.dut.sram_addr[s*9 +: 9],
                        u_id.sram_addr[s*9 +: 9]));
        check(SRAM_LLR, u_released.dut.sram_llr[s] != u_id.sram_llr[s],
              !u_released.dut.sram_req[s] && !u_released.dut.second,
              $sformatf("SRAM %0d LLR %h read, ID copy %h", s, u_released.dut.sram_llr[s], u_id.sram_llr[s]));
      end
      check(SLOT_MASK, u_released.dut.slot_mask != u_id.slot_mask,
            u_released.dut.sram_req == 3'd0 && !u_released.dut.second,
            $sformatf("slot mask %h read, ID copy %h", u_released.dut.slot_mask, u_id.slot_mask));
      primed |= u_released.rd_data_valid;
      check(OUTPUTS, u_released.wr_ready != id_wr_ready || u_released.rd_ready != id_rd_ready
            || u_released.rd_data_valid != id_rd_data_valid || u_released.sram_req != id_sram_req
            || u_released.sram_we != id_sram_we || (primed && u_released.rd_data != id_rd_data),
            1'b0, "outputs differ from the ID copy's");
    end
    if (failed != 0) begin
      $fatal(1, "FAIL rdm_store_power_tb: %0d failures", failed);
    end
  end

  // A check whose register never differed or was never read proves nothing
  final begin
    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("rdm_store_power_tb %-10s change in effect in %0d samples, read in %0d", check_name[c], held[c],
               read[c]);
      if (c != OUTPUTS && (held[c] == 0 || read[c] == 0)) begin
        $display("FAIL rdm_store_power_tb %s: change never in effect or never read", check_name[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS rdm_store_power_tb");
    end
  end

endmodule
