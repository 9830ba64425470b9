// Unit test of rdm_llr_in (through rdm_descrambler to a store that takes writes at
// random): write addresses and placeholder flags, subframe events, drops, format errors
`timescale 1ns / 1ps
module rdm_llr_in_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         llr_tvalid = 1'b0;
  logic         llr_tready;
  logic [19:0]  llr_tdata = '0;
  logic [6:0]   llr_tuser = '0;
  logic         llr_tlast = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [7:0]   cfg_en = '0;
  logic [23:0]  cfg_qm = '0;
  logic [39:0]  cfg_nprb = '0;
  logic [87:0]  cfg_q_ack = '0;
  logic [15:0]  cfg_ack_kind = '0;
  logic [87:0]  cfg_q_ri = '0;
  logic [15:0]  cfg_ri_kind = '0;
  logic [87:0]  cfg_store_base = '0;
  logic [8:0]   cfg_cell_id = 9'd17;
  logic [3:0]   cfg_subframe = 4'd3;
  logic [127:0] cfg_rnti = '0;
  logic         sf_start;
  logic         sym10_done;
  logic         input_done;
  logic         sf_failed;
  logic         ev_drop;
  logic         ds_valid;
  logic         ds_ready;
  logic [2:0]   ds_user;
  logic         ds_load;
  logic [19:0]  ds_llr;
  logic [10:0]  ds_word;
  logic [3:0]   ds_slot;
  logic [3:0]   ds_uci;
  logic [3:0]   ds_bit1;
  logic [3:0]   ds_bit_high;
  logic [1:0]   ds_kind;
  logic [1:0]   ds_event;
  logic         wr_valid;
  logic         wr_ready = 1'b1;
  logic [10:0]  wr_word;
  logic [3:0]   wr_slot;
  logic [19:0]  wr_llr;
  logic [1:0]   wr_event;

  rdm_llr_in dut (
    .clk, .rst_n, .scan_en(1'b0), .llr_tvalid, .llr_tready, .llr_tdata, .llr_tuser, .llr_tlast,
    .cfg_valid, .cfg_en, .cfg_qm, .cfg_nprb, .cfg_q_ack, .cfg_ack_kind, .cfg_q_ri, .cfg_ri_kind,
    .cfg_store_base, .sf_start, .sym10_done, .input_done, .sf_failed, .ev_drop,
    .ds_valid, .ds_ready, .ds_user, .ds_load, .ds_llr, .ds_word, .ds_slot, .ds_uci, .ds_bit1,
    .ds_bit_high, .ds_kind, .ds_event, .wr_valid, .wr_ready, .wr_event
  );

  rdm_descrambler u_descrambler (
    .clk, .rst_n, .scan_en(1'b0), .cfg_cell_id, .cfg_subframe, .cfg_rnti, .ds_valid, .ds_ready, .ds_user, .ds_load,
    .ds_llr, .ds_word, .ds_slot, .ds_uci, .ds_bit1, .ds_bit_high, .ds_kind, .ds_event,
    .wr_valid, .wr_ready, .wr_word, .wr_slot, .wr_llr, .wr_event
  );

  always #5 clk = !clk;

  // watchdog
  initial begin
    #(400_000 * 10);
    $display("FAIL rdm_llr_in_tb: time-out");
    $fatal(1, "time-out");
  end

  // ==== sets: the pending set becomes active at sf_start ====

  typedef struct {
    bit valid;
    bit en [8];
    int qm [8];
    int nprb [8];
    int q_ack [8];
    int ack_kind [8];
    int q_ri [8];
    int ri_kind [8];
  } set_t;

  set_t pending_set;
  set_t active_set;
  int   base [8];

  task automatic apply(input set_t s);
    int next_base;
    next_base = 0;
    cfg_valid = s.valid;
    for (int u = 0; u < 8; u++) begin
      base[u] = s.en[u] ? next_base : 0;
      if (s.en[u]) begin
        next_base += 12 * s.nprb[u] * s.qm[u];
      end
      cfg_en[u]                  = s.en[u];
      cfg_qm[u*3 +: 3]           = 3'(s.qm[u]);
      cfg_nprb[u*5 +: 5]         = 5'(s.nprb[u]);
      cfg_q_ack[u*11 +: 11]      = 11'(s.q_ack[u]);
      cfg_ack_kind[u*2 +: 2]     = 2'(s.ack_kind[u]);
      cfg_q_ri[u*11 +: 11]       = 11'(s.q_ri[u]);
      cfg_ri_kind[u*2 +: 2]      = 2'(s.ri_kind[u]);
      cfg_store_base[u*11 +: 11] = 11'(base[u]);
    end
    active_set = s;
  endtask

  // ==== expected writes and events ====

  typedef struct packed {
    logic [2:0]  user;
    logic        load;
    logic [19:0] llr;
    logic [10:0] word;
    logic [3:0]  slot;
    logic [3:0]  uci;
    logic [3:0]  bit1;
    logic [3:0]  high;
    logic [1:0]  kind;
    logic [1:0]  event_bits;
  } write_t;

  write_t expected [$];
  int     errors = 0;
  int     cycle = 0;
  int     writes = 0;
  int     taken = 0;
  int     drops = 0;
  int     fails = 0;
  int     starts = 0;
  int     sym10s = 0;
  int     inputs = 0;
  int     start_with_fail = 0;
  int     writes_at_sym10 = -1;
  int     writes_at_input = -1;
  int     inputs_at_start = 0;

  localparam int ACK_COLUMN [4] = '{2, 9, 8, 3};
  localparam int RI_COLUMN [4]  = '{1, 10, 7, 4};

  // the write of one beat of a correct block, as the interface document describes it
  function automatic write_t beat_write(int user, int symbol, int beat, logic [19:0] llr, logic [1:0] event_bits);
    write_t w;
    int     order;
    int     q;
    int     rows;
    order = -1;
    q     = 0;
    for (int a = 0; a < 4; a++) begin
      if (ACK_COLUMN[a] == symbol) begin
        order  = a;
        q      = active_set.q_ack[user];
        w.kind = 2'(active_set.ack_kind[user]);
      end
      if (RI_COLUMN[a] == symbol) begin
        order  = a;
        q      = active_set.q_ri[user];
        w.kind = 2'(active_set.ri_kind[user]);
      end
    end
    rows   = 12 * active_set.nprb[user];
    w.user = 3'(user);
    w.load = (symbol == 0 && beat == 0);
    w.llr  = llr;
    w.word = 11'(base[user] + 4 * beat);
    w.slot = 4'(symbol);
    for (int k = 0; k < 4; k++) begin
      int p;
      int row;
      int bit_index;
      p         = 4 * beat + k;
      row       = p / active_set.qm[user];
      bit_index = p % active_set.qm[user];
      w.uci[k]  = (order >= 0) && (4 * (rows - 1 - row) + order < q);
      w.bit1[k] = (bit_index == 1);
      w.high[k] = (bit_index >= 2);
    end
    if (order < 0) begin
      w.kind = 2'(active_set.ri_kind[user]);
    end
    w.event_bits = event_bits;
    return w;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ds_valid && ds_ready) begin
      write_t w;
      write_t got;
      writes++;
      got = {ds_user, ds_load, ds_llr, ds_word, ds_slot, ds_uci, ds_bit1, ds_bit_high, ds_kind, ds_event};
      if (expected.size() == 0) begin
        $error("unexpected write to word %0d slot %0d", ds_word, ds_slot);
        errors++;
      end else begin
        w = expected.pop_front();
        if (w.uci == 4'b0) begin
          got.kind = w.kind;
        end
        if (got !== w) begin
          $error("write user %0d word %0d slot %0d uci %b bits %b/%b kind %0d event %b load %0d, expected word %0d slot %0d uci %b bits %b/%b kind %0d event %b load %0d",
                 ds_user, ds_word, ds_slot, ds_uci, ds_bit1, ds_bit_high, ds_kind, ds_event, ds_load,
                 w.word, w.slot, w.uci, w.bit1, w.high, w.kind, w.event_bits, w.load);
          errors++;
        end
      end
    end
    if (wr_valid && wr_ready) begin
      taken++;
    end
    if (ev_drop) begin
      drops++;
    end
    if (sf_failed) begin
      fails++;
      if (sf_start) begin
        start_with_fail++;
      end
    end
    if (sym10_done) begin
      sym10s++;
      writes_at_sym10 = taken;
    end
    if (input_done) begin
      inputs++;
      writes_at_input = taken;
      if (sf_start) begin
        $error("input_done with sf_start");
        errors++;
      end
    end
    if (sf_start) begin
      starts++;
      inputs_at_start = inputs;
      active_set = pending_set;
    end
  end

  // the active set follows sf_start one cycle later, as the control unit does it
  always @(posedge clk) begin
    if (sf_start) begin
      #1;
      apply(pending_set);
    end
  end

  // store back-pressure
  int store_hold = 0;

  always @(posedge clk) begin
    wr_ready <= ($urandom_range(0, 99) >= store_hold);
  end

  // ==== stream ====

  logic beat_taken = 1'b0;
  int   gap = 0;
  int   first_taken_at;
  int   last_taken_at;

  always @(posedge clk) begin
    beat_taken <= llr_tvalid && llr_tready;
  end

  task automatic beat(input int user, input int symbol, input bit last, input logic [19:0] llr);
    if (gap > 0 && $urandom_range(0, 99) < gap) begin
      @(posedge clk);
      #1;
    end
    llr_tvalid = 1'b1;
    llr_tdata  = llr;
    llr_tuser  = {4'(symbol), 3'(user)};
    llr_tlast  = last;
    do begin
      @(posedge clk);
      #1;
    end while (!beat_taken);
    last_taken_at = cycle;
    llr_tvalid = 1'b0;
  endtask

  // one block; the writes are expected where 'good' is set
  task automatic block(input int user, input int symbol, input bit good, input logic [1:0] event_bits);
    int beats;
    beats = 3 * active_set.nprb[user] * active_set.qm[user];
    for (int i = 0; i < beats; i++) begin
      logic [19:0] llr;
      llr = 20'($urandom());
      if (good) begin
        expected.push_back(beat_write(user, symbol, i, llr, (i == beats - 1) ? event_bits : 2'b00));
      end
      beat(user, symbol, i == beats - 1, llr);
    end
  endtask

  // a whole subframe of the users enabled in the pending set, users in a new order each symbol
  task automatic subframe(input int skip_symbol_of_user, input int skip_symbol = 11);
    int order [8];
    int users;
    users = 0;
    for (int u = 0; u < 8; u++) begin
      if (pending_set.en[u]) begin
        order[users] = u;
        users++;
      end
    end
    for (int j = 0; j < 12; j++) begin
      for (int i = users - 1; i > 0; i--) begin
        int k;
        int t;
        k = $urandom_range(0, i);
        t = order[i];
        order[i] = order[k];
        order[k] = t;
      end
      for (int i = 0; i < users; i++) begin
        logic [1:0] event_bits;
        event_bits = 2'b00;
        if (i == users - 1 && j == 10) begin
          event_bits = 2'b01;
        end
        if (i == users - 1 && j == 11) begin
          event_bits = 2'b10;
        end
        if (order[i] == skip_symbol_of_user && j == skip_symbol) begin
          continue;
        end
        if (j == 0 && i == 0) begin
          // the first beat switches the set; block() reads the active set
          active_set = pending_set;
          for (int u = 0; u < 8; u++) begin
            base[u] = 0;
          end
          begin
            int next_base;
            next_base = 0;
            for (int u = 0; u < 8; u++) begin
              base[u] = pending_set.en[u] ? next_base : 0;
              if (pending_set.en[u]) begin
                next_base += 12 * pending_set.nprb[u] * pending_set.qm[u];
              end
            end
          end
        end
        block(order[i], j, skip_symbol_of_user < 0 || j <= skip_symbol,
              (skip_symbol_of_user >= 0 && j >= skip_symbol) ? 2'b00 : event_bits);
      end
    end
  endtask

  task automatic settle();
    repeat (12) @(posedge clk);
    #1;
  endtask

  task automatic check_counts(string name, int want_starts, int want_sym10, int want_input, int want_fails, int want_drops);
    settle();
    if (starts != want_starts || sym10s != want_sym10 || inputs != want_input || fails != want_fails || drops != want_drops) begin
      $error("%s: starts %0d sym10 %0d input %0d fails %0d drops %0d, expected %0d %0d %0d %0d %0d", name,
             starts, sym10s, inputs, fails, drops, want_starts, want_sym10, want_input, want_fails, want_drops);
      errors++;
    end
    if (expected.size() != 0) begin
      $error("%s: %0d writes missing", name, expected.size());
      errors++;
    end
    starts = 0;
    sym10s = 0;
    inputs = 0;
    fails  = 0;
    drops  = 0;
    start_with_fail = 0;
  endtask

  initial begin
    set_t none;
    none = '{default: 0};
    none.valid = 1'b0;
    for (int u = 0; u < 8; u++) begin
      none.en[u] = 1'b0; none.qm[u] = 2; none.nprb[u] = 1;
      none.q_ack[u] = 0; none.ack_kind[u] = 0; none.q_ri[u] = 0; none.ri_kind[u] = 0;
    end
    apply(none);
    pending_set = none;

    repeat (3) @(posedge clk);
    #1;
    if (llr_tready) begin
      $error("llr_tready high in reset");
      errors++;
    end
    rst_n = 1'b1;

    // no set yet: a subframe of beats is dropped, one DROP a beat
    pending_set = none;
    pending_set.en[1] = 1'b1;
    pending_set.valid = 1'b0;
    for (int i = 0; i < 12; i++) begin
      beat(1, i / 6, i % 6 == 5, 20'($urandom()));
    end
    check_counts("no set", 1, 0, 0, 0, 12);

    // three users of each modulation, ACK and RI of every kind
    pending_set = none;
    pending_set.valid = 1'b1;
    pending_set.en[0] = 1'b1; pending_set.qm[0] = 2; pending_set.nprb[0] = 2;
    pending_set.q_ack[0] = 9; pending_set.ack_kind[0] = 0; pending_set.q_ri[0] = 5; pending_set.ri_kind[0] = 1;
    pending_set.en[3] = 1'b1; pending_set.qm[3] = 4; pending_set.nprb[3] = 1;
    pending_set.q_ack[3] = 6; pending_set.ack_kind[3] = 1; pending_set.q_ri[3] = 48; pending_set.ri_kind[3] = 2;
    pending_set.en[6] = 1'b1; pending_set.qm[6] = 6; pending_set.nprb[6] = 1;
    pending_set.q_ack[6] = 15; pending_set.ack_kind[6] = 2; pending_set.q_ri[6] = 3; pending_set.ri_kind[6] = 0;
    gap = 30;
    store_hold = 30;
    subframe(-1);
    check_counts("three users", 1, 1, 1, 0, 0);
    if (writes_at_sym10 < 0 || writes_at_input != taken) begin
      $error("input_done before its write was taken");
      errors++;
    end

    // at full rate a beat is taken every second cycle
    gap = 0;
    store_hold = 0;
    first_taken_at = cycle;
    subframe(-1);
    check_counts("full rate", 1, 1, 1, 0, 0);
    begin
      int beats;
      beats = 12 * 3 * (2 * 2 + 4 + 6);
      if (last_taken_at - first_taken_at > 2 * beats + 8) begin
        $error("%0d beats took %0d cycles", beats, last_taken_at - first_taken_at);
        errors++;
      end
      $display("full rate: %0d beats in %0d cycles", beats, last_taken_at - first_taken_at);
    end

    // a disabled user's beats are dropped with DROP and change nothing else
    gap = 20;
    store_hold = 20;
    pending_set.en[6] = 1'b0;
    expected.delete();
    begin
      // subframe of users 0 and 3, with user 5's beats inside symbol 4
      set_t s;
      s = pending_set;
      active_set = s;
      for (int j = 0; j < 12; j++) begin
        for (int i = 0; i < 2; i++) begin
          int u;
          u = (i == 0) ? 0 : 3;
          if (j == 0 && i == 0) begin
            base[0] = 0;
            base[3] = 48;
          end
          block(u, j, 1'b1, (i == 1 && j == 10) ? 2'b01 : (i == 1 && j == 11) ? 2'b10 : 2'b00);
          if (j == 4 && i == 0) begin
            beat(5, 4, 1'b0, 20'd1);
            beat(5, 4, 1'b1, 20'd2);
          end
        end
      end
    end
    check_counts("disabled user", 1, 1, 1, 0, 2);

    // tlast early: the rest of the subframe is dropped without DROP
    expected.delete();
    begin
      active_set = pending_set;
      base[0] = 0;
      base[3] = 48;
      block(0, 0, 1'b1, 2'b00);
      block(3, 0, 1'b1, 2'b00);
      for (int i = 0; i < 5; i++) begin
        logic [19:0] llr;
        llr = 20'($urandom());
        if (i < 4) begin
          expected.push_back(beat_write(0, 1, i, llr, 2'b00));
        end
        beat(0, 1, i == 4, llr);
      end
      block(3, 1, 1'b0, 2'b00);
      block(0, 2, 1'b0, 2'b00);
    end
    check_counts("early tlast", 1, 0, 0, 1, 0);

    // the next subframe starts cleanly; then a symbol is skipped
    expected.delete();
    begin
      active_set = pending_set;
      base[0] = 0;
      base[3] = 48;
      block(0, 0, 1'b1, 2'b00);
      block(3, 0, 1'b1, 2'b00);
      block(0, 1, 1'b1, 2'b00);
      block(3, 1, 1'b1, 2'b00);
      block(0, 3, 1'b0, 2'b00);
    end
    check_counts("skipped symbol", 1, 0, 0, 1, 0);

    // a block of another user inside an open block, then a block sent twice
    expected.delete();
    begin
      active_set = pending_set;
      block(0, 0, 1'b1, 2'b00);
      for (int i = 0; i < 3; i++) begin
        logic [19:0] llr;
        llr = 20'($urandom());
        expected.push_back(beat_write(3, 0, i, llr, 2'b00));
        beat(3, 0, 1'b0, llr);
      end
      beat(0, 0, 1'b0, 20'd5);
    end
    check_counts("interleaved block", 1, 0, 0, 1, 0);
    expected.delete();
    begin
      beat(5, 5, 1'b1, 20'd0);
      active_set = pending_set;
      block(0, 0, 1'b1, 2'b00);
      block(0, 0, 1'b0, 2'b00);
    end
    check_counts("repeated block", 1, 0, 0, 1, 1);

    // an incomplete subframe fails at the next start, with sf_start
    expected.delete();
    beat(5, 5, 1'b1, 20'd0);
    pending_set.en[6] = 1'b1;
    subframe(6);
    settle();
    if (inputs != 0 || sym10s != 1) begin
      $error("incomplete subframe: input_done %0d sym10_done %0d", inputs, sym10s);
      errors++;
    end
    subframe(-1);
    settle();
    if (start_with_fail != 1) begin
      $error("incomplete subframe: sf_failed not with sf_start");
      errors++;
    end
    check_counts("incomplete subframe", 2, 2, 1, 1, 1);

    // a block missing in the middle fails the subframe when the next symbol starts
    expected.delete();
    subframe(3, 4);
    check_counts("missing block", 1, 0, 0, 1, 0);

    // back to back: the last subframe's input_done comes before the next sf_start
    gap = 0;
    store_hold = 50;
    subframe(-1);
    subframe(-1);
    settle();
    if (inputs_at_start != 1) begin
      $error("back to back: input_done after the next sf_start");
      errors++;
    end
    check_counts("back to back", 2, 2, 2, 0, 0);

    if (errors == 0) begin
      $display("PASS rdm_llr_in_tb: %0d writes", writes);
    end else begin
      $display("FAIL rdm_llr_in_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
