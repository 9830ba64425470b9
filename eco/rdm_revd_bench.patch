--- a/tb/rdm_tb.sv
+++ b/tb/rdm_tb.sv
@@ -780,6 +780,7 @@
   bit [31:0] ahb_read_data[int];
   int ahb_wait_states[int];
   realtime ahb_done_time[int];
+  bit ahb_wait_allowed[int];
   bit ahb_address_valid = 1'b0;
   bit ahb_data_valid = 1'b0;
   ahb_request_t ahb_address_phase;
@@ -860,7 +861,7 @@
     if (!request.select)
       return;
     if (!request.write) begin
-      if (waits != 0)
+      if (waits != 0 && !ahb_wait_allowed.exists(request.id))
         fail($sformatf("read of %03h held for %0d wait states", address, waits));
       check_register_read(address, data, in_reset, uncertain);
       return;
@@ -1418,6 +1419,53 @@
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
+    // Each set once with the symbols back to back, held to the 2,600-cycle bound. A miss is
+    // still measured, so the wait runs on past the limit.
+    task workload_bursts();
+      sf_record sf;
+      uci_ready_percent = 100;
+      for (int n = 0; n < 4; n++) begin
+        commit_ok(burst_workload_config(n));
+        sf = new_subframe(bench_pending);
+        sf.collect_limit = 2600;
+        expect_subframe(sf, 1'b1, UCI_FULL);
+        push_beats(sf, build_beats(sf, 1'b0), 0, 1, 1'b1);
+        wait_collected(sf, 8000);
+        wait_decoder_free();
+        wait_uci_drained();
+        uci_note(sf);
+        if (sf.reads != STREAM_WORDS)
+          fail($sformatf("subframe %0d: %0d of %0d words read and compared", sf.id, sf.reads, STREAM_WORDS));
+        expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
+      end
     endtask
 
     // Several users, all modulations, rv 0 to 3, ACK/RI kinds, gaps and backpressure
@@ -2284,6 +2332,7 @@
       wait_decoder_free();
       wait_uci_drained();
       test_reset_status();
+      test_fab_release();
     endtask
 
     // A reset at each cycle of a status transfer (DROP of a beat with no active set)
@@ -2368,6 +2417,125 @@
       wait_decoder_free();
     endtask
 
+    // Fabric reset alone with the bus idle. It returns half a cycle before edge E0, and the
+    // transfers queued then take their address phases at E1, E2 and on.
+    task fab_reset_hold();
+      avoid_edges();
+      fab_rst_n = 1'b0;
+      wait_fab(5);
+      @(negedge fab_clk);
+    endtask
+
+    // AHB-Lite releases HRESETn just after an edge, so the release comes within 2 ns of E0
+    task fab_reset_release();
+      @(posedge fab_clk);
+      #0.5;
+      avoid_edges();
+      fab_rst_n = 1'b1;
+    endtask
+
+    // A read queued right after a fabric reset may be held, and must return its value in the end
+    function int early_read(int address);
+      int id = ahb_push(1'b0, address, 32'h0);
+      ahb_wait_allowed[id] = 1'b1;
+      return id;
+    endfunction
+
+    function void check_early(int id, bit [31:0] expected, string what);
+      if (ahb_read_data[id] !== expected)
+        fail($sformatf("%s: read %h, expected %h", what, ahb_read_data[id], expected));
+    endfunction
+
+    // Transfers in the first and second fabric cycle after a fabric reset alone, and a commit
+    // written in the first
+    task test_fab_release();
+      cell_config_t cfg = small_config('h0555);
+      sf_record sf;
+      bit [31:0] value;
+      int ids[2];
+      int result;
+
+      ahb_write(REG_IRQ_ENABLE, 32'hFF);
+      commit_ok(cfg);
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      status_allowed = 9'h0;
+
+      // Write at E1, read at E2
+      fab_reset_hold();
+      void'(ahb_push(1'b1, REG_USER_EN, 32'hA5));
+      ids[0] = early_read(REG_ID);
+      fab_reset_release();
+      ahb_wait(ids[0]);
+      check_early(ids[0], ID_VALUE, "ID read at the second edge after a fabric reset");
+      wait_fab(6);
+      ahb_read(REG_USER_EN, value);
+      if (value !== 32'hA5)
+        fail($sformatf("USER_EN written at the first edge after a fabric reset reads %h, expected a5", value));
+
+      // Read at E1, write at E2, the write read back through the bypass at E3
+      fab_reset_hold();
+      ids[0] = early_read(REG_ID);
+      void'(ahb_push(1'b1, REG_USER_EN, 32'h5A));
+      ids[1] = early_read(REG_USER_EN);
+      fab_reset_release();
+      ahb_wait(ids[1]);
+      check_early(ids[0], ID_VALUE, "ID read at the first edge after a fabric reset");
+      check_early(ids[1], 32'h5A, "USER_EN read right behind a write at the second edge after a fabric reset");
+      wait_fab(6);
+      ahb_read(REG_USER_EN, value);
+      if (value !== 32'h5A)
+        fail($sformatf("USER_EN written at the second edge after a fabric reset reads %h, expected 5a", value));
+
+      // Write at E1 and its read back at E2, the same at E3 and E4
+      fab_reset_hold();
+      void'(ahb_push(1'b1, REG_USER_EN, 32'h3C));
+      ids[0] = early_read(REG_USER_EN);
+      void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'h1C3));
+      ids[1] = early_read(REG_IRQ_ENABLE);
+      fab_reset_release();
+      ahb_wait(ids[1]);
+      check_early(ids[0], 32'h3C, "USER_EN read at the second edge after a fabric reset, right behind its write");
+      check_early(ids[1], 32'h1C3, "IRQ_ENABLE read at the fourth edge after a fabric reset, right behind its write");
+
+      // COMMIT at E1 commits the cleared registers: a set with no user, so the next subframe's
+      // beats are dropped
+      fab_reset_hold();
+      void'(ahb_push(1'b1, REG_COMMIT, 32'h1));
+      ids[0] = early_read(REG_COMMIT);
+      commit_in_flight = 1'b1;
+      commit_snapshot = '0;
+      result_known = 1'b0;
+      fab_reset_release();
+      ahb_wait(ids[0]);
+      if (ahb_read_data[ids[0]] !== 32'h1)
+        fail($sformatf("COMMIT reads %h right behind a commit written at the first edge after a fabric reset",
+                       ahb_read_data[ids[0]]));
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
+
+      // The block is configured as usual afterwards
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
@@ -3041,6 +3209,7 @@
       "reset_commit": steps.test_reset_commit();
       "reset_status": steps.test_reset_status();
       "resets":       steps.test_resets();
+      "fab_release":  steps.test_fab_release();
       "ahb":          steps.test_ahb();
       "done_lost":    steps.test_done_lost();
       "corners":      steps.test_corners();
