// Unit test of bit collection, lane crossbar and decoder port on the real bank
// wrappers, against a reference walk of the circular buffer
module rdm_bit_collect_tb;

  parameter int LANES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Active set
  typedef struct {
    bit en;
    int qm;
    int nprb;
    int rv;
    int q_ri;
    int k_plus;
    int k_minus;
    int c;
    int c_minus;
    int f;
  } user_t;

  user_t users [8];

  logic [7:0]   cfg_en;
  logic [23:0]  cfg_qm;
  logic [39:0]  cfg_nprb;
  logic [15:0]  cfg_rv;
  logic [87:0]  cfg_q_ri;
  logic [103:0] cfg_k_plus;
  logic [103:0] cfg_k_minus;
  logic [23:0]  cfg_c;
  logic [23:0]  cfg_c_minus;
  logic [47:0]  cfg_f;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      cfg_en[u] = users[u].en;
      cfg_qm[u*3 +: 3] = 3'(users[u].qm);
      cfg_nprb[u*5 +: 5] = 5'(users[u].nprb);
      cfg_rv[u*2 +: 2] = 2'(users[u].rv);
      cfg_q_ri[u*11 +: 11] = 11'(users[u].q_ri);
      cfg_k_plus[u*13 +: 13] = 13'(users[u].k_plus);
      cfg_k_minus[u*13 +: 13] = 13'(users[u].k_minus);
      cfg_c[u*3 +: 3] = 3'(users[u].c);
      cfg_c_minus[u*3 +: 3] = 3'(users[u].c_minus);
      cfg_f[u*6 +: 6] = 6'(users[u].f);
    end
  end

  // Units under test
  logic               dp_valid = 1'b0;
  logic               dp_ready;
  logic [LANES*5-1:0] dp_llr = '0;
  logic [3:0]         dp_count = '0;
  logic [2:0]         dp_user = '0;
  logic               dp_last = 1'b0;
  logic               abandon = 1'b0;
  logic               publish = 1'b0;
  logic               dec_release = 1'b0;
  logic               dec_rd_en = 1'b0;
  logic [9:0]         dec_rd_addr = '0;
  logic [59:0]        dec_rd_sys;
  logic [59:0]        dec_rd_par1;
  logic [59:0]        dec_rd_par2;
  logic               bank_free;
  logic               bank_wait_release;
  logic               collect_done;
  logic               dec_ready;

  logic               wr_valid;
  logic               wr_ready;
  logic [LANES-1:0]   wr_lane_valid;
  logic [LANES-1:0]   wr_lane_chan;
  logic [LANES-1:0]   wr_lane_piece;
  logic [LANES*4-1:0] wr_lane_slot;
  logic [LANES*5-1:0] wr_lane_llr;
  logic               wr_parity;
  logic [39:0]        wr_word;
  logic [3:0]         wr_repeat;
  logic [1:0]         wr_close;
  logic               wr_flush;
  logic               wr_last;

  logic [5:0]         xbar_req;
  logic [5:0]         xbar_we;
  logic [6*9-1:0]     xbar_addr;
  logic [3*60-1:0]    bank_wdata;
  logic [3*60-1:0]    bank_wmask;
  logic [5:0]         bank_req;
  logic [5:0]         bank_we;
  logic [6*9-1:0]     bank_addr;
  logic [6*60-1:0]    bank_rdata;

  rdm_bit_collect #(
    .LANES (LANES)
  ) u_collect (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_en        (cfg_en),
    .cfg_qm        (cfg_qm),
    .cfg_nprb      (cfg_nprb),
    .cfg_rv        (cfg_rv),
    .cfg_q_ri      (cfg_q_ri),
    .cfg_k_plus    (cfg_k_plus),
    .cfg_k_minus   (cfg_k_minus),
    .cfg_c         (cfg_c),
    .cfg_c_minus   (cfg_c_minus),
    .cfg_f         (cfg_f),
    .abandon       (abandon),
    .dp_valid      (dp_valid),
    .dp_ready      (dp_ready),
    .dp_llr        (dp_llr),
    .dp_count      (dp_count),
    .dp_user       (dp_user),
    .dp_last       (dp_last),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_lane_valid (wr_lane_valid),
    .wr_lane_chan  (wr_lane_chan),
    .wr_lane_piece (wr_lane_piece),
    .wr_lane_slot  (wr_lane_slot),
    .wr_lane_llr   (wr_lane_llr),
    .wr_parity     (wr_parity),
    .wr_word       (wr_word),
    .wr_repeat     (wr_repeat),
    .wr_close      (wr_close),
    .wr_flush      (wr_flush),
    .wr_last       (wr_last)
  );

  rdm_lane_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_lane_valid     (wr_lane_valid),
    .wr_lane_chan      (wr_lane_chan),
    .wr_lane_piece     (wr_lane_piece),
    .wr_lane_slot      (wr_lane_slot),
    .wr_lane_llr       (wr_lane_llr),
    .wr_parity         (wr_parity),
    .wr_word           (wr_word),
    .wr_repeat         (wr_repeat),
    .wr_close          (wr_close),
    .wr_flush          (wr_flush),
    .wr_last           (wr_last),
    .publish           (publish),
    .abandon           (abandon),
    .dec_release       (dec_release),
    .bank_free         (bank_free),
    .bank_wait_release (bank_wait_release),
    .collect_done      (collect_done),
    .dec_ready         (dec_ready),
    .bank_rdata        (bank_rdata),
    .bank_req          (xbar_req),
    .bank_we           (xbar_we),
    .bank_addr         (xbar_addr),
    .bank_wdata        (bank_wdata),
    .bank_wmask        (bank_wmask)
  );

  rdm_dec_port u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .dec_rd_en   (dec_rd_en),
    .dec_rd_addr (dec_rd_addr),
    .dec_rd_sys  (dec_rd_sys),
    .dec_rd_par1 (dec_rd_par1),
    .dec_rd_par2 (dec_rd_par2),
    .dec_ready   (dec_ready),
    .xbar_req    (xbar_req),
    .xbar_we     (xbar_we),
    .xbar_addr   (xbar_addr),
    .bank_rdata  (bank_rdata),
    .bank_req    (bank_req),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr)
  );

  for (genvar k = 0; k < 6; k++) begin : g_bank
    rdm_sram_512x64 u_bank (
      .clk       (clk),
      .test_mode (1'b0),
      .req       (bank_req[k]),
      .we        (bank_we[k]),
      .addr      (bank_addr[k*9 +: 9]),
      .wdata     (bank_wdata[(k/2)*60 +: 60]),
      .wmask     (bank_wmask[(k/2)*60 +: 60]),
      .rdata     (bank_rdata[k*60 +: 60])
    );
  end

  // Bank accesses: never two on one bank from different sources, and no
  // crossbar access while the decoder owns the banks
  always @(posedge clk) begin
    if (rst_n && dec_ready && xbar_req != 6'd0) begin
      $display("FAIL crossbar request while the decoder owns the banks, cycle %0d", cycle);
      errors++;
    end
  end

  // Reference walk
  const int columns [32] = '{0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
                             1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31};

  int llrs [8][$];
  int expected [3][1024][12];
  int total_llrs;

  function automatic int saturate(input int value);
    return value > 15 ? 15 : value < -15 ? -15 : value;
  endfunction

  function automatic void reference();
    int next_base;
    next_base = 0;
    total_llrs = 0;
    for (int st = 0; st < 3; st++)
      for (int w = 0; w < 1024; w++)
        for (int s = 0; s < 12; s++)
          expected[st][w][s] = 0;
    for (int u = 0; u < 8; u++) begin
      int data_symbols;
      int index;
      if (!users[u].en) continue;
      data_symbols = 144 * users[u].nprb - users[u].q_ri;
      index = 0;
      for (int r = 0; r < users[u].c; r++) begin
        int size, rows, kpi, dummy, ncb, k0, share, filler, m, taken;
        size = r < users[u].c_minus ? users[u].k_minus : users[u].k_plus;
        rows = (size + 4 + 31) / 32;
        kpi = 32 * rows;
        dummy = kpi - size - 4;
        ncb = 3 * kpi;
        k0 = rows * (24 * users[u].rv + 2);
        if (r <= users[u].c - data_symbols % users[u].c - 1) share = users[u].qm * (data_symbols / users[u].c);
        else share = users[u].qm * ((data_symbols + users[u].c - 1) / users[u].c);
        filler = r == 0 ? users[u].f : 0;
        m = 0;
        taken = 0;
        while (taken < share) begin
          int k, st, j, n, offset, word, slot;
          k = (k0 + m) % ncb;
          m++;
          if (k < kpi) begin
            st = 0;
            j = k;
            n = 32 * (j % rows) + columns[j / rows];
          end else begin
            j = (k - kpi) / 2;
            if ((k - kpi) % 2 == 0) begin
              st = 1;
              n = 32 * (j % rows) + columns[j / rows];
            end else begin
              st = 2;
              n = (columns[j / rows] + 32 * (j % rows) + 1) % kpi;
            end
          end
          if (n < dummy || (st < 2 && n < dummy + filler)) continue;
          offset = (n % 32) * rows + n / 32;
          word = next_base + offset / 12;
          slot = offset % 12;
          expected[st][word][slot] = saturate(expected[st][word][slot] + llrs[u][index]);
          index++;
          taken++;
        end
        next_base += (kpi + 11) / 12;
      end
      if (index != llrs[u].size()) begin
        $display("FAIL reference used %0d of %0d LLRs of user %0d", index, llrs[u].size(), u);
        errors++;
      end
      total_llrs += index;
    end
  endfunction

  function automatic void make_llrs();
    for (int u = 0; u < 8; u++) begin
      llrs[u].delete();
      if (users[u].en) begin
        for (int i = 0; i < users[u].qm * (144 * users[u].nprb - users[u].q_ri); i++) begin
          llrs[u].push_back($urandom_range(0, 30) - 15);
        end
      end
    end
  endfunction

  function automatic void no_users();
    for (int u = 0; u < 8; u++) begin
      users[u] = '{en: 0, qm: 2, nprb: 1, rv: 0, q_ri: 0, k_plus: 40, k_minus: 40, c: 1, c_minus: 0, f: 0};
    end
  endfunction

  // Row reader stand-in: groups of the enabled users in order
  int last_accept;
  int done_cycle = -1;

  always @(negedge clk) begin
    if (collect_done) begin
      done_cycle = cycle;
    end
  end

  task automatic send_groups(input bit full, input bit gaps, input int stop_after, input int deadline = 0);
    int sent;
    sent = 0;
    for (int u = 0; u < 8; u++) begin
      int index;
      if (!users[u].en) continue;
      index = 0;
      while (index < llrs[u].size()) begin
        int n;
        n = full ? LANES : $urandom_range(1, LANES);
        if (n > llrs[u].size() - index) n = llrs[u].size() - index;
        dp_valid = 1'b1;
        dp_user = 3'(u);
        dp_count = 4'(n);
        dp_last = index + n == llrs[u].size();
        for (int i = 0; i < LANES; i++) begin
          dp_llr[i*5 +: 5] = i < n ? 5'(llrs[u][index+i]) : 5'd0;
        end
        while (!dp_ready && (deadline == 0 || cycle < deadline)) @(negedge clk);
        if (deadline != 0 && cycle >= deadline) begin
          dp_valid = 1'b0;
          return;
        end
        @(negedge clk);
        last_accept = cycle;
        index += n;
        sent++;
        dp_valid = 1'b0;
        if (stop_after != 0 && sent == stop_after) return;
        if (gaps && $urandom_range(0, 3) == 0) @(negedge clk);
      end
    end
  endtask

  // Decoder stand-in: reads every word, one a cycle, and checks the data
  // three edges after the address was sampled
  task automatic read_back(input string name);
    int pending_addr [$];
    int mismatches;
    mismatches = 0;
    for (int a = 0; a < 1024 + 3; a++) begin
      if (a < 1024) begin
        dec_rd_en = 1'b1;
        dec_rd_addr = 10'(a);
        pending_addr.push_back(a);
      end else begin
        dec_rd_en = 1'b0;
        pending_addr.push_back(-1);
      end
      @(negedge clk);
      if (pending_addr.size() == 4) begin
        int w;
        w = pending_addr.pop_front();
        if (w >= 0) begin
          for (int s = 0; s < 12; s++) begin
            if (dec_rd_sys[s*5 +: 5] !== 5'(expected[0][w][s])
                || dec_rd_par1[s*5 +: 5] !== 5'(expected[1][w][s])
                || dec_rd_par2[s*5 +: 5] !== 5'(expected[2][w][s])) begin
              if (mismatches < 8) begin
                $display("FAIL %s word %0d slot %0d: %0d %0d %0d, expected %0d %0d %0d", name, w, s,
                         $signed(dec_rd_sys[s*5 +: 5]), $signed(dec_rd_par1[s*5 +: 5]),
                         $signed(dec_rd_par2[s*5 +: 5]),
                         expected[0][w][s], expected[1][w][s], expected[2][w][s]);
              end
              mismatches++;
            end
          end
        end
      end
    end
    dec_rd_en = 1'b0;
    if (mismatches != 0) begin
      $display("FAIL %s: %0d slots differ", name, mismatches);
      errors++;
    end
  endtask

  // Clear: every address of all six banks written with zeros, once, with
  // the banks free right after the last
  task automatic check_clear(input string name);
    int writes [6][512];
    int span;
    for (int k = 0; k < 6; k++)
      for (int a = 0; a < 512; a++)
        writes[k][a] = 0;
    span = 0;
    while (!bank_free) begin
      for (int k = 0; k < 6; k++) begin
        if (bank_req[k]) begin
          if (!bank_we[k] || bank_wmask[(k/2)*60 +: 60] != '1 || bank_wdata[(k/2)*60 +: 60] != '0) begin
            $display("FAIL %s clear: bank %0d request is not a zero write", name, k);
            errors++;
          end
          writes[k][bank_addr[k*9 +: 9]]++;
        end
      end
      if (dec_ready) begin
        $display("FAIL %s clear: dec_ready high", name);
        errors++;
      end
      span++;
      @(negedge clk);
    end
    for (int k = 0; k < 6; k++)
      for (int a = 0; a < 512; a++)
        if (writes[k][a] != 1) begin
          $display("FAIL %s clear: bank %0d address %0d written %0d times", name, k, a, writes[k][a]);
          errors++;
          return;
        end
    if (span < 512 || span > 514) begin
      $display("FAIL %s clear took %0d cycles", name, span);
      errors++;
    end
  endtask

  task automatic release_banks();
    dec_release = 1'b1;
    @(negedge clk);
    dec_release = 1'b0;
    if (dec_ready) begin
      $display("FAIL dec_ready still high after the release");
      errors++;
    end
    check_clear("release");
  endtask

  // One subframe: wait for clear banks, stream, publish, read back
  task automatic run_case(input string name, input bit full, input bit gaps, output int cycles);
    int start;
    make_llrs();
    reference();
    while (!bank_free) @(negedge clk);
    start = cycle;
    done_cycle = -1;
    send_groups(full, gaps, 0);
    while (done_cycle < 0) @(negedge clk);
    cycles = done_cycle - start;
    $display("CASE %s: %0d LLRs, %0d cycles, %0d after the last group", name, total_llrs, cycles,
             done_cycle - last_accept);
    bound(name, cycles, 8200);
    @(negedge clk);
    publish = 1'b1;
    @(negedge clk);
    publish = 1'b0;
    @(negedge clk);
    if (!dec_ready || !bank_wait_release) begin
      $display("FAIL %s: banks not handed over", name);
      errors++;
    end
    read_back(name);
  endtask

  // A subframe that may outlast the symbol period: once collected in full and read back, then
  // again with the abandon that the next subframe's first beat brings 8,200 cycles after the
  // first group, counted like the bounds below. Either it was still collecting then, and the
  // banks are cleared without a hand-over, or it had finished and is handed over as usual.
  task automatic overrun_case(input string name, output int cycles);
    int start;
    int deadline;
    make_llrs();
    reference();
    while (!bank_free) @(negedge clk);
    start = cycle;
    done_cycle = -1;
    send_groups(1, 0, 0);
    while (done_cycle < 0) @(negedge clk);
    cycles = done_cycle - start;
    $display("CASE %s: %0d LLRs, %0d cycles, %0d after the last group", name, total_llrs, cycles,
             done_cycle - last_accept);
    @(negedge clk);
    publish = 1'b1;
    @(negedge clk);
    publish = 1'b0;
    @(negedge clk);
    read_back(name);
    release_banks();

    while (!bank_free) @(negedge clk);
    done_cycle = -1;
    deadline = cycle + 8200;
    send_groups(1, 0, 0, deadline);
    while (done_cycle < 0 && cycle < deadline) @(negedge clk);
    if (done_cycle >= 0) begin
      $display("CASE %s: collected within one symbol period, handed over", name);
      @(negedge clk);
      publish = 1'b1;
      @(negedge clk);
      publish = 1'b0;
      @(negedge clk);
      read_back(name);
      release_banks();
      return;
    end
    abandon = 1'b1;
    @(negedge clk);
    abandon = 1'b0;
    repeat (3) @(negedge clk);
    if (bank_free || bank_wait_release || dec_ready) begin
      $display("FAIL %s: banks free or handed over right after the abandon", name);
      errors++;
    end
    while (!bank_free) begin
      if (dec_ready || collect_done) begin
        $display("FAIL %s: collection went on after the abandon", name);
        errors++;
      end
      @(negedge clk);
    end
    $display("CASE %s: still collecting 8,200 cycles after the first group, abandoned and cleared", name);
  endtask

  // Collection bounds, counted here from the first group handed over
  int misses = 0;

  task automatic bound(input string name, input int cycles, input int limit);
    if (cycles > limit) begin
      $display("MISS %s: %0d cycles, over %0d", name, cycles, limit);
      misses++;
    end
  endtask

  int cycles;
  int workload_cycles;
  int repetition_cycles;
  int smallest_cycles;

  initial begin
    no_users();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Clear after reset: 512 cycles of writes before the banks are free
    check_clear("reset");

    // K = 40 with filler, 16QAM
    no_users();
    users[0] = '{en: 1, qm: 4, nprb: 2, rv: 0, q_ri: 0, k_plus: 40, k_minus: 40, c: 1, c_minus: 0, f: 20};
    run_case("k40_filler", 0, 1, cycles);
    release_banks();

    // Workload: 16QAM, 25 PRBs, two blocks of K = 3072
    no_users();
    users[0] = '{en: 1, qm: 4, nprb: 25, rv: 0, q_ri: 0, k_plus: 3072, k_minus: 3072, c: 2, c_minus: 0, f: 0};
    run_case("workload", 1, 0, workload_cycles);
    release_banks();

    // K = 168, 14,400 LLRs, 25 passes
    no_users();
    users[0] = '{en: 1, qm: 4, nprb: 25, rv: 0, q_ri: 0, k_plus: 168, k_minus: 168, c: 1, c_minus: 0, f: 0};
    run_case("k168_repetition", 1, 0, repetition_cycles);
    release_banks();

    // K = 4032, rv 0, no filler: groups touching four words
    no_users();
    users[0] = '{en: 1, qm: 2, nprb: 10, rv: 0, q_ri: 0, k_plus: 4032, k_minus: 4032, c: 1, c_minus: 0, f: 0};
    run_case("k4032_rv0", 1, 0, cycles);
    release_banks();

    // Redundancy versions 1 to 3 and R mod 12 from 1 to 6
    no_users();
    users[0] = '{en: 1, qm: 2, nprb: 3, rv: 1, q_ri: 0, k_plus: 384, k_minus: 384, c: 1, c_minus: 0, f: 0};
    users[1] = '{en: 1, qm: 4, nprb: 2, rv: 2, q_ri: 5, k_plus: 416, k_minus: 416, c: 1, c_minus: 0, f: 0};
    users[2] = '{en: 1, qm: 6, nprb: 1, rv: 3, q_ri: 0, k_plus: 448, k_minus: 448, c: 1, c_minus: 0, f: 8};
    users[4] = '{en: 1, qm: 2, nprb: 4, rv: 1, q_ri: 12, k_plus: 480, k_minus: 480, c: 1, c_minus: 0, f: 0};
    users[5] = '{en: 1, qm: 4, nprb: 1, rv: 2, q_ri: 0, k_plus: 512, k_minus: 512, c: 1, c_minus: 0, f: 0};
    users[7] = '{en: 1, qm: 2, nprb: 3, rv: 3, q_ri: 3, k_plus: 544, k_minus: 544, c: 1, c_minus: 0, f: 16};
    run_case("rv_and_rows", 0, 1, cycles);
    release_banks();

    // Several users and blocks, c_minus blocks first, filler in block 0
    no_users();
    users[1] = '{en: 1, qm: 2, nprb: 6, rv: 2, q_ri: 7, k_plus: 704, k_minus: 672, c: 3, c_minus: 1, f: 24};
    users[3] = '{en: 1, qm: 6, nprb: 4, rv: 0, q_ri: 0, k_plus: 1024, k_minus: 992, c: 4, c_minus: 2, f: 32};
    users[6] = '{en: 1, qm: 4, nprb: 2, rv: 3, q_ri: 9, k_plus: 56, k_minus: 48, c: 2, c_minus: 1, f: 44};
    run_case("users_and_blocks", 0, 1, cycles);
    release_banks();

    // Four K = 40 blocks with the most LLRs the store holds, 34 passes each. No LTE transport
    // format gives this, and its repetition passes outlast a symbol period: collected in full it
    // still matches the reference, and abandoned where the next subframe would start, the banks
    // are cleared for the case after it.
    no_users();
    users[0] = '{en: 1, qm: 6, nprb: 21, rv: 2, q_ri: 0, k_plus: 40, k_minus: 40, c: 4, c_minus: 0, f: 0};
    overrun_case("k40_most_llrs", smallest_cycles);

    // Largest block and the smallest with the most filler
    no_users();
    users[0] = '{en: 1, qm: 6, nprb: 10, rv: 1, q_ri: 0, k_plus: 6144, k_minus: 6144, c: 1, c_minus: 0, f: 0};
    users[2] = '{en: 1, qm: 2, nprb: 1, rv: 0, q_ri: 0, k_plus: 40, k_minus: 40, c: 1, c_minus: 0, f: 39};
    run_case("k6144_and_k40", 0, 0, cycles);

    // Abandon while the decoder holds the banks: nothing changes
    abandon = 1'b1;
    @(negedge clk);
    abandon = 1'b0;
    repeat (3) @(negedge clk);
    if (!dec_ready || !bank_wait_release || bank_free) begin
      $display("FAIL abandon took the banks from the decoder");
      errors++;
    end
    read_back("after_abandon");

    // Abandon during a clear and while the banks are free: no effect
    dec_release = 1'b1;
    @(negedge clk);
    dec_release = 1'b0;
    repeat (100) @(negedge clk);
    abandon = 1'b1;
    @(negedge clk);
    abandon = 1'b0;
    while (!bank_free) @(negedge clk);
    repeat (5) @(negedge clk);
    abandon = 1'b1;
    @(negedge clk);
    abandon = 1'b0;
    repeat (5) @(negedge clk);
    if (!bank_free) begin
      $display("FAIL abandon took free banks");
      errors++;
    end
    no_users();
    users[4] = '{en: 1, qm: 4, nprb: 3, rv: 3, q_ri: 2, k_plus: 200, k_minus: 200, c: 1, c_minus: 0, f: 0};
    run_case("after_idle_abandons", 0, 1, cycles);
    release_banks();

    // Abandon in the middle of a collection: banks cleared, next one clean
    no_users();
    users[0] = '{en: 1, qm: 4, nprb: 25, rv: 0, q_ri: 0, k_plus: 3072, k_minus: 3072, c: 2, c_minus: 0, f: 0};
    make_llrs();
    while (!bank_free) @(negedge clk);
    send_groups(1, 0, 300);
    repeat (5) @(negedge clk);
    abandon = 1'b1;
    @(negedge clk);
    abandon = 1'b0;
    if (bank_free) begin
      $display("FAIL banks free without a clear after the abandon");
      errors++;
    end
    no_users();
    users[5] = '{en: 1, qm: 2, nprb: 2, rv: 1, q_ri: 0, k_plus: 120, k_minus: 120, c: 1, c_minus: 0, f: 0};
    run_case("after_abandon_clear", 0, 1, cycles);
    release_banks();

    $display("FIGURE workload_cycles %0d", workload_cycles);
    $display("FIGURE k168_cycles %0d", repetition_cycles);
    $display("FIGURE k40_most_llrs_cycles %0d", smallest_cycles);
    bound("workload", workload_cycles, 2600);
    bound("k168_repetition", repetition_cycles, 2600);
    if (errors == 0 && misses == 0) begin
      $display("PASS rdm_bit_collect_tb");
    end else begin
      $display("FAIL rdm_bit_collect_tb: %0d errors, %0d bounds missed", errors, misses);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL rdm_bit_collect_tb: time-out");
    $finish;
  end

endmodule
