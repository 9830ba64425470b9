--- a/tb/rdm_tb.sv
+++ b/tb/rdm_tb.sv
@@ -13,6 +13,10 @@
   localparam int LLR_SMALL = 1;
   localparam int LLR_STRONG = 2;
 
+  localparam int ORDER_USER = 0;
+  localparam int ORDER_DESCENDING = 1;
+  localparam int ORDER_SHUFFLED = 2;
+
   localparam int SETTLE_FAB = 40;
 
   // Random numbers that repeat in every simulator
@@ -56,6 +60,7 @@
     int beats_taken;
     int symbol10_beats;
     longint symbol10_cycle;
+    longint first_cycle;
     longint last_cycle;
     longint ready_cycle;
     int mismatches[2];
@@ -68,6 +73,7 @@
     longint uci_stalls_from;
     longint uci_stalls;
     int uci_waiting;
+    bit may_abandon;
 
     function new(int id);
       this.id = id;
@@ -75,6 +81,7 @@
       outcome = -1;
       collect_limit = 8200;
       symbol10_cycle = -1;
+      first_cycle = -1;
       last_cycle = -1;
       ready_cycle = -1;
       uci_last_cycle = -1;
@@ -354,6 +361,8 @@
       return;
     sf = subframes[beat.subframe];
     sf.beats_taken++;
+    if (sf.beats_taken == 1)
+      sf.first_cycle = core_cycle;
     if (sf.beats_taken == sf.symbol10_beats) begin
       sf.symbol10_cycle = core_cycle;
       sf.uci_stalls_from = uci_stall_cycles;
@@ -610,6 +619,11 @@
       fail("dec_ready rose while the decoder holds the banks");
     if (tick - 1 - dec_release_edge < 512)
       fail($sformatf("dec_ready rose %0d cycles after a release, before the bank clear", tick - 1 - dec_release_edge));
+
+    // A subframe that the next one may have abandoned is passed over once that one is complete
+    while (collect_queue.size() > 1 && collect_queue[0].may_abandon &&
+           collect_queue[1].beats_taken == collect_queue[1].beats_total)
+      void'(collect_queue.pop_front());
     if (collect_queue.size() == 0) begin
       fail("dec_ready rose with no subframe expected");
       return;
@@ -865,6 +879,9 @@
       check_register_read(address, data, in_reset, uncertain);
       return;
     end
+    // Only a configuration write may be held, and only while a commit is in flight
+    if (waits != 0 && !(is_config_register(address) && commit_in_flight))
+      fail($sformatf("write of %03h held for %0d wait states with no commit in flight", address, waits));
     if (in_reset)
       return;
     if (uncertain) begin
@@ -1159,14 +1176,28 @@
       return sf;
     endfunction
 
-    function beat_list_t build_beats(sf_record sf, bit shuffle);
+    // orders, where given, lists each symbol's users as digits, a space after each symbol
+    function beat_list_t build_beats(sf_record sf, bit shuffle, bit descending = 1'b0, string orders = "");
       beat_list_t beats;
       subframe_model model = sf.model;
+      int users;
+      users = 0;
+      for (int user = 0; user < USERS; user++)
+        if (model.cfg.user_en[user])
+          users++;
+      if (orders.len() != 0 && orders.len() != SYMBOLS * (users + 1) - 1)
+        fail($sformatf("a table of block orders of %0d characters for %0d users", orders.len(), users));
       for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
         int order[$];
         for (int user = 0; user < USERS; user++)
           if (model.cfg.user_en[user])
             order.push_back(user);
+        if (descending)
+          order.reverse();
+        if (orders.len() != 0) begin
+          for (int i = 0; i < users; i++)
+            order[i] = int'(orders[symbol * (users + 1) + i]) - 48;
+        end
         if (shuffle) begin
           for (int i = order.size() - 1; i > 0; i--) begin
             int j = rng_test.range(0, i);
@@ -1418,8 +1449,273 @@
       end
       wait_decoder_free();
       wait_uci_drained();
+
+      // Power is taken from the sustained part alone, up to here
+      $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
+      workload_bursts();
+    endtask
+
+    // Sets of 14,400 data LLRs with full ACK vectors: K = 168 on one user, the workload's two
+    // blocks, eight users of K = 168, and K = 432 on 64QAM with RI
+    function cell_config_t burst_workload_config(int index);
+      cell_config_t cfg = '0;
+      cfg.cell_id = 301;
+      cfg.subframe = index;
+      cfg.user_en = 8'h01;
+      case (index)
+        0: cfg.user[0] = with_uci(make_user(25, 2, 1, 'h3A80, 168, 1, 0, 0, 0), 1200, 2, 0, 0);
+        1: cfg.user[0] = with_uci(make_user(25, 2, 0, 'h3A7C, 3072, 2, 0, 0, 0), 1200, 2, 0, 0);
+        2: begin
+          cfg.user_en = 8'hFF;
+          for (int user = 0; user < USERS; user++) begin
+            int nprb = (user == USERS - 1) ? 4 : 3;
+            cfg.user[user] = with_uci(make_user(nprb, 2, 3, 'h3A90 + user, 168, 1, 0, 0, 0), 48 * nprb, 2, 0, 0);
+          end
+        end
+        default: cfg.user[0] = with_uci(make_user(20, 3, 3, 'h3AA0, 432, 1, 0, 0, 0), 960, 2, 480, 2);
+      endcase
+      return cfg;
+    endfunction
+
+    // One subframe of a set with uci_tready high, its symbols back to back or period cycles
+    // apart, held to the 2,600-cycle bound. The users' blocks of each symbol go in user order,
+    // descending or shuffled from the run's seed. A miss is still measured, so the wait runs on
+    // past the limit.
+    task bound_subframe(cell_config_t cfg, int period = 0, int limit = 2600, int order = ORDER_USER,
+                        int gap_percent = 0, int gap_max = 1, string orders = "");
+      sf_record sf;
+      commit_ok(cfg);
+
+      // Set here, not around the caller's loop, because Verilator 5.046 drops a write to a
+      // module variable when only task calls lie between it and the next write
+      symbol_period = period;
+      sf = new_subframe(bench_pending);
+      sf.collect_limit = limit;
+      expect_subframe(sf, 1'b1, UCI_FULL);
+      push_beats(sf, build_beats(sf, order == ORDER_SHUFFLED, order == ORDER_DESCENDING, orders), gap_percent,
+                 gap_max, gap_percent == 0);
+      wait_collected(sf, 8000);
+      if (sf.last_cycle - sf.symbol10_cycle < period / 2)
+        fail($sformatf("subframe %0d: symbols 10 and 11 ended %0d cycles apart, not %0d", sf.id,
+                       sf.last_cycle - sf.symbol10_cycle, period));
+      wait_decoder_free();
+      wait_uci_drained();
+      if (sf.uci_received != 0)
+        uci_note(sf);
+      if (sf.reads != STREAM_WORDS)
+        fail($sformatf("subframe %0d: %0d of %0d words read and compared", sf.id, sf.reads, STREAM_WORDS));
+      expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
     endtask
 
+    task workload_bursts();
+      uci_ready_percent = 100;
+      for (int n = 0; n < 4; n++)
+        bound_subframe(burst_workload_config(n));
+      // Held to 2,400 cycles: without the window rule for long rows the data reads hold the
+      // store's port and these take 2,467 and 2,546
+      for (int n = 0; n < 2; n++)
+        bound_subframe(uci_heavy_config(n), 0, 2400);
+
+      // Small blocks back to back, then one symbol period apart
+      for (int n = 0; n < 2; n++)
+        bound_subframe(small_blocks_config(n));
+      for (int n = 0; n < 2; n++)
+        bound_subframe(small_blocks_config(n), 8214);
+
+      // Small blocks in user, descending and shuffled order
+      bound_subframe(small_blocks_config(2));
+      bound_subframe(small_blocks_config(2), 0, 2600, ORDER_DESCENDING);
+      bound_subframe(small_blocks_config(2), 8214, 2600, ORDER_DESCENDING);
+      bound_subframe(small_blocks_config(0), 0, 2600, ORDER_DESCENDING);
+      bound_subframe(small_blocks_config(0), 0, 2600, ORDER_SHUFFLED);
+
+      // Small blocks beside full ACK and RI vectors
+      bound_subframe(small_uci_config(0));
+      bound_subframe(small_uci_config(0), 0, 2600, ORDER_DESCENDING);
+      bound_subframe(small_uci_config(1));
+      bound_subframe(small_uci_config(1), 0, 2600, ORDER_DESCENDING);
+
+      // A single 64QAM user with a gap of up to 40 cycles before every beat, so that a data
+      // read can come due as the last beat leaves the input's check stage, ahead of its write
+      bound_subframe(small_blocks_config(3), 0, 2600, ORDER_USER, 100, 40);
+
+      // Blocks of two and four rows just short of four passes, beside 64QAM and 16QAM
+      for (int order = ORDER_USER; order <= ORDER_SHUFFLED; order++) begin
+        bound_subframe(few_rows_config(), 0, 2600, order);
+        bound_subframe(few_rows_config(), 8214, 2600, order);
+      end
+
+      // Two K = 6,016 blocks beside K = 40 blocks, 1,020 words of each stream
+      for (int order = ORDER_USER; order <= ORDER_SHUFFLED; order++)
+        bound_subframe(full_streams_config(order), 0, 2600, order);
+
+      // Combined blocks beside an ACK vector
+      for (int n = 0; n < 3; n++)
+        bound_subframe(long_block_config(n));
+
+      // The full streams on users 0, 5, 6 and 7, in a fixed order of blocks
+      bound_subframe(full_streams_spread_config(), 0, 2600, ORDER_USER, 0, 1,
+                     "0675 0756 0567 7650 5706 7560 0576 6057 7056 0756 0576 6750");
+
+      // 886 words a stream, where the small block's region fits at the top
+      bound_subframe(full_uci_config());
+
+      // 1,002 words a stream, the block that combines with no room at the top last in symbol 11
+      bound_subframe(full_late_config());
+      symbol_period = 0;
+    endtask
+
+    // Two users sharing 14,400 data LLRs, both with full ACK and RI vectors: 64QAM K = 432 and
+    // 16QAM K = 168 on 12 PRBs each, then on 16 and 8 PRBs
+    function cell_config_t uci_heavy_config(int index);
+      cell_config_t cfg = '0;
+      cfg.cell_id = 388;
+      cfg.subframe = 4 + index;
+      cfg.user_en = 8'h03;
+      if (index == 0) begin
+        cfg.user[0] = with_uci(make_user(12, 3, 3, 'h4E20, 432, 1, 0, 0, 0), 576, 2, 96, 2);
+        cfg.user[1] = with_uci(make_user(12, 2, 1, 'h4E21, 168, 1, 0, 0, 0), 576, 2, 576, 2);
+      end else begin
+        cfg.user[0] = with_uci(make_user(16, 3, 3, 'h4E20, 432, 1, 0, 0, 0), 768, 2, 416, 2);
+        cfg.user[1] = with_uci(make_user(8, 2, 1, 'h4E21, 168, 1, 0, 0, 0), 384, 2, 384, 2);
+      end
+      return cfg;
+    endfunction
+
+    // 14,400 data LLRs in small blocks and no ACK/RI: eight users of all three modulations,
+    // three users, and four QPSK users of K = 40 beside 16QAM and 64QAM; then a small subframe
+    // of one 64QAM user
+    function cell_config_t small_blocks_config(int index);
+      int nprb[8] = '{2, 2, 2, 2, 2, 3, 5, 5};
+      int modulation[8] = '{1, 1, 1, 2, 2, 2, 3, 3};
+      int k[8] = '{40, 40, 40, 168, 168, 168, 432, 432};
+      cell_config_t cfg = '0;
+      cfg.cell_id = 211;
+      cfg.subframe = 6 + index;
+      if (index == 0) begin
+        cfg.user_en = 8'hFF;
+        for (int user = 0; user < USERS; user++)
+          cfg.user[user] = make_user(nprb[user], modulation[user], 1 + user % 3, 'h2B00 + user, k[user], 1, 0, 0, 0);
+      end else if (index == 1) begin
+        cfg.user_en = 8'h07;
+        cfg.user[0] = make_user(12, 3, 3, 'h2B10, 432, 1, 0, 0, 0);
+        cfg.user[1] = make_user(5, 2, 1, 'h2B11, 168, 1, 0, 0, 0);
+        cfg.user[2] = make_user(4, 1, 1, 'h2B12, 40, 1, 0, 0, 0);
+      end else if (index == 2) begin
+        cfg.user_en = 8'h3F;
+        for (int user = 0; user < 4; user++)
+          cfg.user[user] = make_user(3, 1, 1 + user % 3, 'h2B20 + user, 40, 1, 0, 0, 0);
+        cfg.user[4] = make_user(1, 2, 1, 'h2B24, 168, 1, 0, 0, 0);
+        cfg.user[5] = make_user(12, 3, 3, 'h2B25, 432, 1, 0, 0, 0);
+      end else begin
+        cfg.user_en = 8'h01;
+        cfg.user[0] = make_user(2, 3, 0, 'h2B30, 432, 1, 0, 0, 0);
+      end
+      return cfg;
+    endfunction
+
+    // 14,400 data LLRs on eight users: 64QAM K = 432 on 6 and 6 PRBs, QPSK K = 48 on 2 PRBs
+    // each for users 2 to 5, QPSK K = 96 on 4 and 16QAM K = 168 on 1, no ACK/RI
+    function cell_config_t few_rows_config();
+      int nprb[8] = '{6, 6, 2, 2, 2, 2, 4, 1};
+      int modulation[8] = '{3, 3, 1, 1, 1, 1, 1, 2};
+      int k[8] = '{432, 432, 48, 48, 48, 48, 96, 168};
+      cell_config_t cfg = '0;
+      cfg.cell_id = 211;
+      cfg.subframe = 9;
+      cfg.user_en = 8'hFF;
+      for (int user = 0; user < USERS; user++)
+        cfg.user[user] = make_user(nprb[user], modulation[user], 1 + user % 3, 'h2B40 + user, k[user], 1, 0, 0, 0);
+      return cfg;
+    endfunction
+
+    // Streams filled to 1,020 words
+    function cell_config_t full_streams_config(int order);
+      cell_config_t cfg = '0;
+      cfg.cell_id = 412;
+      cfg.subframe = 2 + order;
+      cfg.user_en = 8'h0F;
+      cfg.user[0] = make_user(8, 3, 0, 'h2B60 + 4 * order, 6016, 1, 0, 0, 0);
+      cfg.user[1] = make_user(5, 3, 1 + order, 'h2B61 + 4 * order, 6016, 1, 0, 0, 0);
+      cfg.user[2] = make_user(5, 1, 1 + (order + 1) % 3, 'h2B62 + 4 * order, 40, 1, 0, 0, 0);
+      cfg.user[3] = make_user(6, 1, 1 + (order + 2) % 3, 'h2B63 + 4 * order, 40, 1, 0, 0, 0);
+      return cfg;
+    endfunction
+
+    // Users 0 and 5: 64QAM K = 6,016 on 8 and 5 PRBs (5,992 bits at I_TBS 26 on 8 PRBs), rv 0 and
+    // 1. Users 6 and 7: QPSK K = 40 on 5 and 6 PRBs (16 bits at I_TBS 0 on 1 PRB), rv 1.
+    function cell_config_t full_streams_spread_config();
+      cell_config_t cfg = '0;
+      cfg.cell_id = 394;
+      cfg.subframe = 0;
+      cfg.user_en = 8'hE1;
+      cfg.user[0] = make_user(8, 3, 0, 'h2B70, 6016, 1, 0, 0, 0);
+      cfg.user[5] = make_user(5, 3, 1, 'h2B75, 6016, 1, 0, 0, 0);
+      cfg.user[6] = make_user(5, 1, 1, 'h2B76, 40, 1, 0, 0, 0);
+      cfg.user[7] = make_user(6, 1, 1, 'h2B77, 40, 1, 0, 0, 0);
+      return cfg;
+    endfunction
+
+    // 16QAM C = 2, K = 5,184 on 20 PRBs (10,296 bits at I_TBS 19 on 24 PRBs) with full ACK and RI
+    // vectors beside 16QAM K = 168 on 5 PRBs
+    function cell_config_t full_uci_config();
+      cell_config_t cfg = '0;
+      cfg.cell_id = 394;
+      cfg.subframe = 1;
+      cfg.user_en = 8'h03;
+      cfg.user[0] = with_uci(make_user(20, 2, 0, 'h2B80, 5184, 2, 0, 0, 0), 960, 2, 960, 2);
+      cfg.user[1] = make_user(5, 2, 1, 'h2B81, 168, 1, 0, 0, 0);
+      return cfg;
+    endfunction
+
+    // 14,400 data LLRs: 16QAM K = 2,880 on 5 PRBs, 64QAM K = 5,760 on 10 and K = 3,008 on 4, with ACK
+    // and RI vectors, and 16QAM K = 232 on 5 PRBs (about four passes) on user 7
+    function cell_config_t full_late_config();
+      cell_config_t cfg = '0;
+      cfg.cell_id = 233;
+      cfg.subframe = 9;
+      cfg.user_en = 8'hA9;
+      cfg.user[0] = with_uci(make_user(5, 2, 3, 'h6A81, 2880, 1, 0, 0, 0), 240, 2, 0, 0);
+      cfg.user[3] = with_uci(make_user(10, 3, 3, 'h6565, 5760, 1, 0, 0, 0), 480, 2, 384, 2);
+      cfg.user[5] = with_uci(make_user(4, 3, 0, 'h673D, 3008, 1, 0, 0, 0), 192, 2, 192, 2);
+      cfg.user[7] = make_user(5, 2, 1, 'h66F4, 232, 1, 0, 0, 0);
+      return cfg;
+    endfunction
+
+    // 16QAM on 25 PRBs with an ACK vector: K = 1,024 and 1,184 with a full one, and K = 200
+    // (seven rows, 23.5 passes) with the two symbols of one ACK bit
+    function cell_config_t long_block_config(int index);
+      int k[3] = '{1024, 1184, 200};
+      int q_ack[3] = '{1200, 1200, 2};
+      cell_config_t cfg = '0;
+      cfg.cell_id = 412;
+      cfg.subframe = 5 + index;
+      cfg.user_en = 8'h01;
+      cfg.user[0] = with_uci(make_user(25, 2, 1 + index % 2, 'h3AB0 + index, k[index], 1, 0, 0, 0), q_ack[index], 2,
+                             0, 0);
+      return cfg;
+    endfunction
+
+    // 14,400 data LLRs in small blocks with full ACK vectors: five 16QAM users of K = 168 on
+    // 3 PRBs with full RI beside 64QAM K = 432 on 10 PRBs, then 64QAM K = 432 on 15 PRBs beside
+    // QPSK K = 40 on 10 PRBs with full RI
+    function cell_config_t small_uci_config(int index);
+      cell_config_t cfg = '0;
+      cfg.cell_id = 388;
+      cfg.subframe = 6 + index;
+      if (index == 0) begin
+        cfg.user_en = 8'h3F;
+        for (int user = 0; user < 5; user++)
+          cfg.user[user] = with_uci(make_user(3, 2, 1 + user % 3, 'h4E30 + user, 168, 1, 0, 0, 0), 144, 2, 144, 2);
+        cfg.user[5] = with_uci(make_user(10, 3, 3, 'h4E35, 432, 1, 0, 0, 0), 480, 2, 0, 0);
+      end else begin
+        cfg.user_en = 8'h03;
+        cfg.user[0] = with_uci(make_user(15, 3, 3, 'h4E38, 432, 1, 0, 0, 0), 720, 2, 80, 2);
+        cfg.user[1] = with_uci(make_user(10, 1, 1, 'h4E39, 40, 1, 0, 0, 0), 480, 2, 480, 2);
+      end
+      return cfg;
+    endfunction
+
     // Several users, all modulations, rv 0 to 3, ACK/RI kinds, gaps and backpressure
     task test_users();
       cell_config_t first = '0;
@@ -1744,6 +2040,7 @@
       sf_record good;
       beat_list_t beats;
       int count;
+      int step = 3;
       cfg.cell_id = 200;
       cfg.subframe = 1;
       cfg.user_en = 8'b0000_1001;
@@ -1872,6 +2169,168 @@
       wait_decoder_free();
       wait_uci_drained();
       expect_status((8'h1 << ST_DROP) | (8'h1 << ST_DONE), 8'hFF, 8'h1 << ST_FORMAT);
+
+      // Abandoned while a combined block is read back. Beside the 16QAM user every third cycle
+      // is taken to save run time, unless +combined_step=1 asks for all.
+      void'($value$plusargs("combined_step=%d", step));
+      status_allowed[ST_DROP] = 1'b0;
+      status_allowed[ST_OVERRUN] = 1'b1;
+      combined_abandon_sweep(combined_config(1), combined_config(1), 96, 188, 1, 18, "one combined user");
+      combined_abandon_sweep(combined_config(2), combined_config(1), 38, 134, step, 34, "combined user beside 16QAM");
+      combined_uci_abandon_case();
+    endtask
+
+    // Repeated K = 40 blocks that the block combines in its scratch region: one QPSK user with
+    // 864 LLRs for a buffer of 132 positions, then the same user beside 16QAM K = 168
+    function cell_config_t combined_config(int users);
+      cell_config_t cfg = '0;
+      cfg.cell_id = 233;
+      cfg.subframe = 5;
+      cfg.user_en = (users == 1) ? 8'h01 : 8'h03;
+      cfg.user[0] = make_user(3, 1, 2, 'h6A40, 40, 1, 0, 0, 0);
+      if (users == 2)
+        cfg.user[1] = make_user(2, 2, 1, 'h6A41, 168, 1, 0, 0, 0);
+      return cfg;
+    endfunction
+
+    // The next subframe's first beat k cycles after the last beat of one whose combined block
+    // is read back, for k from low to high in steps of step. The next subframe has next_cfg,
+    // committed while the old one comes in. The loader reads the used words and the scratch
+    // region above them and releases with its last read. Each old subframe starts when the bank
+    // clear after that release will end 40 cycles before its symbol 10 does, so that every one
+    // is read back at the same point. A lost subframe is counted, and a core reset clears the
+    // way for the next k.
+    task combined_abandon_sweep(cell_config_t cfg, cell_config_t next_cfg, int low, int high, int step,
+                                int words, string what);
+      sf_record old;
+      sf_record sf;
+      int reference;
+      int next_reference;
+      int lead;
+      int gap;
+      int abandoned = 0;
+      int lost = 0;
+      int first_gap = -1;
+      int last_gap = -1;
+      int longest = 0;
+      loader_words = words;
+      commit_ok(next_cfg);
+      wait_decoder_free();
+      while (core_cycle < dec_release_edge + 600)
+        @(posedge core_clk);
+      sf = send_subframe();
+      wait_collected(sf);
+      next_reference = int'(sf.ready_cycle - sf.last_cycle);
+      if (next_cfg != cfg) begin
+        commit_ok(cfg, 1'b0);
+        wait_decoder_free();
+        while (core_cycle < dec_release_edge + 600)
+          @(posedge core_clk);
+        sf = send_subframe();
+        wait_collected(sf);
+      end
+      reference = int'(sf.ready_cycle - sf.last_cycle);
+      lead = int'(sf.symbol10_cycle - sf.first_cycle);
+      for (int k = low; k <= high; k += step) begin
+        wait_decoder_free();
+        while (core_cycle < dec_release_edge + 552 - lead)
+          @(posedge core_clk);
+        old = new_subframe(bench_pending);
+        old.may_abandon = 1'b1;
+        expect_subframe(old, 1'b1, UCI_NONE);
+        push_beats(old, build_beats(old, 1'b0), 0, 1, 1'b0);
+        wait_taken(old, 1);
+        if (next_cfg != cfg)
+          commit_ok(next_cfg, 1'b0);
+        wait_taken(old, old.beats_total);
+        while (core_cycle < old.last_cycle + k - 1)
+          @(posedge core_clk);
+
+        // At most one bank clear later than on its own
+        sf = send_subframe();
+        sf.collect_limit = next_reference + 512;
+        wait_taken(sf, 1);
+        if (next_cfg != cfg)
+          commit_ok(cfg, 1'b0);
+        wait_taken(sf, sf.beats_total);
+        while (sf.ready_cycle < 0 && core_cycle - sf.last_cycle <= sf.collect_limit + 200)
+          @(posedge core_clk);
+        gap = int'(sf.first_cycle - old.last_cycle);
+        if (k == low)
+          first_gap = gap;
+        last_gap = gap;
+        if (sf.ready_cycle < 0) begin
+          lost++;
+          fail($sformatf("%s: subframe %0d never collected after subframe %0d, first beat %0d cycles after its last",
+                         what, sf.id, old.id, gap));
+          core_reset_pulse();
+          wait_core(600);
+          commit_ok(cfg);
+          clear_status();
+          continue;
+        end
+        wait_decoder_free();
+        if (sf.mismatches[0] != 0) begin
+          lost++;
+          fail($sformatf("%s: subframe %0d read %0d wrong words, first beat %0d cycles after the last of subframe %0d",
+                         what, sf.id, sf.mismatches[0], gap, old.id));
+        end
+
+        // Abandoned before its collection ends, either outcome within six cycles of it
+        if (old.ready_cycle >= 0) begin
+          if (old.ready_cycle > sf.first_cycle + 6)
+            fail($sformatf("%s: subframe %0d collected %0d cycles after the next first beat", what, old.id,
+                           old.ready_cycle - sf.first_cycle));
+          expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
+        end else begin
+          abandoned++;
+          if (gap > reference + 6)
+            fail($sformatf("%s: subframe %0d abandoned by a first beat %0d cycles after its last beat, past its collection",
+                           what, old.id, gap));
+          if (sf.ready_cycle - sf.last_cycle > longest)
+            longest = int'(sf.ready_cycle - sf.last_cycle);
+          expect_status((8'h1 << ST_OVERRUN) | (8'h1 << ST_DONE), 8'hFF);
+        end
+      end
+      loader_words = 1024;
+      note($sformatf("%s: collected %0d cycles after the last beat alone, the next subframe %0d; next first beat %0d to %0d cycles after the last, %0d abandoned, %0d lost, the next collected within %0d cycles",
+                     what, reference, next_reference, first_gap, last_gap, abandoned, lost, longest));
+    endtask
+
+    // uci_tready held low keeps an ACK vector of 24 beats from being queued, so the next
+    // subframe's first beat abandons its subframe; the combined subframes behind must be collected
+    task combined_uci_abandon_case();
+      cell_config_t cfg = combined_config(1);
+      sf_record old;
+      sf_record sf;
+      cfg.user[0] = with_uci(cfg.user[0], 48, 2, 0, 0);
+      commit_ok(cfg);
+      uci_hold = 1'b1;
+      old = new_subframe(bench_pending);
+      expect_subframe(old, 1'b0, UCI_ABORTABLE);
+      push_beats(old, build_beats(old, 1'b0), 0, 1, 1'b0);
+      wait_taken(old, old.beats_total);
+      commit_ok(combined_config(2));
+      wait_core(1000);
+      sf = send_subframe();
+      wait_taken(sf, 1);
+      wait_core(20);
+      uci_hold = 1'b0;
+      wait_collected(sf);
+      wait_decoder_free();
+      wait_uci_drained();
+      if (old.ready_cycle >= 0)
+        fail($sformatf("subframe %0d raised dec_ready with its ACK vector held", old.id));
+      if (!old.uci_aborted)
+        fail($sformatf("no abort beat after subframe %0d was abandoned", old.id));
+      expect_status((8'h1 << ST_OVERRUN) | (8'h1 << ST_DONE), 8'hFF);
+
+      commit_ok(cfg);
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      wait_uci_drained();
+      expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
     endtask
 
     // Each reset alone in mid-traffic, both together, at the minimum length
@@ -2284,6 +2743,7 @@
       wait_decoder_free();
       wait_uci_drained();
       test_reset_status();
+      test_fab_release();
     endtask
 
     // A reset at each cycle of a status transfer (DROP of a beat with no active set)
@@ -2368,6 +2828,242 @@
       wait_decoder_free();
     endtask
 
+    function bit clear_of(real since, real half);
+      real phase = since - half * $floor(since / half);
+      return phase > 0.4 && half - phase > 0.4;
+    endfunction
+
+    // Whether a change at that moment keeps 0.4 ns clear of both clocks' edges
+    function bit clear_of_edges(realtime moment);
+      return clear_of(moment - core_edge_time, core_period / 2.0) && clear_of(moment - fab_edge_time, fab_period / 2.0);
+    endfunction
+
+    // AHB-Lite releases HRESETn on a fab_clk edge E0, here offset ns after it, and the bound at
+    // the pin is 5.0 ns. The release must still keep clear of core_clk edges, so the falling
+    // edge that plans it is the first one whose E0, lead cycles on, gives such a release.
+    realtime fab_release_time;
+
+    task plan_fab_release(real offset, int lead = 0);
+      do begin
+        @(negedge fab_clk);
+        fab_release_time = $realtime + fab_period * (lead + 0.5) + offset;
+      end while (!clear_of_edges(fab_release_time));
+    endtask
+
+    // Fabric reset alone with the bus idle. It returns half a cycle before E0, and the
+    // transfers queued then take their address phases at E1, E2 and on.
+    task fab_reset_hold(real offset);
+      avoid_edges();
+      fab_rst_n = 1'b0;
+      wait_fab(5);
+      plan_fab_release(offset);
+    endtask
+
+    task fab_reset_release();
+      wait_until(fab_release_time);
+      fab_rst_n = 1'b1;
+    endtask
+
+    // These writes meet no commit in flight, so they take no wait state
+    function void check_no_wait(int id, string what);
+      if (ahb_wait_states[id] != 0)
+        fail($sformatf("%s held for %0d wait states", what, ahb_wait_states[id]));
+    endfunction
+
+    function void check_early(int id, bit [31:0] expected, string what);
+      if (ahb_read_data[id] !== expected)
+        fail($sformatf("%s: read %h, expected %h", what, ahb_read_data[id], expected));
+    endfunction
+
+    // Transfers in the first fabric cycles after a fabric reset alone, released offset ns
+    // after E0
+    task fab_release_transfers(real offset, cell_config_t cfg);
+      string after = $sformatf("after a fabric release %.1f ns past the edge", offset);
+      sf_record sf;
+      bit [31:0] value;
+      int writes[2];
+      int ids[2];
+      int result;
+
+      // Write at E1, read at E2
+      fab_reset_hold(offset);
+      writes[0] = ahb_push(1'b1, REG_USER_EN, 32'hA5);
+      ids[0] = ahb_push(1'b0, REG_ID, 32'h0);
+      fab_reset_release();
+      ahb_wait(ids[0]);
+      check_no_wait(writes[0], {"USER_EN write at E1 ", after});
+      check_early(ids[0], ID_VALUE, {"ID read at E2 ", after});
+      wait_fab(6);
+      ahb_read(REG_USER_EN, value);
+      if (value !== 32'hA5)
+        fail($sformatf("USER_EN written at E1 %s reads %h, expected a5", after, value));
+
+      // Read at E1, write at E2, the write read back through the bypass at E3
+      fab_reset_hold(offset);
+      ids[0] = ahb_push(1'b0, REG_ID, 32'h0);
+      writes[0] = ahb_push(1'b1, REG_USER_EN, 32'h5A);
+      ids[1] = ahb_push(1'b0, REG_USER_EN, 32'h0);
+      fab_reset_release();
+      ahb_wait(ids[1]);
+      check_no_wait(writes[0], {"USER_EN write at E2 ", after});
+      check_early(ids[0], ID_VALUE, {"ID read at E1 ", after});
+      check_early(ids[1], 32'h5A, {"USER_EN read at E3 right behind its write ", after});
+      wait_fab(6);
+      ahb_read(REG_USER_EN, value);
+      if (value !== 32'h5A)
+        fail($sformatf("USER_EN written at E2 %s reads %h, expected 5a", after, value));
+
+      // Write at E1 and its read back at E2, the same at E3 and E4
+      fab_reset_hold(offset);
+      writes[0] = ahb_push(1'b1, REG_USER_EN, 32'h3C);
+      ids[0] = ahb_push(1'b0, REG_USER_EN, 32'h0);
+      writes[1] = ahb_push(1'b1, REG_IRQ_ENABLE, 32'h1C3);
+      ids[1] = ahb_push(1'b0, REG_IRQ_ENABLE, 32'h0);
+      fab_reset_release();
+      ahb_wait(ids[1]);
+      check_no_wait(writes[0], {"USER_EN write at E1 ", after});
+      check_no_wait(writes[1], {"IRQ_ENABLE write at E3 ", after});
+      check_early(ids[0], 32'h3C, {"USER_EN read at E2 right behind its write ", after});
+      check_early(ids[1], 32'h1C3, {"IRQ_ENABLE read at E4 right behind its write ", after});
+
+      // COMMIT at E1 commits the cleared registers: a set with no user, so the next subframe's
+      // beats are dropped
+      fab_reset_hold(offset);
+      writes[0] = ahb_push(1'b1, REG_COMMIT, 32'h1);
+      ids[0] = ahb_push(1'b0, REG_COMMIT, 32'h0);
+      commit_in_flight = 1'b1;
+      commit_snapshot = '0;
+      result_known = 1'b0;
+      fab_reset_release();
+      ahb_wait(ids[0]);
+      check_early(ids[0], 32'h1, {"COMMIT read at E2 right behind a commit written at E1 ", after});
+      finish_commit(result);
+      status_allowed = (9'h1 << ST_COMMIT_OK) | (9'h1 << ST_DROP);
+      expect_status(8'h1 << ST_COMMIT_OK);
+      sf = new_subframe(cfg);
+      expect_subframe(sf, 1'b0, UCI_NONE);
+      push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b0);
+      wait_source_idle();
+      wait_core(3000);
+      if (dec_ready !== 1'b0) begin
+        fail("dec_ready rose for a subframe of the set with no user");
+        manual_release();
+        wait_decoder_free();
+      end
+      expect_status(8'h1 << ST_DROP, 8'hFF, 8'h1 << ST_DONE);
+    endtask
+
+    // Both resets low, fab_rst_n released offset ns after E0 and core_rst_n shift half core
+    // cycles from it (negative: before). The COMMIT comes at E1, or at E2 behind a USER_EN
+    // write at E1. It waits for the core, then an empty set is accepted, and user 0 with its
+    // cleared registers refused.
+    task reset_together(int shift, bit second_edge, real offset, cell_config_t cfg);
+      string what = $sformatf("both resets, the core released %0d half cycles from the fabric %.1f ns past the edge, COMMIT at E%0d",
+                              shift, offset, second_edge ? 2 : 1);
+      cell_config_t committed = '0;
+      realtime core_release;
+      int write_id = -1;
+      int reads[2];
+      int result;
+      int expected;
+      sf_record sf;
+
+      avoid_edges();
+      core_rst_n = 1'b0;
+      fab_rst_n = 1'b0;
+      wait_fab(6);
+      plan_fab_release(offset, 3);
+      core_release = fab_release_time + shift * core_period / 2.0;
+      for (int step = 1; !clear_of_edges(core_release); step++)
+        core_release += (step % 2 ? 0.5 : -0.5) * step;
+      if (second_edge)
+        committed.user_en = 8'h01;
+      fork
+        begin
+          wait_until(core_release);
+          core_rst_n = 1'b1;
+        end
+        begin
+          repeat (3)
+            @(negedge fab_clk);
+          if (second_edge)
+            write_id = ahb_push(1'b1, REG_USER_EN, 32'h1);
+          void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
+          reads[0] = ahb_push(1'b0, REG_COMMIT, 32'h0);
+          reads[1] = ahb_push(1'b0, REG_RESULT, 32'h0);
+          commit_in_flight = 1'b1;
+          commit_snapshot = committed;
+          result_known = 1'b0;
+          fab_reset_release();
+        end
+      join
+      ahb_wait(reads[1]);
+      if (second_edge)
+        check_no_wait(write_id, {"USER_EN write at E1, ", what});
+      check_early(reads[0], 32'h1, {"COMMIT read right behind the commit write, ", what});
+      check_early(reads[1], RESULT_NONE, {"RESULT read while the commit waits, ", what});
+
+      // The commit ends with its own result and event, and nothing else is raised
+      finish_commit(result);
+      note($sformatf("both resets, the core released %0.3f ns from the fabric, COMMIT at E%0d: RESULT %0d",
+                     core_release - fab_release_time, second_edge ? 2 : 1, result));
+      expected = second_edge ? ST_COMMIT_REFUSED : ST_COMMIT_OK;
+      status_allowed = 9'h1 << expected;
+      ahb_write(REG_IRQ_ENABLE, 32'h1FF);
+      wait_fab(SETTLE_FAB);
+      if (irq !== 1'b1)
+        fail({"irq low after the commit ended, ", what});
+      expect_status(8'h1 << expected, 8'hFF, ~(8'h1 << expected));
+      wait_fab(3);
+      if (irq !== 1'b0)
+        fail({"irq high after the commit event was cleared, ", what});
+
+      // No set with user 0 is pending, so a beat is dropped
+      status_allowed[ST_DROP] = 1'b1;
+      llr_queue.push_back(probe_beat());
+      wait_source_idle();
+      expect_status(8'h1 << ST_DROP, 8'hFF, ~(8'h1 << ST_DROP));
+
+      // Configured and collected as usual
+      status_allowed = 9'h0;
+      commit_ok(cfg);
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      expect_status((8'h1 << ST_DONE) | (8'h1 << ST_COMMIT_OK), 8'hFF, ~((8'h1 << ST_DONE) | (8'h1 << ST_COMMIT_OK)));
+    endtask
+
+    // Transfers in the first and second fabric cycle after a fabric reset alone, released early
+    // and late in the allowed window, and a commit written right after both resets
+    task test_fab_release();
+      cell_config_t cfg = small_config('h0555);
+      int shifts[9] = '{-6, -4, -2, -1, 0, 1, 2, 4, 6};
+      sf_record sf;
+
+      ahb_write(REG_IRQ_ENABLE, 32'hFF);
+      commit_ok(cfg);
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      status_allowed = 9'h0;
+
+      fab_release_transfers(0.5, cfg);
+      fab_release_transfers(4.5, cfg);
+
+      foreach (shifts[i])
+        for (int commit_edge = 1; commit_edge <= 2; commit_edge++)
+          reset_together(shifts[i], commit_edge == 2, ((i + commit_edge) % 2 == 0) ? 0.5 : 4.5, cfg);
+
+      // The block is configured as usual afterwards
+      ahb_write(REG_IRQ_ENABLE, 32'hFF);
+      status_allowed = (9'h1 << ST_COMMIT_OK) | (9'h1 << ST_DONE);
+      commit_ok(cfg);
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      expect_status((8'h1 << ST_DONE) | (8'h1 << ST_COMMIT_OK));
+    endtask
+
     // Smallest block of each modulation order on the most PRBs a retransmission can take,
     // and eight users of the smallest QPSK block sharing the cell
     task collect_corner(cell_config_t cfg, string what);
@@ -3041,6 +3737,7 @@
       "reset_commit": steps.test_reset_commit();
       "reset_status": steps.test_reset_status();
       "resets":       steps.test_resets();
+      "fab_release":  steps.test_fab_release();
       "ahb":          steps.test_ahb();
       "done_lost":    steps.test_done_lost();
       "corners":      steps.test_corners();
