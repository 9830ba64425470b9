// Power copy's rdm_row_reader beside the ID copy's, on the released row reader bench
`timescale 1ns / 1ps
module rdm_row_reader_power_tb;

  localparam int LANES = 8;
  localparam int SPAN = LANES + 11;

  rdm_row_reader_tb #(
    .LANES (LANES)
  ) u_released ();

  rdm_row_reader_id #(
    .LANES (LANES)
  ) u_id (
    .clk            (u_released.clk),
    .rst_n          (u_released.rst_n),
    .scan_en        (u_released.scan_en),
    .cfg_en         (u_released.cfg_en),
    .cfg_qm         (u_released.cfg_qm),
    .cfg_nprb       (u_released.cfg_nprb),
    .cfg_q_ack      (u_released.cfg_q_ack),
    .cfg_q_ri       (u_released.cfg_q_ri),
    .cfg_store_base (u_released.cfg_store_base),
    .uci_start      (u_released.uci_start),
    .data_start     (u_released.data_start),
    .abandon        (u_released.abandon),
    .rd_ready       (u_released.rd_ready),
    .rd_data_valid  (u_released.rd_data_valid),
    .rd_data        (u_released.rd_data),
    .uq_ready       (u_released.uq_ready),
    .dp_ready       (u_released.dp_ready)
  );

`define OUTPUTS(unit) {unit.uci_pass_done, unit.data_pass_done, unit.rd_valid, unit.rd_word, unit.rd_count, \
  unit.uq_valid, unit.uq_llr, unit.uq_user, unit.uq_kind, unit.uq_last, unit.dp_valid, unit.dp_count, unit.dp_user, \
  unit.dp_last}

  // Checks
  // Every failure of a sample is printed, and the run stops after the sample.
  typedef enum int {
    GATHER,
    OUTPUTS,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"gather", "outputs"};
  int    held [CHECK_COUNT] = '{default: 0};
  int    read [CHECK_COUNT] = '{default: 0};
  int    failed = 0;

  task automatic check(input check_t which, input logic differs, input logic unread, input string detail);
    held[which] += int'(differs);
    read[which] += int'(!unread);
    if (differs && !unread) begin
      $display("FAIL rdm_row_reader_power_tb %s: %0t: %s", check_name[which], $time, detail);
      failed++;
    end
  endtask

  // Injected violations
  // A break run forces one register to a value that the ID copy's does not
  // hold, in the first cycle in which that register is read.
  logic injected = 1'b0;

  task automatic inject();
`ifdef BREAK_GATHER
    if (!injected && u_released.dut.gather_fill != 5'd0) begin
      force u_released.dut.gather[4:0] = ~u_id.gather[4:0];
      injected = 1'b1;
    end
`elsif BREAK_OUTPUTS
    if (!injected && u_released.dut.dp_valid) begin
      force u_released.dut.gather_user = ~u_id.gather_user;
      injected = 1'b1;
    end
`endif
  endtask

  // Sampled 2 ns after each rising edge
  logic [LANES*5-1:0] dp_mask;
  logic               entry_differs;
  logic               used_differs;

  initial begin
    $timeformat(-9, 1, " ns", 0);
  end

  always @(posedge u_released.clk) begin
    #1;
    inject();
    #1;
    if (u_released.rst_n) begin
      // Accumulator entries at and above gather_fill are never taken into a group
      entry_differs = 1'b0;
      used_differs = 1'b0;
      for (int k = 0; k < SPAN; k++) begin
        if (u_released.dut.gather[5*k +: 5] != u_id.gather[5*k +: 5]) begin
          entry_differs = 1'b1;
          used_differs |= k < int'(u_released.dut.gather_fill);
        end
      end
      held[GATHER] += int'(entry_differs);
      read[GATHER] += int'(u_released.dut.gather_fill != 5'd0);
      if (used_differs || u_released.dut.gather_fill != u_id.gather_fill) begin
        $display("FAIL rdm_row_reader_power_tb gather: %0t: accumulator differs from the ID copy's below gather_fill %0d",
                 $time, u_released.dut.gather_fill);
        failed++;
      end

      // The bit collection takes dp_count LLRs of dp_llr, and only while dp_valid
      dp_mask = '0;
      for (int k = 0; k < LANES; k++) begin
        dp_mask[5*k +: 5] = {5{k < int'(u_released.dp_count) && u_released.dp_valid}};
      end
      check(OUTPUTS, `OUTPUTS(u_released.dut) != `OUTPUTS(u_id) || ((u_released.dp_llr ^ u_id.dp_llr) & dp_mask) != '0,
            1'b0, "outputs differ from the ID copy's");
    end
    if (failed != 0) begin
      $fatal(1, "FAIL rdm_row_reader_power_tb: %0d failures", failed);
    end
  end

  // A check whose change never took effect or whose registers were never read
  // proves nothing
  final begin
    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("rdm_row_reader_power_tb %-8s change in effect in %0d samples, read in %0d", check_name[c],
               held[c], read[c]);
      if (c != OUTPUTS && (held[c] == 0 || read[c] == 0)) begin
        $display("FAIL rdm_row_reader_power_tb %s: change never in effect or never read", check_name[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS rdm_row_reader_power_tb");
    end
  end

endmodule
