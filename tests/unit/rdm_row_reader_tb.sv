// Unit test of rdm_row_reader with rdm_store: ACK/RI order, data pass with RI removal
// and ACK erasure, back-pressure, abandon, and data-pass throughput
`timescale 1ns / 1ps
module rdm_row_reader_tb #(
  parameter int LANES = 8
);

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic [7:0]         cfg_en = '0;
  logic [23:0]        cfg_qm = '0;
  logic [39:0]        cfg_nprb = '0;
  logic [87:0]        cfg_q_ack = '0;
  logic [87:0]        cfg_q_ri = '0;
  logic [87:0]        cfg_store_base = '0;
  logic               uci_start = 1'b0;
  logic               data_start = 1'b0;
  logic               abandon = 1'b0;
  logic               uci_pass_done;
  logic               data_pass_done;
  logic               rd_valid;
  logic               rd_ready;
  logic [10:0]        rd_word;
  logic [2:0]         rd_count;
  logic               rd_data_valid;
  logic [359:0]       rd_data;
  logic               uq_valid;
  logic               uq_ready = 1'b1;
  logic [19:0]        uq_llr;
  logic [2:0]         uq_user;
  logic               uq_kind;
  logic               uq_last;
  logic               dp_valid;
  logic               dp_ready = 1'b1;
  logic [LANES*5-1:0] dp_llr;
  logic [3:0]         dp_count;
  logic [2:0]         dp_user;
  logic               dp_last;

  logic               wr_valid = 1'b0;
  logic               wr_ready;
  logic [2:0]         sram_req;
  logic [2:0]         sram_we;
  logic [26:0]        sram_addr;
  logic [179:0]       sram_wdata;
  logic [179:0]       sram_wmask;
  logic [179:0]       sram_rdata;

  rdm_row_reader #(.LANES(LANES)) dut (.*);

  rdm_store u_store (
    .clk, .rst_n, .scan_en,
    .wr_valid, .wr_ready, .wr_word(11'd0), .wr_slot(4'd0), .wr_llr(20'd0),
    .rd_valid, .rd_ready, .rd_word, .rd_count, .rd_data_valid, .rd_data,
    .sram_req, .sram_we, .sram_addr, .sram_wdata, .sram_wmask, .sram_rdata
  );

  always #5 clk = !clk;

  // watchdog
  initial begin
    #(2_000_000 * 10);
    $display("FAIL rdm_row_reader_tb: time-out");
    $fatal(1, "time-out");
  end

  // SRAM wrappers
  logic [59:0] memory [3][512];
  logic [59:0] array_out [3];
  logic [2:0]  read_done;

  always @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      read_done[s] <= sram_req[s] && !sram_we[s];
      if (sram_req[s] && !sram_we[s]) begin
        array_out[s] <= memory[s][sram_addr[s*9 +: 9]];
      end
      if (read_done[s]) begin
        sram_rdata[s*60 +: 60] <= array_out[s];
      end
    end
  end

  // ==== configuration and matrix ====

  int qm [8];
  int nprb [8];
  int q_ack [8];
  int q_ri [8];
  int base [8];
  bit enabled [8];

  localparam int ACK_COLUMN [4] = '{2, 9, 8, 3};
  localparam int RI_COLUMN [4]  = '{1, 10, 7, 4};

  function automatic logic [4:0] value(int user, int row, int bit_index, int column);
    return memory[(base[user] + row * qm[user] + bit_index) % 3][(base[user] + row * qm[user] + bit_index) / 3][5*column +: 5];
  endfunction

  function automatic bit in_vector(int q, int row, int rows, int column, bit ri);
    for (int a = 0; a < 4; a++) begin
      if ((ri ? RI_COLUMN[a] : ACK_COLUMN[a]) == column) begin
        return 4 * (rows - 1 - row) + a < q;
      end
    end
    return 1'b0;
  endfunction

  task automatic configure();
    int next_base;
    next_base = 0;
    for (int u = 0; u < 8; u++) begin
      base[u] = enabled[u] ? next_base : 0;
      if (enabled[u]) begin
        next_base += 12 * nprb[u] * qm[u];
      end
      cfg_en[u]                 = enabled[u];
      cfg_qm[u*3 +: 3]          = 3'(qm[u]);
      cfg_nprb[u*5 +: 5]        = 5'(nprb[u]);
      cfg_q_ack[u*11 +: 11]     = 11'(q_ack[u]);
      cfg_q_ri[u*11 +: 11]      = 11'(q_ri[u]);
      cfg_store_base[u*11 +: 11] = 11'(base[u]);
    end
    for (int s = 0; s < 3; s++) begin
      for (int a = 0; a < 512; a++) begin
        for (int j = 0; j < 12; j++) begin
          logic [4:0] v;
          v = 5'($urandom_range(1, 31));
          memory[s][a][5*j +: 5] = v;
        end
      end
    end
  endtask

  // ==== expected streams ====

  typedef struct packed {
    logic [19:0] llr;
    logic [2:0]  user;
    logic        kind;
    logic        last;
  } beat_t;

  beat_t       uci_expected [$];
  logic [4:0]  data_expected [8][$];
  int          errors = 0;

  task automatic expect_vector(int user, bit kind, int q);
    logic [4:0] llrs [$];
    int         rows;
    rows = 12 * nprb[user];
    for (int k = 0; k < q; k++) begin
      for (int b = 0; b < qm[user]; b++) begin
        llrs.push_back(value(user, rows - 1 - k / 4, b, kind ? RI_COLUMN[k % 4] : ACK_COLUMN[k % 4]));
      end
    end
    while (llrs.size() % 4 != 0) begin
      llrs.push_back(5'd0);
    end
    for (int i = 0; i < llrs.size(); i += 4) begin
      beat_t b;
      b.llr  = {llrs[i+3], llrs[i+2], llrs[i+1], llrs[i]};
      b.user = 3'(user);
      b.kind = kind;
      b.last = (i + 4 == llrs.size());
      uci_expected.push_back(b);
    end
  endtask

  task automatic expect_all();
    uci_expected.delete();
    for (int u = 0; u < 8; u++) begin
      int rows;
      data_expected[u].delete();
      if (!enabled[u]) begin
        continue;
      end
      if (q_ack[u] > 0) begin
        expect_vector(u, 1'b0, q_ack[u]);
      end
      if (q_ri[u] > 0) begin
        expect_vector(u, 1'b1, q_ri[u]);
      end
      rows = 12 * nprb[u];
      for (int r = 0; r < rows; r++) begin
        for (int j = 0; j < 12; j++) begin
          if (in_vector(q_ri[u], r, rows, j, 1'b1)) begin
            continue;
          end
          for (int b = 0; b < qm[u]; b++) begin
            data_expected[u].push_back(in_vector(q_ack[u], r, rows, j, 1'b0) ? 5'd0 : value(u, r, b, j));
          end
        end
      end
    end
  endtask

  // ==== monitors ====

  int cycle = 0;
  int groups = 0;
  int short_groups = 0;
  int data_llrs = 0;
  int beats = 0;
  int current_user = -1;
  int data_done_at = -1;
  int uci_done_at = -1;

  bit checking = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (uq_valid && uq_ready && checking) begin
      beat_t b;
      beats++;
      if (uci_expected.size() == 0) begin
        $error("unexpected ACK/RI beat");
        errors++;
      end else begin
        b = uci_expected.pop_front();
        if ({uq_llr, uq_user, uq_kind, uq_last} !== b) begin
          $error("ACK/RI beat %h user %0d kind %0d last %0d, expected %h %0d %0d %0d",
                 uq_llr, uq_user, uq_kind, uq_last, b.llr, b.user, b.kind, b.last);
          errors++;
        end
      end
    end
    if (dp_valid && dp_ready && checking) begin
      groups++;
      if (dp_count == 0 || dp_count > LANES) begin
        $error("group of %0d lanes", dp_count);
        errors++;
      end
      if (int'(dp_user) != current_user) begin
        if (current_user >= 0 && data_expected[current_user].size() != 0) begin
          $error("user %0d left with %0d LLRs to go", current_user, data_expected[current_user].size());
          errors++;
        end
        current_user = int'(dp_user);
      end
      if (dp_count != LANES) begin
        short_groups++;
      end
      for (int i = 0; i < int'(dp_count); i++) begin
        if (data_expected[dp_user].size() == 0) begin
          $error("user %0d: more LLRs than expected", dp_user);
          errors++;
          break;
        end
        if (dp_llr[5*i +: 5] !== data_expected[dp_user].pop_front()) begin
          $error("user %0d lane %0d: LLR mismatch", dp_user, i);
          errors++;
        end
        data_llrs++;
      end
      if (dp_last != (data_expected[dp_user].size() == 0)) begin
        $error("user %0d: dp_last %0d with %0d LLRs to go", dp_user, dp_last, data_expected[dp_user].size());
        errors++;
      end
    end
    if (data_pass_done) begin
      data_done_at = cycle;
    end
    if (uci_pass_done) begin
      uci_done_at = cycle;
    end
  end

  // random ready with a given chance of being low, in percent
  int uq_hold = 0;
  int dp_hold = 0;

  always @(posedge clk) begin
    uq_ready <= ($urandom_range(0, 99) >= uq_hold);
    dp_ready <= ($urandom_range(0, 99) >= dp_hold);
  end

  task automatic pulse_uci_start();
    uci_start <= 1'b1;
    @(posedge clk);
    uci_start <= 1'b0;
  endtask

  task automatic pulse_data_start();
    data_start <= 1'b1;
    @(posedge clk);
    data_start <= 1'b0;
  endtask

  task automatic pulse_abandon();
    abandon <= 1'b1;
    @(posedge clk);
    abandon <= 1'b0;
  endtask

  // run both passes, the data pass after a given delay
  task automatic run_case(string name, int delay, int max_cycles);
    int start;
    int data_start_at;
    configure();
    expect_all();
    current_user = -1;
    groups = 0;
    short_groups = 0;
    data_llrs = 0;
    beats = 0;
    data_done_at = -1;
    uci_done_at = -1;
    @(posedge clk);
    start = cycle;
    pulse_uci_start();
    repeat (delay) @(posedge clk);
    data_start_at = cycle;
    pulse_data_start();
    while ((data_done_at < 0 || uci_done_at < 0) && cycle - start < max_cycles) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (data_done_at < 0 || uci_done_at < 0) begin
      $error("%s: passes not done after %0d cycles", name, max_cycles);
      errors++;
    end
    if (uci_expected.size() != 0) begin
      $error("%s: %0d ACK/RI beats missing", name, uci_expected.size());
      errors++;
    end
    for (int u = 0; u < 8; u++) begin
      if (data_expected[u].size() != 0) begin
        $error("%s: user %0d has %0d data LLRs missing", name, u, data_expected[u].size());
        errors++;
      end
    end
    $display("%s: %0d data LLRs in %0d groups (%0d short), data pass %0d cycles, %0d ACK/RI beats",
             name, data_llrs, groups, short_groups, data_done_at - data_start_at, beats);
  endtask

  task automatic clear_users();
    for (int u = 0; u < 8; u++) begin
      enabled[u] = 1'b0;
      qm[u]      = 2;
      nprb[u]    = 1;
      q_ack[u]   = 0;
      q_ri[u]    = 0;
    end
  endtask

  initial begin
    clear_users();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // 16QAM, 2-bit ACK with Q'_ACK = 6: symbols at (row, column) in this order
    begin
      int order_row [6]    = '{11, 11, 11, 11, 10, 10};
      int order_column [6] = '{2, 9, 8, 3, 2, 9};
      clear_users();
      enabled[2] = 1'b1;
      qm[2]      = 4;
      q_ack[2]   = 6;
      configure();
      expect_all();
      for (int k = 0; k < 6; k++) begin
        logic [19:0] llr;
        for (int b = 0; b < 4; b++) begin
          llr[5*b +: 5] = value(2, order_row[k], b, order_column[k]);
        end
        if (uci_expected[k].llr !== llr) begin
          $error("reference vector out of order at symbol %0d", k);
          errors++;
        end
      end
      run_case("16QAM, Q'_ACK 6", 0, 2000);
    end

    // every modulation, RI and ACK in all four columns, a gap in the users
    clear_users();
    enabled[0] = 1'b1; qm[0] = 2; nprb[0] = 2; q_ack[0] = 13; q_ri[0] = 7;
    enabled[1] = 1'b1; qm[1] = 6; nprb[1] = 1; q_ack[1] = 1;  q_ri[1] = 10;
    enabled[3] = 1'b1; qm[3] = 4; nprb[3] = 3; q_ack[3] = 0;  q_ri[3] = 22;
    enabled[6] = 1'b1; qm[6] = 6; nprb[6] = 2; q_ack[6] = 48; q_ri[6] = 0;
    enabled[7] = 1'b1; qm[7] = 2; nprb[7] = 1; q_ack[7] = 0;  q_ri[7] = 0;
    run_case("mixed users", 50, 4000);

    // the same with both streams held back at random, passes started together
    uq_hold = 60;
    dp_hold = 40;
    run_case("mixed users, back-pressure", 0, 10000);
    uq_hold = 0;
    dp_hold = 0;

    // ACK/RI stream stopped: the data pass must not wait for it
    uq_hold = 100;
    clear_users();
    enabled[4] = 1'b1; qm[4] = 4; nprb[4] = 5; q_ack[4] = 40; q_ri[4] = 40;
    configure();
    expect_all();
    current_user = -1;
    data_done_at = -1;
    uci_done_at = -1;
    pulse_uci_start();
    pulse_data_start();
    repeat (3000) @(posedge clk);
    if (data_done_at < 0) begin
      $error("data pass waited for the ACK/RI stream");
      errors++;
    end
    uq_hold = 0;
    while (uci_done_at < 0) begin
      @(posedge clk);
    end
    if (uci_expected.size() != 0 || data_expected[4].size() != 0) begin
      $error("stopped stream: LLRs missing");
      errors++;
    end

    // abandon in the middle of both passes, then a clean run
    clear_users();
    enabled[0] = 1'b1; qm[0] = 6; nprb[0] = 10; q_ack[0] = 100; q_ri[0] = 20;
    configure();
    uq_hold = 50;
    checking = 1'b0;
    pulse_uci_start();
    pulse_data_start();
    repeat (200) @(posedge clk);
    pulse_abandon();
    repeat (10) @(posedge clk);
    if (dp_valid || uq_valid) begin
      $error("output still valid after abandon");
      errors++;
    end
    uq_hold = 0;
    checking = 1'b1;
    run_case("after abandon", 0, 6000);

    // sustained workload: one 16QAM user on 25 PRBs, 14,400 LLRs
    clear_users();
    enabled[0] = 1'b1; qm[0] = 4; nprb[0] = 25;
    run_case("16QAM 25 PRBs", 0, 4000);
    if (data_llrs != 14400 || groups > (14400 + LANES - 1) / LANES + 1) begin
      $error("workload: %0d LLRs in %0d groups", data_llrs, groups);
      errors++;
    end

    // the same split over eight users with RI, and 64QAM
    clear_users();
    for (int u = 0; u < 8; u++) begin
      enabled[u] = 1'b1; qm[u] = 4; nprb[u] = (u == 7) ? 4 : 3; q_ri[u] = 5 + u; q_ack[u] = u;
    end
    run_case("eight 16QAM users", 0, 4000);
    clear_users();
    enabled[5] = 1'b1; qm[5] = 6; nprb[5] = 21; q_ri[5] = 16; q_ack[5] = 16;
    run_case("64QAM 21 PRBs", 0, 4000);
    clear_users();
    enabled[0] = 1'b1; qm[0] = 2; nprb[0] = 25; q_ri[0] = 30;
    run_case("QPSK 25 PRBs", 0, 4000);

    if (errors == 0) begin
      $display("PASS rdm_row_reader_tb LANES=%0d", LANES);
    end else begin
      $display("FAIL rdm_row_reader_tb LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
