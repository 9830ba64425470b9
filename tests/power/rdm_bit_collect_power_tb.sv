// Power copies of the segment walker, stream writers and bank wrappers beside
// the ID copy's, on the released bit collection bench
`timescale 1ns / 1ps
module rdm_bit_collect_power_tb;

  localparam int LANES = 8;

  rdm_bit_collect_tb #(
    .LANES (LANES)
  ) u_released ();

  rdm_bit_collect_id #(
    .LANES (LANES)
  ) u_id_collect (
    .clk         (u_released.u_collect.clk),
    .rst_n       (u_released.u_collect.rst_n),
    .scan_en     (u_released.u_collect.scan_en),
    .cfg_en      (u_released.u_collect.cfg_en),
    .cfg_qm      (u_released.u_collect.cfg_qm),
    .cfg_nprb    (u_released.u_collect.cfg_nprb),
    .cfg_rv      (u_released.u_collect.cfg_rv),
    .cfg_q_ri    (u_released.u_collect.cfg_q_ri),
    .cfg_k_plus  (u_released.u_collect.cfg_k_plus),
    .cfg_k_minus (u_released.u_collect.cfg_k_minus),
    .cfg_c       (u_released.u_collect.cfg_c),
    .cfg_c_minus (u_released.u_collect.cfg_c_minus),
    .cfg_f       (u_released.u_collect.cfg_f),
    .abandon     (u_released.u_collect.abandon),
    .dp_valid    (u_released.u_collect.dp_valid),
    .dp_llr      (u_released.u_collect.dp_llr),
    .dp_count    (u_released.u_collect.dp_count),
    .dp_user     (u_released.u_collect.dp_user),
    .dp_last     (u_released.u_collect.dp_last),
    .wr_ready    (u_released.u_collect.wr_ready)
  );

  rdm_lane_xbar_id #(
    .LANES (LANES)
  ) u_id_xbar (
    .clk           (u_released.u_xbar.clk),
    .rst_n         (u_released.u_xbar.rst_n),
    .scan_en       (u_released.u_xbar.scan_en),
    .wr_valid      (u_released.u_xbar.wr_valid),
    .wr_lane_valid (u_released.u_xbar.wr_lane_valid),
    .wr_lane_chan  (u_released.u_xbar.wr_lane_chan),
    .wr_lane_piece (u_released.u_xbar.wr_lane_piece),
    .wr_lane_slot  (u_released.u_xbar.wr_lane_slot),
    .wr_lane_llr   (u_released.u_xbar.wr_lane_llr),
    .wr_parity     (u_released.u_xbar.wr_parity),
    .wr_word       (u_released.u_xbar.wr_word),
    .wr_repeat     (u_released.u_xbar.wr_repeat),
    .wr_close      (u_released.u_xbar.wr_close),
    .wr_flush      (u_released.u_xbar.wr_flush),
    .wr_last       (u_released.u_xbar.wr_last),
    .publish       (u_released.u_xbar.publish),
    .abandon       (u_released.u_xbar.abandon),
    .dec_release   (u_released.u_xbar.dec_release),
    .bank_rdata    (u_released.u_xbar.bank_rdata)
  );

  for (genvar k = 0; k < 6; k++) begin : g_bank
    rdm_sram_512x64_id u_id_bank (
      .clk       (u_released.g_bank[k].u_bank.clk),
      .test_mode (u_released.g_bank[k].u_bank.test_mode),
      .req       (u_released.g_bank[k].u_bank.req),
      .we        (u_released.g_bank[k].u_bank.we),
      .addr      (u_released.g_bank[k].u_bank.addr),
      .wdata     (u_released.g_bank[k].u_bank.wdata),
      .wmask     (u_released.g_bank[k].u_bank.wmask),
      .rdata     ()
    );
  end

`define S1_STAGE(walker) {walker.s1_parity, walker.s1_repeat, walker.s1_last, walker.s1_slots_product, \
  walker.s1_words_product, walker.s1_null_a, walker.s1_null_b}
`define S2_STAGE(walker) {walker.s2_parity, walker.s2_repeat, walker.s2_last, walker.s2_words_product, \
  walker.s2_null_a, walker.s2_null_b, walker.s2_start_a, walker.s2_start_b, walker.s2_end_a, walker.s2_end_b, \
  walker.s2_third_start_a, walker.s2_third_start_b, walker.s2_third_end_a, walker.s2_third_end_b}
`define S3_STAGE(walker) {walker.s3_parity, walker.s3_repeat, walker.s3_last, walker.s3_head, walker.s3_word_a, \
  walker.s3_slot_a, walker.s3_word_b, walker.s3_slot_b, walker.s3_count_a, walker.s3_count_b, walker.s3_tail_a, \
  walker.s3_tail_b}
`define COLLECT_OUTPUTS(unit) {unit.dp_ready, unit.wr_valid, unit.wr_lane_valid, unit.wr_lane_chan, \
  unit.wr_lane_piece, unit.wr_lane_slot, unit.wr_lane_llr, unit.wr_parity, unit.wr_word, unit.wr_repeat, \
  unit.wr_close, unit.wr_flush, unit.wr_last}
`define XBAR_OUTPUTS(unit) {unit.wr_ready, unit.bank_free, unit.bank_wait_release, unit.collect_done, \
  unit.dec_ready, unit.bank_req, unit.bank_we}

  // Checks
  // Every failure of a sample is printed, and the run stops after the sample.
  typedef enum int {
    WALKER_IDLE,
    WALKER_STAGES,
    WRITER_ADDR,
    WRITER_DATA,
    WE_LAUNCH,
    ADDR_LAUNCH,
    WDATA_LAUNCH,
    WMASK_LAUNCH,
    RDATA,
    OUTPUTS,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{
    "walker_idle", "walker_stages", "writer_addr", "writer_data", "we_launch", "addr_launch", "wdata_launch", "wmask_launch",
    "rdata", "outputs"
  };
  int    held [CHECK_COUNT] = '{default: 0};
  int    read [CHECK_COUNT] = '{default: 0};
  int    failed = 0;

  task automatic check(input check_t which, input logic differs, input logic unread, input string detail);
    held[which] += int'(differs);
    read[which] += int'(!unread);
    if (differs && !unread) begin
      $display("FAIL rdm_bit_collect_power_tb %s: %0t: %s", check_name[which], $time, detail);
      failed++;
    end
  endtask

  // Injected violations
  // A break run forces one register to a value that the ID copy's does not
  // hold, in the first cycle in which that register is read.
  logic injected = 1'b0;

  task automatic inject();
`ifdef BREAK_WALKER_IDLE
    if (!injected && u_released.u_collect.u_walker.start) begin
      force u_released.u_collect.u_walker.idle = 1'b1;
      injected = 1'b1;
    end
`elsif BREAK_WALKER_STAGES
    if (!injected && u_released.u_collect.u_walker.stage_valid[1]) begin
      force u_released.u_collect.u_walker.s2_start_a = ~u_id_collect.u_walker.s2_start_a;
      injected = 1'b1;
    end
`elsif BREAK_WRITER_ADDR
    if (!injected && u_released.u_xbar.g_stream[0].u_writer.req[0]) begin
      force u_released.u_xbar.g_stream[0].u_writer.addr[0] = ~u_id_xbar.g_stream[0].u_writer.addr[0];
      injected = 1'b1;
    end
`elsif BREAK_WRITER_DATA
    if (!injected && u_released.u_xbar.g_stream[0].u_writer.req[0] && u_released.u_xbar.g_stream[0].u_writer.we[0]) begin
      force u_released.u_xbar.g_stream[0].u_writer.wdata = ~u_id_xbar.g_stream[0].u_writer.wdata;
      injected = 1'b1;
    end
`elsif BREAK_WE_LAUNCH
    if (!injected && u_released.g_bank[0].u_bank.u_mem.A_MEN) begin
      force u_released.g_bank[0].u_bank.we_launch = ~g_bank[0].u_id_bank.we_launch;
      injected = 1'b1;
    end
`elsif BREAK_ADDR_LAUNCH
    if (!injected && u_released.g_bank[0].u_bank.u_mem.A_MEN) begin
      force u_released.g_bank[0].u_bank.addr_launch = ~g_bank[0].u_id_bank.addr_launch;
      injected = 1'b1;
    end
`elsif BREAK_WDATA_LAUNCH
    if (!injected && u_released.g_bank[0].u_bank.u_mem.A_MEN) begin
      force u_released.g_bank[0].u_bank.wdata_launch = ~g_bank[0].u_id_bank.wdata_launch;
      injected = 1'b1;
    end
`elsif BREAK_WMASK_LAUNCH
    if (!injected && u_released.g_bank[0].u_bank.u_mem.A_MEN) begin
      force u_released.g_bank[0].u_bank.wmask_launch = ~g_bank[0].u_id_bank.wmask_launch;
      injected = 1'b1;
    end
`elsif BREAK_RDATA
    if (!injected && bank_primed[0] && !u_released.g_bank[0].u_bank.read_done) begin
      force u_released.g_bank[0].u_bank.rdata = ~u_released.g_bank[0].u_bank.rdata;
      injected = 1'b1;
    end
`elsif BREAK_OUTPUTS
    if (!injected && u_released.rst_n) begin
      force u_released.u_collect.wr_valid = ~u_id_collect.wr_valid;
      injected = 1'b1;
    end
`endif
  endtask

  // Sampled 2 ns after each rising edge: the writers' registers hold what
  // the banks launch at the next falling edge, and the launch registers what
  // the macros took at this rising edge
  logic [5:0] bank_read = '0;
  logic [5:0] bank_primed = '0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
  end

`define WRITER(stream) \
  for (int b = 0; b < 2; b++) begin \
    check(WRITER_ADDR, u_released.u_xbar.g_stream[stream].u_writer.addr[b] \
          != u_id_xbar.g_stream[stream].u_writer.addr[b], !u_released.u_xbar.g_stream[stream].u_writer.req[b], \
          $sformatf("stream %0d bank %0d requested at address %0d, ID copy %0d", stream, b, \
                    u_released.u_xbar.g_stream[stream].u_writer.addr[b], u_id_xbar.g_stream[stream].u_writer.addr[b])); \
  end \
  check(WRITER_DATA, {u_released.u_xbar.g_stream[stream].u_writer.wdata, u_released.u_xbar.g_stream[stream].u_writer.wmask} \
        != {u_id_xbar.g_stream[stream].u_writer.wdata, u_id_xbar.g_stream[stream].u_writer.wmask}, \
        !u_released.u_xbar.g_stream[stream].u_writer.req[0] && !u_released.u_xbar.g_stream[stream].u_writer.req[1], \
        $sformatf("stream %0d requested with data or mask unlike the ID copy's", stream));

`define BANK(k) \
  check(WE_LAUNCH, u_released.g_bank[k].u_bank.we_launch != g_bank[k].u_id_bank.we_launch, \
        !u_released.g_bank[k].u_bank.u_mem.A_MEN, $sformatf("bank %0d macro enabled with we_launch unlike the ID copy's", k)); \
  check(ADDR_LAUNCH, u_released.g_bank[k].u_bank.addr_launch != g_bank[k].u_id_bank.addr_launch, \
        !u_released.g_bank[k].u_bank.u_mem.A_MEN, $sformatf("bank %0d macro enabled with addr_launch unlike the ID copy's", k)); \
  check(WDATA_LAUNCH, u_released.g_bank[k].u_bank.wdata_launch != g_bank[k].u_id_bank.wdata_launch, \
        !u_released.g_bank[k].u_bank.u_mem.A_MEN, \
        $sformatf("bank %0d macro enabled with wdata_launch unlike the ID copy's", k)); \
  check(WMASK_LAUNCH, u_released.g_bank[k].u_bank.wmask_launch != g_bank[k].u_id_bank.wmask_launch, \
        !u_released.g_bank[k].u_bank.u_mem.A_MEN, \
        $sformatf("bank %0d macro enabled with wmask_launch unlike the ID copy's", k)); \
  check(RDATA, u_released.g_bank[k].u_bank.rdata != u_released.g_bank[k].u_bank.u_mem.A_DOUT[59:0], \
        !bank_primed[k] || u_released.g_bank[k].u_bank.read_done, \
        $sformatf("bank %0d output register held %h while A_DOUT was %h", k, u_released.g_bank[k].u_bank.rdata, \
                  u_released.g_bank[k].u_bank.u_mem.A_DOUT[59:0])); \
  check(OUTPUTS, u_released.g_bank[k].u_bank.rdata != g_bank[k].u_id_bank.rdata && bank_primed[k], 1'b0, \
        $sformatf("bank %0d rdata unlike the ID copy's", k)); \
  bank_primed[k] |= bank_read[k]; \
  bank_read[k] |= u_released.g_bank[k].u_bank.read_done;

  // The walker's idle term is false in reset, while a start or stop is
  // present and in the cycle after each, and it needs the pipeline empty.
  // Reset counts as its level in the sample, so the first cycle that begins
  // with the reset released may be idle.
  logic walker_busy_last = 1'b1;
  logic walker_busy;

  always @(posedge u_released.clk) begin
    #1;
    inject();
    #1;
    walker_busy = u_released.u_collect.u_walker.start || u_released.u_collect.u_walker.stop
                  || u_released.u_collect.u_walker.running || u_released.u_collect.u_walker.stage_valid != 3'd0;
    check(WALKER_IDLE, u_released.u_collect.u_walker.idle,
          u_released.u_collect.u_walker.rst_n && !walker_busy && !walker_busy_last,
          "walker idle in reset, in a start or stop, in the cycle after one, or with the pipeline busy");
    walker_busy_last = walker_busy;
    if (u_released.rst_n) begin
      check(WALKER_STAGES, `S1_STAGE(u_released.u_collect.u_walker) != `S1_STAGE(u_id_collect.u_walker),
            !u_released.u_collect.u_walker.stage_valid[0], "stage 1 differs from the ID copy's while valid");
      check(WALKER_STAGES, `S2_STAGE(u_released.u_collect.u_walker) != `S2_STAGE(u_id_collect.u_walker),
            !u_released.u_collect.u_walker.stage_valid[1], "stage 2 differs from the ID copy's while valid");
      check(WALKER_STAGES, `S3_STAGE(u_released.u_collect.u_walker) != `S3_STAGE(u_id_collect.u_walker),
            !u_released.u_collect.u_walker.stage_valid[2], "stage 3 differs from the ID copy's while valid");
      `WRITER(0)
      `WRITER(1)
      `WRITER(2)
      check(OUTPUTS, `COLLECT_OUTPUTS(u_released.u_collect) != `COLLECT_OUTPUTS(u_id_collect)
            || `XBAR_OUTPUTS(u_released.u_xbar) != `XBAR_OUTPUTS(u_id_xbar), 1'b0, "outputs differ from the ID copy's");
    end
    `BANK(0)
    `BANK(1)
    `BANK(2)
    `BANK(3)
    `BANK(4)
    `BANK(5)
    if (failed != 0) begin
      $fatal(1, "FAIL rdm_bit_collect_power_tb: %0d failures", failed);
    end
  end

  // A check whose change never took effect or whose registers were never
  // read proves nothing. The outputs must never differ.
  final begin
    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("rdm_bit_collect_power_tb %-13s change in effect in %0d samples, read in %0d", check_name[c], held[c],
               read[c]);
      if (c != OUTPUTS && (held[c] == 0 || read[c] == 0)) begin
        $display("FAIL rdm_bit_collect_power_tb %s: change never in effect or never read", check_name[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS rdm_bit_collect_power_tb");
    end
  end

endmodule
