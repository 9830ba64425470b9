// Power copy's store and its three SRAM wrappers beside the ID copy's, under
// random writes and row reads with idle gaps
`timescale 1ns / 1ps
module rdm_store_gaps_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr_valid = 1'b0;
  logic [10:0]  wr_word = '0;
  logic [3:0]   wr_slot = '0;
  logic [19:0]  wr_llr = '0;
  logic         rd_valid = 1'b0;
  logic [10:0]  rd_word = '0;
  logic [2:0]   rd_count = '0;

  // Power copy
  logic         wr_ready;
  logic         rd_ready;
  logic         rd_data_valid;
  logic [359:0] rd_data;
  logic [2:0]   sram_req;
  logic [2:0]   sram_we;
  logic [26:0]  sram_addr;
  logic [179:0] sram_wdata;
  logic [179:0] sram_wmask;
  logic [179:0] sram_rdata;

  rdm_store dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_word       (wr_word),
    .wr_slot       (wr_slot),
    .wr_llr        (wr_llr),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_word       (rd_word),
    .rd_count      (rd_count),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .sram_req      (sram_req),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_wmask    (sram_wmask),
    .sram_rdata    (sram_rdata)
  );

  for (genvar s = 0; s < 3; s++) begin : g_sram
    rdm_sram_512x64 u_sram (
      .clk       (clk),
      .test_mode (1'b0),
      .scan_en   (1'b0),
      .req       (sram_req[s]),
      .we        (sram_we[s]),
      .addr      (sram_addr[s*9 +: 9]),
      .wdata     (sram_wdata[s*60 +: 60]),
      .wmask     (sram_wmask[s*60 +: 60]),
      .rdata     (sram_rdata[s*60 +: 60])
    );
  end

  // ID copy
  logic         id_wr_ready;
  logic         id_rd_ready;
  logic         id_rd_data_valid;
  logic [359:0] id_rd_data;
  logic [2:0]   id_sram_req;
  logic [2:0]   id_sram_we;
  logic [26:0]  id_sram_addr;
  logic [179:0] id_sram_wdata;
  logic [179:0] id_sram_wmask;
  logic [179:0] id_sram_rdata;

  rdm_store_id u_id (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_ready      (id_wr_ready),
    .wr_word       (wr_word),
    .wr_slot       (wr_slot),
    .wr_llr        (wr_llr),
    .rd_valid      (rd_valid),
    .rd_ready      (id_rd_ready),
    .rd_word       (rd_word),
    .rd_count      (rd_count),
    .rd_data_valid (id_rd_data_valid),
    .rd_data       (id_rd_data),
    .sram_req      (id_sram_req),
    .sram_we       (id_sram_we),
    .sram_addr     (id_sram_addr),
    .sram_wdata    (id_sram_wdata),
    .sram_wmask    (id_sram_wmask),
    .sram_rdata    (id_sram_rdata)
  );

  for (genvar s = 0; s < 3; s++) begin : g_id_sram
    rdm_sram_512x64_id u_sram (
      .clk       (clk),
      .test_mode (1'b0),
      .req       (id_sram_req[s]),
      .we        (id_sram_we[s]),
      .addr      (id_sram_addr[s*9 +: 9]),
      .wdata     (id_sram_wdata[s*60 +: 60]),
      .wmask     (id_sram_wmask[s*60 +: 60]),
      .rdata     (id_sram_rdata[s*60 +: 60])
    );
  end

  always #5 clk = !clk;

  initial begin
    #20ms;
    $display("FAIL rdm_store_gaps_tb: time-out");
    $fatal(1, "time-out");
  end

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
  end

  // Checks
  // Every failure of a sample is printed, and the run stops after the sample.
  typedef enum int {
    SRAM_ADDR,
    SRAM_LLR,
    SLOT_MASK,
    LAUNCH,
    RDATA,
    OUTPUTS,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"sram_addr", "sram_llr", "slot_mask", "launch", "rdata", "outputs"};
  int    held [CHECK_COUNT] = '{default: 0};
  int    read [CHECK_COUNT] = '{default: 0};
  int    failed = 0;
  string case_name = "reset";

  task automatic check(input check_t which, input logic differs, input logic unread, input string detail);
    held[which] += int'(differs);
    read[which] += int'(!unread);
    if (differs && !unread) begin
      $display("FAIL rdm_store_gaps_tb %s: %0t, case %s: %s", check_name[which], $time, case_name, detail);
      failed++;
    end
  endtask

  // Injected violations
  logic injected = 1'b0;

  task automatic inject();
`ifdef BREAK_SRAM_ADDR
    if (!injected && dut.second) begin
      force dut.sram_addr[8:0] = ~u_id.sram_addr[8:0];
      injected = 1'b1;
    end
`elsif BREAK_SRAM_LLR
    if (!injected && dut.sram_req[1]) begin
      force dut.sram_llr[1] = ~u_id.sram_llr[1];
      injected = 1'b1;
    end
`elsif BREAK_SLOT_MASK
    if (!injected && dut.sram_req[2]) begin
      force dut.slot_mask = ~u_id.slot_mask;
      injected = 1'b1;
    end
`elsif BREAK_LAUNCH
    if (!injected && g_sram[1].u_sram.u_mem.A_MEN) begin
      force g_sram[1].u_sram.addr_launch = ~g_id_sram[1].u_sram.addr_launch;
      injected = 1'b1;
    end
`elsif BREAK_RDATA
    if (!injected && g_sram[2].u_sram.rdata != '0 && !g_sram[2].u_sram.read_done) begin
      force g_sram[2].u_sram.rdata = ~g_sram[2].u_sram.rdata;
      injected = 1'b1;
    end
`elsif BREAK_OUTPUTS
    if (!injected && rd_data_valid) begin
      force dut.held[0] = ~u_id.held[0];
      injected = 1'b1;
    end
`endif
  endtask

  // Sampled 2 ns after each rising edge
  logic [2:0] sram_read = '0;
  logic [2:0] sram_primed = '0;
  logic       data_primed = 1'b0;
  int         samples = 0;

`define SRAM(s) \
  check(LAUNCH, {g_sram[s].u_sram.we_launch, g_sram[s].u_sram.addr_launch, g_sram[s].u_sram.wdata_launch, \
                 g_sram[s].u_sram.wmask_launch} \
        != {g_id_sram[s].u_sram.we_launch, g_id_sram[s].u_sram.addr_launch, g_id_sram[s].u_sram.wdata_launch, \
            g_id_sram[s].u_sram.wmask_launch}, \
        !g_sram[s].u_sram.u_mem.A_MEN, $sformatf("SRAM %0d macro enabled with launch registers unlike the ID copy's", s)); \
  check(RDATA, g_sram[s].u_sram.rdata != g_sram[s].u_sram.u_mem.A_DOUT[59:0], \
        !sram_primed[s] || g_sram[s].u_sram.read_done, \
        $sformatf("SRAM %0d output register held %h while A_DOUT was %h", s, g_sram[s].u_sram.rdata, \
                  g_sram[s].u_sram.u_mem.A_DOUT[59:0])); \
  sram_primed[s] |= sram_read[s]; \
  sram_read[s] |= g_sram[s].u_sram.read_done;

  always @(posedge clk) begin
    #1;
    inject();
    #1;
    if (rst_n) begin
      for (int s = 0; s < 3; s++) begin
        check(SRAM_ADDR, sram_addr[s*9 +: 9] != id_sram_addr[s*9 +: 9], !sram_req[s] && !dut.second,
              $sformatf("SRAM %0d address %0d read, ID copy %0d", s, sram_addr[s*9 +: 9], id_sram_addr[s*9 +: 9]));
        check(SRAM_LLR, dut.sram_llr[s] != u_id.sram_llr[s], !sram_req[s] && !dut.second,
              $sformatf("SRAM %0d LLR %h read, ID copy %h", s, dut.sram_llr[s], u_id.sram_llr[s]));
      end
      check(SLOT_MASK, dut.slot_mask != u_id.slot_mask, sram_req == 3'd0 && !dut.second,
            $sformatf("slot mask %h read, ID copy %h", dut.slot_mask, u_id.slot_mask));
      data_primed |= rd_data_valid;
      check(OUTPUTS, wr_ready != id_wr_ready || rd_ready != id_rd_ready || rd_data_valid != id_rd_data_valid
            || sram_req != id_sram_req || sram_we != id_sram_we || (data_primed && rd_data != id_rd_data),
            1'b0, "outputs differ from the ID copy's");
    end
    // The wrappers' free-running registers have no reset and settle in two
    // edges
    if (samples > 1) begin
      `SRAM(0)
      `SRAM(1)
      `SRAM(2)
    end
    samples++;
    if (failed != 0) begin
      $fatal(1, "FAIL rdm_store_gaps_tb: %0d failures", failed);
    end
  end

  // Stimulus
  // Requests come from core registers just after the rising edge and wait
  // for their ready. Words are drawn from a window of 48, so that rows meet
  // recent writes.
  int writes = 0;
  int reads = 0;
  int base;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      wr_valid <= 1'b0;
      rd_valid <= 1'b0;
      wr_word <= 11'($urandom_range(0, 1532));
      wr_slot <= 4'($urandom_range(0, 11));
      wr_llr <= 20'($urandom);
      rd_word <= 11'($urandom_range(0, 1530));
      rd_count <= 3'($urandom_range(4, 6));
      @(posedge clk);
    end
  endtask

  // The store takes a request at a rising edge with its ready high, which
  // we sample mid-cycle
  task automatic wait_taken(input logic write);
    logic taken;
    do begin
      @(negedge clk);
      taken = write ? wr_ready : rd_ready;
      @(posedge clk);
    end while (!taken);
  endtask

  task automatic write_beat(input int word, input int slot);
    wr_valid <= 1'b1;
    rd_valid <= 1'b0;
    wr_word <= 11'(word);
    wr_slot <= 4'(slot);
    wr_llr <= 20'($urandom);
    wait_taken(1'b1);
    writes++;
  endtask

  task automatic read_row();
    rd_valid <= 1'b1;
    wr_valid <= 1'b0;
    rd_word <= 11'(base + $urandom_range(0, 42));
    rd_count <= 3'($urandom_range(4, 6));
    wait_taken(1'b0);
    reads++;
  endtask

  initial begin
    idle(4);
    rst_n <= 1'b1;
    idle(2);

    // Fill every slot of every word, so that both copies hold the same array
    case_name = "fill";
    for (int word = 0; word < 1536; word += 4) begin
      for (int slot = 0; slot < 12; slot++) begin
        write_beat(word, slot);
      end
    end

    case_name = "random traffic";
    for (int i = 0; i < 20000; i++) begin
      if (i % 500 == 0) begin
        base = $urandom_range(0, 1488);
      end
      if ($urandom_range(0, 2) == 0) begin
        read_row();
      end else begin
        write_beat(base + $urandom_range(0, 44), $urandom_range(0, 11));
      end
      case ($urandom_range(0, 7))
        0, 1, 2: idle(0);
        3, 4: idle(1);
        5: idle(2);
        6: idle($urandom_range(3, 10));
        default: idle($urandom_range(11, 60));
      endcase
    end
    idle(10);

    // Summary
    // A check whose change never took effect or whose registers were never
    // read proves nothing.
    $display("rdm_store_gaps_tb: seed %0d, %0d writes, %0d reads", seed, writes, reads);
    for (int c = 0; c < CHECK_COUNT; c++) begin
      $display("  %-9s change in effect in %0d samples, read in %0d", check_name[c], held[c], read[c]);
      if (c != OUTPUTS && (held[c] == 0 || read[c] == 0)) begin
        $display("FAIL rdm_store_gaps_tb %s: change never in effect or never read", check_name[c]);
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL rdm_store_gaps_tb: %0d failures", failed);
    end
    $display("PASS rdm_store_gaps_tb");
    $finish;
  end

endmodule
