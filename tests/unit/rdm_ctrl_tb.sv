// Unit test of the control unit: commit check against a reference, store
// bases, pending and active sets, and subframe sequencing
module rdm_ctrl_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic [8:0]   hold_cell_id = '0;
  logic [3:0]   hold_subframe = '0;
  logic [7:0]   hold_user_en = '0;
  logic [39:0]  hold_nprb = '0;
  logic [15:0]  hold_mod = '0;
  logic [15:0]  hold_rv = '0;
  logic [127:0] hold_rnti = '0;
  logic [87:0]  hold_q_ack = '0;
  logic [15:0]  hold_ack_kind = '0;
  logic [87:0]  hold_q_ri = '0;
  logic [15:0]  hold_ri_kind = '0;
  logic [103:0] hold_k_plus = '0;
  logic [23:0]  hold_c = '0;
  logic [23:0]  hold_c_minus = '0;
  logic [103:0] hold_k_minus = '0;
  logic [47:0]  hold_f = '0;
  logic         check_start = 1'b0;
  logic         check_done;
  logic         check_ok;
  logic         commit_move = 1'b0;

  logic         cfg_valid;
  logic [8:0]   cfg_cell_id;
  logic [3:0]   cfg_subframe;
  logic [7:0]   cfg_en;
  logic [23:0]  cfg_qm;
  logic [39:0]  cfg_nprb;
  logic [15:0]  cfg_rv;
  logic [127:0] cfg_rnti;
  logic [87:0]  cfg_q_ack;
  logic [15:0]  cfg_ack_kind;
  logic [87:0]  cfg_q_ri;
  logic [15:0]  cfg_ri_kind;
  logic [103:0] cfg_k_plus;
  logic [103:0] cfg_k_minus;
  logic [23:0]  cfg_c;
  logic [23:0]  cfg_c_minus;
  logic [47:0]  cfg_f;
  logic [87:0]  cfg_store_base;

  logic         sf_start = 1'b0;
  logic         sym10_done = 1'b0;
  logic         input_done = 1'b0;
  logic         sf_failed = 1'b0;
  logic         ev_drop = 1'b0;
  logic         uci_start;
  logic         data_start;
  logic         uci_pass_done = 1'b0;
  logic         data_pass_done = 1'b0;
  logic         abandon;
  logic         bank_free = 1'b1;
  logic         bank_wait_release = 1'b0;
  logic         collect_done = 1'b0;
  logic         publish;
  logic [4:0]   sf_events;

  int           errors = 0;
  int           accepted = 0;
  int           refused = 0;
  logic [4:0]   events_seen = '0;
  int           publishes = 0;
  int           abandons = 0;

  rdm_ctrl dut (.*, .scan_en(1'b0));

  always #5 clk = ~clk;

  always @(posedge clk) begin
    events_seen <= events_seen | sf_events;
    if (publish) publishes++;
    if (abandon) abandons++;
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic fail(input string what);
    $display("FAIL %s at %0t", what, $time);
    errors++;
  endtask

  // per-user configuration in the format of the registers
  typedef struct {
    bit       en;
    int       nprb;
    int       mod;
    int       q_ack;
    int       q_ri;
    int       c;
    int       c_minus;
    int       k_plus;
    int       k_minus;
    int       f;
  } user_t;

  user_t users [8];

  function automatic int words_of_block(input int k);
    int rows = (k + 4 + 31) / 32;
    return (32 * rows + 11) / 12;
  endfunction

  // reference commit check
  function automatic bit reference_check(output int base [8]);
    int store = 0;
    int stream = 0;
    bit ok = 1'b1;
    for (int u = 0; u < 8; u++) begin
      base[u] = 0;
      if (!users[u].en) continue;
      if (users[u].mod == 0 || users[u].nprb == 0 || users[u].nprb > 25) ok = 1'b0;
      if (users[u].c == 0 || users[u].c > 4 || users[u].c_minus > users[u].c) ok = 1'b0;
      if (users[u].q_ack > 48 * users[u].nprb || users[u].q_ri > 48 * users[u].nprb) ok = 1'b0;
      if (144 * users[u].nprb - users[u].q_ri < users[u].c) ok = 1'b0;
      if (ok) begin
        for (int r = 0; r < users[u].c; r++) begin
          int k = (r < users[u].c_minus) ? users[u].k_minus : users[u].k_plus;
          if (k < 40 || k > 6144 || k % 8 != 0) ok = 1'b0;
          if (r == 0 && users[u].f >= k) ok = 1'b0;
          stream += words_of_block(k);
        end
      end
      base[u] = store;
      store += 24 * users[u].nprb * users[u].mod;
    end
    if (store > 1536 || stream > 1024) ok = 1'b0;
    return ok;
  endfunction

  task automatic load_hold();
    hold_user_en = '0;
    for (int u = 0; u < 8; u++) begin
      hold_user_en[u] = users[u].en;
      hold_nprb[u*5 +: 5] = 5'(users[u].nprb);
      hold_mod[u*2 +: 2] = 2'(users[u].mod);
      hold_q_ack[u*11 +: 11] = 11'(users[u].q_ack);
      hold_q_ri[u*11 +: 11] = 11'(users[u].q_ri);
      hold_c[u*3 +: 3] = 3'(users[u].c);
      hold_c_minus[u*3 +: 3] = 3'(users[u].c_minus);
      hold_k_plus[u*13 +: 13] = 13'(users[u].k_plus);
      hold_k_minus[u*13 +: 13] = 13'(users[u].k_minus);
      hold_f[u*6 +: 6] = 6'(users[u].f);
    end
  endtask

  // run the check, then commit the set if it passed
  task automatic run_check(input string what, output bit ok);
    int base [8];
    bit expected;
    int cycles = 0;
    expected = reference_check(base);
    load_hold();
    check_start = 1'b1;
    step();
    check_start = 1'b0;
    while (!check_done && cycles < 100) begin
      step();
      cycles++;
    end
    if (!check_done) fail({what, ": no check_done"});
    if (cycles > 40) fail({what, ": check too slow"});
    ok = check_ok;
    if (check_ok !== expected) begin
      $display("FAIL %s: check_ok %b, expected %b", what, check_ok, expected);
      errors++;
    end
    if (check_ok) accepted++;
    else refused++;
    step();
    if (check_done) fail({what, ": check_done held"});
    if (check_ok) begin
      commit_move = 1'b1;
      step();
      commit_move = 1'b0;
      sf_start = 1'b1;
      step();
      sf_start = 1'b0;
      if (cfg_valid !== 1'b1) fail({what, ": cfg_valid"});
      for (int u = 0; u < 8; u++) begin
        if (cfg_store_base[u*11 +: 11] !== 11'(base[u])) begin
          $display("FAIL %s: store base %0d is %0d, expected %0d", what, u, cfg_store_base[u*11 +: 11], base[u]);
          errors++;
        end
        if (cfg_en[u] !== users[u].en || cfg_nprb[u*5 +: 5] !== 5'(users[u].nprb)
            || cfg_qm[u*3 +: 3] !== 3'(2 * users[u].mod) || cfg_k_minus[u*13 +: 13] !== 13'(users[u].k_minus)
            || cfg_f[u*6 +: 6] !== 6'(users[u].f))
          fail({what, ": active set"});
      end
    end
  endtask

  function automatic void clear_users();
    for (int u = 0; u < 8; u++) begin
      users[u] = '{en: 1'b0, nprb: 0, mod: 0, q_ack: 0, q_ri: 0, c: 0, c_minus: 0, k_plus: 0, k_minus: 0, f: 0};
    end
  endfunction

  function automatic void good_user(input int u);
    users[u] = '{en: 1'b1, nprb: 3, mod: 2, q_ack: 4, q_ri: 6, c: 1, c_minus: 0, k_plus: 1024, k_minus: 0, f: 0};
  endfunction

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    step();
    signal = 1'b0;
  endtask

  initial begin
    bit ok;
    bit [1:0] mode;

    step(2);
    rst_n = 1'b1;
    step();
    if (cfg_valid !== 1'b0) fail("cfg_valid after reset");

    // capacity examples
    clear_users();
    users[0] = '{en: 1'b1, nprb: 25, mod: 2, q_ack: 0, q_ri: 0, c: 2, c_minus: 0, k_plus: 3072, k_minus: 0, f: 0};
    run_check("16QAM 25 PRB two blocks of 3072", ok);
    if (!ok) fail("example 1 refused");
    clear_users();
    users[2] = '{en: 1'b1, nprb: 21, mod: 3, q_ack: 0, q_ri: 0, c: 2, c_minus: 1, k_plus: 6144, k_minus: 4032, f: 0};
    run_check("64QAM 21 PRB 6144 and 4032", ok);
    if (!ok) fail("example 2 refused");
    clear_users();
    users[0] = '{en: 1'b1, nprb: 25, mod: 3, q_ack: 0, q_ri: 0, c: 1, c_minus: 0, k_plus: 40, k_minus: 0, f: 0};
    run_check("64QAM 25 PRB over the store", ok);
    if (ok) fail("example 3 accepted");
    clear_users();
    users[5] = '{en: 1'b1, nprb: 25, mod: 2, q_ack: 0, q_ri: 0, c: 3, c_minus: 0, k_plus: 4928, k_minus: 0, f: 0};
    run_check("three blocks of 4928", ok);
    if (ok) fail("example 4 accepted");

    // eight users filling the stores exactly
    clear_users();
    for (int u = 0; u < 8; u++) users[u] = '{en: 1'b1, nprb: 8, mod: 1, q_ack: 0, q_ri: 0, c: 4, c_minus: 2, k_plus: 352, k_minus: 344, f: 8};
    run_check("eight users", ok);
    users[7].nprb = 9;
    users[7].mod = 1;
    run_check("eight users, one over", ok);

    // every refusal rule on user 3 of an otherwise good set
    for (int rule = 0; rule < 22; rule++) begin
      clear_users();
      good_user(0);
      good_user(3);
      good_user(6);
      case (rule)
        0: users[3].mod = 0;
        1: users[3].nprb = 0;
        2: users[3].nprb = 26;
        3: users[3].nprb = 31;
        4: users[3].c = 0;
        5: users[3].c = 5;
        6: begin users[3].c = 2; users[3].c_minus = 3; users[3].k_minus = 1024; end
        7: users[3].k_plus = 32;
        8: users[3].k_plus = 6152;
        9: users[3].k_plus = 1028;
        10: begin users[3].c = 2; users[3].c_minus = 1; users[3].k_minus = 36; end
        11: users[3].f = 40;
        12: begin users[3].k_plus = 48; users[3].f = 48; end
        13: users[3].q_ack = 145;
        14: users[3].q_ri = 145;
        15: begin users[3].q_ack = 144; users[3].q_ri = 144; end
        16: begin users[3].c = 2; users[3].c_minus = 1; users[3].k_minus = 6144; users[3].k_plus = 36; end
        17: begin users[3].c = 3; users[3].c_minus = 1; users[3].k_minus = 40; users[3].k_plus = 8000; end
        18: begin users[3].k_plus = 40; users[3].f = 39; end
        19: begin users[3].en = 1'b0; users[3].mod = 0; users[3].nprb = 31; end
        20: begin users[3].c = 4; users[3].c_minus = 4; users[3].k_minus = 6144; users[3].k_plus = 1; end
        default: begin users[3].c = 2; users[3].c_minus = 2; users[3].k_minus = 40; users[3].k_plus = 9; users[3].f = 0; end
      endcase
      run_check($sformatf("rule %0d", rule), ok);
    end

    // the last user's later blocks are checked too
    clear_users();
    good_user(7);
    users[7].c = 4;
    users[7].c_minus = 3;
    users[7].k_minus = 1024;
    users[7].k_plus = 36;
    run_check("user 7, bad K in block 3", ok);
    if (ok) fail("bad K in the last block accepted");
    clear_users();
    good_user(0);
    users[0].c = 1;
    users[0].k_plus = 6144;
    good_user(7);
    users[7].c = 4;
    users[7].c_minus = 0;
    users[7].k_plus = 1536;
    run_check("user 7, streams full in block 3", ok);
    if (ok) fail("stream overflow in the last block accepted");

    // random sets
    for (int trial = 0; trial < 400; trial++) begin
      clear_users();
      for (int u = 0; u < 8; u++) begin
        mode = (u == trial % 8 && trial % 3 == 0) ? 2'd0 : 2'd1;
        users[u].en = $urandom_range(0, 2) == 0;
        users[u].nprb = (mode == 0) ? $urandom_range(0, 31) : $urandom_range(1, 8);
        users[u].mod = (mode == 0) ? $urandom_range(0, 3) : $urandom_range(1, 3);
        users[u].c = (mode == 0) ? $urandom_range(0, 7) : $urandom_range(1, 4);
        users[u].c_minus = (mode == 0) ? $urandom_range(0, 7) : $urandom_range(0, users[u].c);
        users[u].k_plus = (mode == 0) ? $urandom_range(0, 8191) : 8 * $urandom_range(5, 200);
        users[u].k_minus = (mode == 0) ? $urandom_range(0, 8191) : users[u].k_plus - 8 * $urandom_range(0, 2);
        users[u].f = $urandom_range(0, (mode == 0) ? 63 : 24);
        users[u].q_ack = $urandom_range(0, (mode == 0) ? 2047 : 48 * users[u].nprb);
        users[u].q_ri = $urandom_range(0, (mode == 0) ? 2047 : 48 * users[u].nprb);
      end
      run_check($sformatf("random %0d", trial), ok);
    end
    $display("check: %0d accepted, %0d refused", accepted, refused);
    if (accepted < 50 || refused < 50) fail("random sets too one-sided");

    // a restart cancels a check in progress
    clear_users();
    for (int u = 0; u < 8; u++) users[u] = '{en: 1'b1, nprb: 30, mod: 1, q_ack: 0, q_ri: 0, c: 4, c_minus: 0, k_plus: 40, k_minus: 0, f: 0};
    load_hold();
    check_start = 1'b1;
    step();
    check_start = 1'b0;
    step(3);
    clear_users();
    good_user(1);
    run_check("restart", ok);
    if (!ok) fail("restarted check refused");

    // a commit and a first beat in one cycle: the old pending set goes active
    clear_users();
    good_user(0);
    run_check("before same-cycle move", ok);
    clear_users();
    good_user(4);
    load_hold();
    commit_move = 1'b1;
    sf_start = 1'b1;
    step();
    commit_move = 1'b0;
    sf_start = 1'b0;
    if (cfg_en !== 8'h01) fail("same-cycle move and start");
    pulse(sf_start);
    if (cfg_en !== 8'h10) fail("pending set at the next start");

    // one subframe through both passes
    events_seen = '0;
    publishes = 0;
    abandons = 0;
    pulse(sf_start);
    if (abandons != 0) fail("abandon with nothing open");
    pulse(sym10_done);
    if (uci_start !== 1'b1) fail("uci_start");
    step();
    pulse(input_done);
    step();
    if (data_start !== 1'b1) fail("data_start with free banks");
    step(5);
    pulse(uci_pass_done);
    step(3);
    pulse(collect_done);
    step(3);
    if (publishes != 0) fail("publish before the data pass ended");
    pulse(data_pass_done);
    step();
    if (publish !== 1'b1) fail("publish");
    step(2);
    if (publishes != 1 || events_seen != 5'b00001) fail("DONE only");
    pulse(sf_start);
    if (abandons != 0) fail("abandon after publish");

    // late release: data pass waits for the banks
    events_seen = '0;
    publishes = 0;
    bank_free = 1'b0;
    bank_wait_release = 1'b1;
    pulse(sym10_done);
    step();
    pulse(input_done);
    if (data_start !== 1'b0) fail("data_start with held banks");
    step(10);
    bank_wait_release = 1'b0;
    step(5);
    bank_free = 1'b1;
    step();
    if (data_start !== 1'b1) fail("data_start after release");
    collect_done = 1'b1;
    data_pass_done = 1'b1;
    step();
    collect_done = 1'b0;
    data_pass_done = 1'b0;
    step(2);
    if (publishes != 0) fail("publish before the ACK/RI pass");
    pulse(uci_pass_done);
    step(2);
    if (publishes != 1 || events_seen != 5'b00101) fail("LATE_RELEASE and DONE");

    // overrun: the next subframe starts during collection
    events_seen = '0;
    publishes = 0;
    abandons = 0;
    pulse(sf_start);
    pulse(sym10_done);
    step();
    pulse(input_done);
    step();
    pulse(uci_pass_done);
    sf_start = 1'b1;
    #0.1;
    if (abandon !== 1'b1) fail("abandon in the cycle of the start");
    step();
    sf_start = 1'b0;
    pulse(collect_done);
    pulse(data_pass_done);
    step(3);
    if (publishes != 0 || abandons != 1 || events_seen != 5'b00010) fail("OVERRUN");

    // failed input with the ACK/RI pass running: abandon without overrun
    events_seen = '0;
    abandons = 0;
    pulse(sym10_done);
    step(2);
    pulse(sf_failed);
    step(2);
    sf_start = 1'b1;
    sf_failed = 1'b1;
    step();
    sf_start = 1'b0;
    sf_failed = 1'b0;
    step(2);
    if (abandons != 1 || events_seen != 5'b10000) fail("FORMAT without OVERRUN");

    // a failed subframe whose ACK/RI pass ended needs no abandon
    abandons = 0;
    pulse(sym10_done);
    step();
    pulse(uci_pass_done);
    pulse(sf_failed);
    step(2);
    pulse(sf_start);
    if (abandons != 0) fail("abandon of a finished failed subframe");

    // events in one cycle, and the input completing with the next start
    events_seen = '0;
    ev_drop = 1'b1;
    sf_failed = 1'b1;
    step();
    ev_drop = 1'b0;
    sf_failed = 1'b0;
    step(2);
    if (events_seen != 5'b11000) fail("two events in one cycle");
    events_seen = '0;
    abandons = 0;
    pulse(sym10_done);
    step();
    input_done = 1'b1;
    sf_start = 1'b1;
    step();
    input_done = 1'b0;
    sf_start = 1'b0;
    step(2);
    if (abandons != 1 || events_seen != 5'b00010 || data_start !== 1'b0) fail("input done with the next start");

    // core reset clears both sets
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    pulse(sf_start);
    if (cfg_valid !== 1'b0) fail("set survived reset");

    if (errors == 0)
      $display("PASS rdm_ctrl_tb");
    else
      $fatal(1, "FAIL rdm_ctrl_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL rdm_ctrl_tb: watchdog");
  end

endmodule
