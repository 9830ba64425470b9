// Power copy's rdm_ctrl beside the ID copy's, on the released control bench
`timescale 1ns / 1ps
module rdm_ctrl_power_tb;

  rdm_ctrl_tb u_released ();

  rdm_ctrl_id u_id (
    .clk               (u_released.clk),
    .rst_n             (u_released.rst_n),
    .scan_en           (1'b0),
    .hold_cell_id      (u_released.hold_cell_id),
    .hold_subframe     (u_released.hold_subframe),
    .hold_user_en      (u_released.hold_user_en),
    .hold_nprb         (u_released.hold_nprb),
    .hold_mod          (u_released.hold_mod),
    .hold_rv           (u_released.hold_rv),
    .hold_rnti         (u_released.hold_rnti),
    .hold_q_ack        (u_released.hold_q_ack),
    .hold_ack_kind     (u_released.hold_ack_kind),
    .hold_q_ri         (u_released.hold_q_ri),
    .hold_ri_kind      (u_released.hold_ri_kind),
    .hold_k_plus       (u_released.hold_k_plus),
    .hold_c            (u_released.hold_c),
    .hold_c_minus      (u_released.hold_c_minus),
    .hold_k_minus      (u_released.hold_k_minus),
    .hold_f            (u_released.hold_f),
    .check_start       (u_released.check_start),
    .commit_move       (u_released.commit_move),
    .sf_start          (u_released.sf_start),
    .sym10_done        (u_released.sym10_done),
    .input_done        (u_released.input_done),
    .sf_failed         (u_released.sf_failed),
    .ev_drop           (u_released.ev_drop),
    .uci_pass_done     (u_released.uci_pass_done),
    .data_pass_done    (u_released.data_pass_done),
    .bank_free         (u_released.bank_free),
    .bank_wait_release (u_released.bank_wait_release),
    .collect_done      (u_released.collect_done)
  );

`define EVAL_STAGE(unit) {unit.eval_first, unit.eval_last, unit.eval_en, unit.eval_nprb, unit.eval_mod, \
  unit.eval_q_ack, unit.eval_q_ri, unit.eval_c, unit.eval_c_minus, unit.eval_f, unit.eval_k}
`define SUM_STAGE(unit) {unit.sum_first, unit.sum_last, unit.sum_en, unit.sum_wrong, unit.sum_user_words, \
  unit.sum_block_words}
`define OUTPUTS(unit) {unit.check_done, unit.check_ok, unit.cfg_valid, unit.cfg_cell_id, unit.cfg_subframe, \
  unit.cfg_en, unit.cfg_qm, unit.cfg_nprb, unit.cfg_rv, unit.cfg_rnti, unit.cfg_q_ack, unit.cfg_ack_kind, \
  unit.cfg_q_ri, unit.cfg_ri_kind, unit.cfg_k_plus, unit.cfg_k_minus, unit.cfg_c, unit.cfg_c_minus, unit.cfg_f, \
  unit.cfg_store_base, unit.uci_start, unit.data_start, unit.abandon, unit.publish, unit.sf_events}

  // Checks
  // Every failure of a sample is printed, and the run stops after the sample.
  typedef enum int {
    EVAL_STAGE,
    SUM_STAGE,
    OUTPUTS,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"eval_stage", "sum_stage", "outputs"};
  int    held [CHECK_COUNT] = '{default: 0};
  int    read [CHECK_COUNT] = '{default: 0};
  int    failed = 0;

  task automatic check(input check_t which, input logic differs, input logic unread, input string detail);
    held[which] += int'(differs);
    read[which] += int'(!unread);
    if (differs && !unread) begin
      $display("FAIL rdm_ctrl_power_tb %s: %0t: %s", check_name[which], $time, detail);
      failed++;
    end
  endtask

  // Injected violations
  // A break run forces one register to a value that the ID copy's does not
  // hold, in the first cycle in which that register is read.
  logic injected = 1'b0;

  task automatic inject();
`ifdef BREAK_EVAL_STAGE
    if (!injected && u_released.dut.eval_valid) begin
      force u_released.dut.eval_k = ~u_id.eval_k;
      injected = 1'b1;
    end
`elsif BREAK_SUM_STAGE
    if (!injected && u_released.dut.sum_valid) begin
      force u_released.dut.sum_block_words = ~u_id.sum_block_words;
      injected = 1'b1;
    end
`elsif BREAK_OUTPUTS
    if (!injected && u_released.rst_n) begin
      force u_released.dut.check_done = ~u_id.check_done;
      injected = 1'b1;
    end
`endif
  endtask

  // Sampled 2 ns after each rising edge, after the bench has driven its
  // inputs
  initial begin
    $timeformat(-9, 1, " ns", 0);
  end

  always @(posedge u_released.clk) begin
    #1;
    inject();
    #1;
    if (u_released.rst_n) begin
      check(EVAL_STAGE, `EVAL_STAGE(u_released.dut) != `EVAL_STAGE(u_id), !u_released.dut.eval_valid,
            "evaluate stage differs from the ID copy's while valid");
      check(SUM_STAGE, `SUM_STAGE(u_released.dut) != `SUM_STAGE(u_id), !u_released.dut.sum_valid,
            "accumulate stage differs from the ID copy's while valid");
      check(OUTPUTS, `OUTPUTS(u_released.dut) != `OUTPUTS(u_id), 1'b0, "outputs differ from the ID copy's");
    end
    if (failed != 0) begin
      $fatal(1, "FAIL rdm_ctrl_power_tb: %0d failures", failed);
    end
  end

  // A check whose change never took effect or whose registers were never read
  // proves nothing
  final begin
    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("rdm_ctrl_power_tb %-10s change in effect in %0d samples, read in %0d", check_name[c], held[c],
               read[c]);
      if (c != OUTPUTS && (held[c] == 0 || read[c] == 0)) begin
        $display("FAIL rdm_ctrl_power_tb %s: change never in effect or never read", check_name[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS rdm_ctrl_power_tb");
    end
  end

endmodule
