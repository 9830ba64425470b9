Release 1.2: the ACK/RI pass of the row reader sends a four-LLR beat a cycle
from a second row buffer and overlaps the next row's store read with the beats
of the current one.

Reason: the testbench run uci_burst fails on release 1.1 (review finding R24).
With full ACK and RI vectors and the data symbols back to back, the pass took
about 9,930 cycles, one LLR pair a cycle after each row's read, so collection
ended 9,242 cycles (16QAM, 25 PRBs) and 10,012 cycles (64QAM, 20 PRBs) after
the last beat, beyond one symbol period of 8,200 cycles.

The testbench follows: the uci_burst run, which also runs the uci_max test, is
a sign-off run, holds both back-to-back cases to 8,200 cycles and prints
FIGURE uci_burst_cycles; it checks the collection delay against the cycles
that uci_tready is held low, the ACK/RI rate, an abandon in mid-pass and vectors
of users 4 to 7. The unit benches of the row reader and the ACK/RI output check
beats in consecutive cycles and vectors of every modulation.

make applies this patch to a copy of rtl/, tb/ and tests/ in build/uci/src;
the released files stay as they are, so that make still rebuilds release
1.1's database.

diff --git a/rtl/rdm_row_reader.sv b/rtl/rdm_row_reader.sv
index fc66d4a..f9accf0 100644
--- a/rtl/rdm_row_reader.sv
+++ b/rtl/rdm_row_reader.sv
@@ -1,6 +1,7 @@
 // Reads the channel-interleaver matrix back out of the store in two passes. The ACK/RI
 // pass reads each user's bottom rows from the last row up, picks the ACK or RI columns
-// in the order of TS 36.212 5.2.2.8 and packs the coded vectors into four-LLR beats.
+// in the order of TS 36.212 5.2.2.8 and sends the coded vectors a four-LLR beat a cycle
+// from a second symbol buffer, so the next row's read overlaps the current row's beats.
 // The data pass reads whole rows (three QPSK rows at a time) into a row buffer, walks it
 // in windows of twelve LLRs, zeroes ACK entries, drops RI entries and feeds an
 // accumulator that hands out LANES LLRs a cycle. One store read is outstanding at a time;
@@ -103,13 +104,14 @@ module rdm_row_reader #(
   logic       launch_uci;
   logic       row_free;
   logic       symbols_valid;
+  logic       uci_room;
 
   assign slot_idle    = !rd_valid && !in_flight && !pending;
   assign data_arrives = (rd_data_valid && in_flight && !read_uci && data_run) || pending;
   assign data_capture = data_arrives && row_free;
   assign uci_capture  = rd_data_valid && in_flight && read_uci && uci_run;
   assign launch_data  = data_want && (slot_idle || data_capture);
-  assign launch_uci   = uci_want && !data_want && slot_idle && !symbols_valid;
+  assign launch_uci   = uci_want && !data_want && (slot_idle || uci_capture) && uci_room;
 
   // ==== set lookup for both passes; a read setup goes first ====
 
@@ -598,48 +600,46 @@ module rdm_row_reader #(
   assign dp_llr  = gather[LANES*5-1:0];
   assign dp_user = gather_user;
 
-  // ==== ACK/RI pass: symbols of one row, emitted a pair of LLRs a cycle ====
+  // ==== ACK/RI pass: the captured row and the row being sent, a beat a cycle ====
 
   logic [119:0] symbol_llr;
-  logic [129:0] symbol_reach;
-  logic [9:0]   symbol_pair [4][4];
   logic [2:0]   symbols_user;
   logic         symbols_kind;
   logic [1:0]   symbols_qm;
   logic [2:0]   symbols_count;
   logic         symbols_end;
   logic         symbols_final;
-  logic [1:0]   symbol;
-  logic [1:0]   pair;
-  logic [9:0]   pair_llr;
-  logic         last_pair_of_row;
-  logic         last_pair;
-  logic [9:0]   half;
-  logic         half_valid;
+  logic [2:0]   row_last_beat;
+  logic [119:0] emit_llr;
+  logic         emit_valid;
+  logic [2:0]   emit_user;
+  logic         emit_kind;
+  logic [1:0]   emit_qm;
+  logic [2:0]   last_beat;
+  logic         emit_pad;
+  logic         emit_end;
+  logic         emit_final;
+  logic [2:0]   beat;
+  logic         row_end;
+  logic         emit_done;
+  logic         emit_busy;
+  logic         move;
+  logic [19:0]  beat_llr;
   logic         beat_free;
   logic         step;
   logic         uq_final;
 
-  assign last_pair_of_row = (3'(symbol) == symbols_count - 3'd1)
-                            && (pair == ((symbols_qm == QAM64) ? 2'd2 : (symbols_qm == QAM16) ? 2'd1 : 2'd0));
-  assign last_pair        = last_pair_of_row && symbols_end;
-  assign beat_free        = !uq_valid || uq_ready;
-  assign step             = symbols_valid && ((!half_valid && !last_pair) || beat_free);
+  assign beat_free = !uq_valid || uq_ready;
+  assign step      = emit_valid && beat_free;
+  assign row_end   = (beat == last_beat);
+  assign emit_done = step && row_end;
+  assign emit_busy = emit_valid && !emit_done;
+  assign move      = symbols_valid && !emit_busy;
 
-  // Pairs by symbol and pair number, over all four values of each. A zero pair
-  // on top of the symbols stands in for symbol 3 with pair 3, so every select is
-  // defined. Pair 3 itself never occurs.
-  assign symbol_reach = {10'd0, symbol_llr};
-
-  always_comb begin
-    for (int t = 0; t < 4; t++) begin
-      for (int p = 0; p < 4; p++) begin
-        symbol_pair[t][p] = symbol_reach[(6 * t + 2 * p) * 5 +: 10];
-      end
-    end
-  end
-
-  assign pair_llr = symbol_pair[symbol][pair];
+  // An ACK/RI read is launched only when a buffer will be free for its row. The row
+  // then never waits in the store's output, where it would hold the read slot and
+  // make data reads wait for a stalled ACK/RI stream.
+  assign uci_room = !(symbols_valid && emit_busy) && !(uci_capture && (symbols_valid || emit_busy));
 
   logic symbol_clk;
 
@@ -668,8 +668,6 @@ module rdm_row_reader #(
       symbols_count <= '0;
       symbols_end   <= 1'b0;
       symbols_final <= 1'b0;
-      symbol        <= '0;
-      pair          <= '0;
     end else if (abandon) begin
       symbols_valid <= 1'b0;
     end else if (uci_capture) begin
@@ -680,25 +678,92 @@ module rdm_row_reader #(
       symbols_count <= meta_symbols;
       symbols_end   <= meta_vector_end;
       symbols_final <= meta_vector_final;
-      symbol        <= 2'd0;
-      pair          <= 2'd0;
+    end else if (move) begin
+      symbols_valid <= 1'b0;
+    end
+  end
+
+  // last beat of a row of 1 to 4 symbols
+  always_comb begin
+    case (symbols_qm)
+      QAM16: row_last_beat = symbols_count - 3'd1;
+      QAM64: begin
+        case (symbols_count)
+          3'd1:    row_last_beat = 3'd1;
+          3'd2:    row_last_beat = 3'd2;
+          3'd3:    row_last_beat = 3'd4;
+          default: row_last_beat = 3'd5;
+        endcase
+      end
+      default: row_last_beat = (symbols_count > 3'd2) ? 3'd1 : 3'd0;
+    endcase
+  end
+
+  // The sent row loads by enable on the core clock, because this change goes
+  // into a signed-off layout whose clock gates stay as they are.
+  always_ff @(posedge clk) begin
+    if (move) begin
+      emit_llr <= symbol_llr;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      emit_valid <= 1'b0;
+      emit_user  <= '0;
+      emit_kind  <= 1'b0;
+      emit_qm    <= QPSK;
+      last_beat  <= '0;
+      emit_pad   <= 1'b0;
+      emit_end   <= 1'b0;
+      emit_final <= 1'b0;
+      beat       <= '0;
+    end else if (abandon) begin
+      emit_valid <= 1'b0;
+    end else if (move) begin
+      emit_valid <= 1'b1;
+      emit_user  <= symbols_user;
+      emit_kind  <= symbols_kind;
+      emit_qm    <= symbols_qm;
+      last_beat  <= row_last_beat;
+      emit_pad   <= symbols_count[0] && (symbols_qm != QAM16);
+      emit_end   <= symbols_end;
+      emit_final <= symbols_final;
+      beat       <= 3'd0;
     end else if (step) begin
-      if (last_pair_of_row) begin
-        symbols_valid <= 1'b0;
-      end else if (pair == ((symbols_qm == QAM64) ? 2'd2 : (symbols_qm == QAM16) ? 2'd1 : 2'd0)) begin
-        pair   <= 2'd0;
-        symbol <= symbol + 2'd1;
+      if (row_end) begin
+        emit_valid <= 1'b0;
       end else begin
-        pair <= pair + 2'd1;
+        beat <= beat + 3'd1;
       end
     end
   end
 
-  // beats of four LLRs; the last beat of a vector is padded with zeros
+  // lane j: LLR s = 4 beat + j of the row, bit s mod Qm of symbol s / Qm
+  always_comb begin
+    beat_llr = '0;
+    for (int j = 0; j < 4; j++) begin
+      case ({emit_qm, beat})
+        {QAM16, 3'd0}: beat_llr[5*j +: 5] = emit_llr[(0 + j) * 5 +: 5];
+        {QAM16, 3'd1}: beat_llr[5*j +: 5] = emit_llr[(6 + j) * 5 +: 5];
+        {QAM16, 3'd2}: beat_llr[5*j +: 5] = emit_llr[(12 + j) * 5 +: 5];
+        {QAM16, 3'd3}: beat_llr[5*j +: 5] = emit_llr[(18 + j) * 5 +: 5];
+        {QAM64, 3'd0}: beat_llr[5*j +: 5] = emit_llr[(0 + j) * 5 +: 5];
+        {QAM64, 3'd1}: beat_llr[5*j +: 5] = emit_llr[(4 + j) * 5 +: 5];
+        {QAM64, 3'd2}: beat_llr[5*j +: 5] = emit_llr[(8 + j) * 5 +: 5];
+        {QAM64, 3'd3}: beat_llr[5*j +: 5] = emit_llr[(12 + j) * 5 +: 5];
+        {QAM64, 3'd4}: beat_llr[5*j +: 5] = emit_llr[(16 + j) * 5 +: 5];
+        {QAM64, 3'd5}: beat_llr[5*j +: 5] = emit_llr[(20 + j) * 5 +: 5];
+        {QPSK, 3'd0}:  beat_llr[5*j +: 5] = emit_llr[(6 * (j / 2) + j % 2) * 5 +: 5];
+        {QPSK, 3'd1}:  beat_llr[5*j +: 5] = emit_llr[(12 + 6 * (j / 2) + j % 2) * 5 +: 5];
+        default: ;
+      endcase
+    end
+  end
+
+  // the last beat of a vector is padded with zeros
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      half          <= '0;
-      half_valid    <= 1'b0;
       uq_valid      <= 1'b0;
       uq_llr        <= '0;
       uq_user       <= '0;
@@ -707,7 +772,6 @@ module rdm_row_reader #(
       uq_final      <= 1'b0;
       uci_pass_done <= 1'b0;
     end else if (abandon) begin
-      half_valid    <= 1'b0;
       uq_valid      <= 1'b0;
       uci_pass_done <= 1'b0;
     end else begin
@@ -717,18 +781,12 @@ module rdm_row_reader #(
         uq_valid <= 1'b0;
       end
       if (step) begin
-        if (!half_valid && !last_pair) begin
-          half       <= pair_llr;
-          half_valid <= 1'b1;
-        end else begin
-          half_valid <= 1'b0;
-          uq_valid   <= 1'b1;
-          uq_llr     <= half_valid ? {pair_llr, half} : {10'd0, pair_llr};
-          uq_user    <= symbols_user;
-          uq_kind    <= symbols_kind;
-          uq_last    <= last_pair;
-          uq_final   <= symbols_final;
-        end
+        uq_valid <= 1'b1;
+        uq_llr   <= (row_end && emit_pad) ? {10'd0, beat_llr[9:0]} : beat_llr;
+        uq_user  <= emit_user;
+        uq_kind  <= emit_kind;
+        uq_last  <= row_end && emit_end;
+        uq_final <= emit_final;
       end
     end
   end
diff --git a/tb/rdm_tb.sv b/tb/rdm_tb.sv
index 046a624..12a25c6 100644
--- a/tb/rdm_tb.sv
+++ b/tb/rdm_tb.sv
@@ -61,7 +61,13 @@ module rdm_tb;
     int mismatches[2];
     int reads;
     int uci_received;
+    longint uci_first_cycle;
     longint uci_last_cycle;
+    int uci_run;
+    int uci_longest_run;
+    longint uci_stalls_from;
+    longint uci_stalls;
+    int uci_waiting;
 
     function new(int id);
       this.id = id;
@@ -72,6 +78,8 @@ module rdm_tb;
       last_cycle = -1;
       ready_cycle = -1;
       uci_last_cycle = -1;
+      uci_stalls = -1;
+      uci_waiting = -1;
     endfunction
   endclass
 
@@ -110,6 +118,8 @@ module rdm_tb;
   real fab_period = 10.0;
   int errors = 0;
   longint max_collect_cycles = -1;
+  longint uci_burst_cycles = -1;
+  longint uci_stall_cycles = 0;
 
   random_source rng_test = new(64'd1);
   random_source rng_source = new(64'd2);
@@ -344,8 +354,10 @@ module rdm_tb;
       return;
     sf = subframes[beat.subframe];
     sf.beats_taken++;
-    if (sf.beats_taken == sf.symbol10_beats)
+    if (sf.beats_taken == sf.symbol10_beats) begin
       sf.symbol10_cycle = core_cycle;
+      sf.uci_stalls_from = uci_stall_cycles;
+    end
     if (sf.beats_taken == sf.beats_total) begin
       sf.last_cycle = core_cycle;
       stray_decoder = 1'b0;
@@ -435,6 +447,7 @@ module rdm_tb;
 
   function automatic void uci_receive(bit [25:0] beat);
     uci_expect_t head;
+    sf_record sf;
     uci_received++;
 
     if (uci_open && beat[23:20] != uci_open_tag)
@@ -480,8 +493,14 @@ module rdm_tb;
       fail($sformatf("unexpected ACK/RI beat %h", beat));
     end else begin
       head = uci_expected.pop_front();
-      subframes[head.subframe].uci_received++;
-      subframes[head.subframe].uci_last_cycle = core_cycle;
+      sf = subframes[head.subframe];
+      sf.uci_received++;
+      if (sf.uci_received == 1)
+        sf.uci_first_cycle = core_cycle;
+      sf.uci_run = (sf.uci_last_cycle == core_cycle - 1) ? sf.uci_run + 1 : 1;
+      if (sf.uci_run > sf.uci_longest_run)
+        sf.uci_longest_run = sf.uci_run;
+      sf.uci_last_cycle = core_cycle;
       if (head.beat != beat)
         fail($sformatf("ACK/RI mismatch in %s: expected tlast %b tuser %h data %h, got tlast %b tuser %h data %h",
                        uci_describe(head), head.beat[25], head.beat[24:20], head.beat[19:0],
@@ -493,9 +512,13 @@ module rdm_tb;
     uci_open_tag = beat[23:20];
   endfunction
 
+  // Cycles in which a beat waits on uci_tready. The count changes after the edge, so every
+  // process that reads it at that edge sees the same value in every simulator.
   always @(posedge core_clk) begin : uci_sink
     if (core_checks_on && core_rst_n === 1'b1 && uci_tvalid === 1'b1 && uci_tready === 1'b1)
       uci_receive({uci_tlast, uci_tuser, uci_tdata});
+    if (core_checks_on && core_rst_n === 1'b1 && uci_tvalid === 1'b1 && uci_tready !== 1'b1)
+      uci_stall_cycles <= uci_stall_cycles + 1;
     uci_tready <= !uci_hold && rng_sink.chance(uci_ready_percent);
   end
 
@@ -596,6 +619,12 @@ module rdm_tb;
       fail($sformatf("dec_ready rose for subframe %0d before its last beat", sf.id));
     sf.ready_cycle = tick - 1;
     cycles = tick - 1 - sf.last_cycle;
+    if (sf.symbol10_cycle >= 0)
+      sf.uci_stalls = uci_stall_cycles - sf.uci_stalls_from;
+    sf.uci_waiting = 0;
+    foreach (uci_expected[i])
+      if (uci_expected[i].subframe == sf.id)
+        sf.uci_waiting++;
     note($sformatf("subframe %0d collected, %0d cycles after its last beat", sf.id, cycles));
     if (cycles > max_collect_cycles)
       max_collect_cycles = cycles;
@@ -934,6 +963,8 @@ module rdm_tb;
     note($sformatf("LLR beats %0d sent %0d taken, longest input stall %0d; ACK/RI beats %0d expected %0d received %0d discarded %0d aborts; decoder reads %0d, %0d bank words wrong",
                    llr_beats_sent, llr_beats_taken, llr_max_stall, uci_pushed, uci_received, uci_discarded,
                    uci_aborts, reads_checked, word_reports));
+    if (uci_burst_cycles >= 0)
+      $display("FIGURE uci_burst_cycles %0d", uci_burst_cycles);
     $display("FIGURE collect_cycles %0d", max_collect_cycles);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -1248,11 +1279,12 @@ module rdm_tb;
       end
     endtask
 
-    task wait_collected(sf_record sf);
+    // A test that measures how far a subframe misses its limit waits longer than the limit
+    task wait_collected(sf_record sf, int patience = 200);
       wait_taken(sf, sf.beats_total);
       while (sf.ready_cycle < 0) begin
         @(posedge core_clk);
-        if (core_cycle - sf.last_cycle > sf.collect_limit + 200) begin
+        if (core_cycle - sf.last_cycle > sf.collect_limit + patience) begin
           fail($sformatf("subframe %0d not collected %0d cycles after its last beat", sf.id, core_cycle - sf.last_cycle));
           stop_run();
         end
@@ -2445,6 +2477,8 @@ module rdm_tb;
       wait_uci_drained();
       uci_note(sf);
       uci_note(next);
+      check_uci_rate(sf, 4);
+      check_uci_rate(next, 4);
 
       // 64QAM on 20 PRBs with full vectors and the smallest 64QAM block, held to one symbol period
       cfg.user[0] = with_uci(make_user(20, 3, 3, 'h51C1, 432, 1, 0, 0, 0), 960, 2, 960, 2);
@@ -2454,37 +2488,195 @@ module rdm_tb;
       wait_decoder_free();
       wait_uci_drained();
       uci_note(sf);
+      check_uci_rate(sf, 6);
       symbol_period = 0;
       expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
     endtask
 
-    // The same vectors with the symbols back to back. The ACK/RI pass then runs on well past the
-    // last beat and collection misses one symbol period, so this test is run by hand only.
-    task test_uci_burst();
+    // Full vectors: 16QAM on 25 PRBs (case 0, also the backpressure cases) and 64QAM on 20 PRBs
+    function cell_config_t uci_burst_config(int index);
       cell_config_t cfg = '0;
-      sf_record sf;
-      int cycles;
-      ahb_write(REG_IRQ_ENABLE, 32'hFF);
-      status_allowed = 8'h0;
       cfg.cell_id = 402;
       cfg.subframe = 8;
       cfg.user_en = 8'h01;
-      cfg.user[0] = with_uci(make_user(25, 2, 0, 'h51C0, 3072, 2, 0, 0, 0), 1200, 2, 1200, 2);
+      if (index == 0)
+        cfg.user[0] = with_uci(make_user(25, 2, 0, 'h51C0, 3072, 2, 0, 0, 0), 1200, 2, 1200, 2);
+      else
+        cfg.user[0] = with_uci(make_user(20, 3, 3, 'h51C1, 432, 1, 0, 0, 0), 960, 2, 960, 2);
+      return cfg;
+    endfunction
+
+    // One subframe of the committed set with the symbols back to back, held to one symbol
+    // period. A miss is still measured, so the wait runs on past the limit.
+    task send_burst(output sf_record sf);
+      sf = send_subframe();
+      sf.collect_limit = 8200;
+      wait_collected(sf, 8000);
+      wait_decoder_free();
+      wait_uci_drained();
+      uci_note(sf);
+    endtask
+
+    // The same vectors with the symbols back to back, uci_tready high. Returns the cycles from
+    // symbol 10 to collection in the first case, the reference of the backpressure cases.
+    task uci_burst_cases(output longint reference);
+      sf_record sf;
+      uci_ready_percent = 100;
       for (int n = 0; n < 2; n++) begin
-        commit_ok(cfg);
+        commit_ok(uci_burst_config(n));
+        send_burst(sf);
+        if (n == 0)
+          reference = sf.ready_cycle - sf.symbol10_cycle;
+        if (sf.ready_cycle - sf.last_cycle > uci_burst_cycles)
+          uci_burst_cycles = sf.ready_cycle - sf.last_cycle;
+      end
+    endtask
+
+    // uci_tready low delays only the ACK/RI pass. Once the output FIFO's sixteen beats are full
+    // the pass stops, and each cycle in which a beat waits on uci_tready delays collection by at
+    // most one cycle against the same subframe with uci_tready high. Both are counted from the
+    // end of symbol 10, because a running ACK/RI pass slows symbol 11's input and a stopped one
+    // does not, which moves the last beat.
+    function void check_uci_stalls(sf_record sf, longint reference, string what);
+      longint cycles = sf.ready_cycle - sf.symbol10_cycle;
+      note($sformatf("%s: collected %0d cycles after symbol 10 (%0d after the last beat), %0d with uci_tready high, %0d cycles of beats waiting on uci_tready, %0d ACK/RI beats left at dec_ready",
+                     what, cycles, sf.ready_cycle - sf.last_cycle, reference, sf.uci_stalls, sf.uci_waiting));
+      if (sf.uci_stalls < 0)
+        fail($sformatf("%s: no stall count for subframe %0d", what, sf.id));
+      if (sf.uci_waiting > 16)
+        fail($sformatf("%s: %0d ACK/RI beats of subframe %0d not yet sent at dec_ready, more than the FIFO holds",
+                       what, sf.uci_waiting, sf.id));
+      if (cycles > reference + sf.uci_stalls)
+        fail($sformatf("%s: collected %0d cycles after symbol 10, over %0d with uci_tready high plus %0d stalled",
+                       what, cycles, reference, sf.uci_stalls));
+    endfunction
+
+    task uci_backpressure_cases(longint reference);
+      sf_record sf;
+      int hold_ends[2] = '{0, 3000};
+      commit_ok(uci_burst_config(0));
+
+      // uci_tready low from the first beat until the last, and until 3,000 cycles after it
+      foreach (hold_ends[i]) begin
+        uci_hold = 1'b1;
         sf = send_subframe();
-        sf.collect_limit = 20000;
-        wait_collected(sf);
+        sf.collect_limit = 8200;
+        wait_taken(sf, sf.beats_total);
+        while (core_cycle < sf.last_cycle + hold_ends[i])
+          @(posedge core_clk);
+        if (sf.ready_cycle >= 0)
+          fail("subframe collected while uci_tready was held low with its ACK/RI beats waiting");
+        uci_hold = 1'b0;
+        wait_collected(sf, 8000);
         wait_decoder_free();
         wait_uci_drained();
         uci_note(sf);
-        cycles = int'(sf.ready_cycle - sf.last_cycle);
-        if (cycles > 8200)
-          fail($sformatf("subframe %0d collected %0d cycles after its last beat, over 8200", sf.id, cycles));
-        cfg.user[0] = with_uci(make_user(20, 3, 3, 'h51C1, 432, 1, 0, 0, 0), 960, 2, 960, 2);
+        check_uci_stalls(sf, reference, (hold_ends[i] == 0) ? "uci_tready held low until the last beat"
+                                                            : "uci_tready held low until 3,000 cycles after the last beat");
       end
+
+      // uci_tready low in 40% of cycles, at random
+      uci_ready_percent = 60;
+      send_burst(sf);
+      check_uci_stalls(sf, reference, "uci_tready low at random");
+      uci_ready_percent = 100;
     endtask
 
+    // Vectors of four users, one in each modulation and one more on 64QAM, whose last rows
+    // hold one, two, three and four coded symbols, under backpressure
+    task uci_mixed_case();
+      cell_config_t cfg = '0;
+      sf_record sf;
+      cfg.cell_id = 415;
+      cfg.subframe = 2;
+      cfg.user_en = 8'b0100_1101;
+      cfg.user[0] = with_uci(make_user(3, 3, 1, 'h5150, 1056, 1, 0, 0, 0), 7, 1, 5, 0);
+      cfg.user[2] = with_uci(make_user(4, 1, 2, 'h5152, 280, 1, 0, 0, 0), 3, 2, 6, 1);
+      cfg.user[3] = with_uci(make_user(2, 2, 0, 'h5153, 512, 1, 0, 0, 0), 96, 0, 1, 2);
+      cfg.user[6] = with_uci(make_user(2, 3, 3, 'h5156, 432, 1, 0, 0, 0), 2, 2, 11, 1);
+      commit_ok(cfg);
+      uci_ready_percent = 70;
+      send_burst(sf);
+      uci_ready_percent = 100;
+    endtask
+
+    // Users above 3 alone carry vectors, so the ACK/RI pass starts at user 4, 5, 6 and 7 in turn
+    task uci_high_users_case();
+      cell_config_t cfg = '0;
+      sf_record sf;
+      for (int n = 0; n < 4; n++) begin
+        cfg.cell_id = 416 + n;
+        cfg.subframe = n;
+        cfg.user_en = 8'h02 | (8'h10 << n);
+        cfg.user[1] = make_user(2, 1, 0, 'h5161, 280, 1, 0, 0, 0);
+        cfg.user[4 + n] = with_uci(make_user(2, 2, n, 'h5164 + n, 512, 1, 0, 0, 0), 5 + n, n % 3, 3 + n, (n + 1) % 3);
+        commit_ok(cfg);
+        send_burst(sf);
+      end
+    endtask
+
+    // A subframe's first beat 600 to 605 cycles after the last beat of the one before, while
+    // both passes of full vectors run: that one is abandoned with OVERRUN and an aborted vector,
+    // and the new one must be collected intact. The six offsets put the abandon at every phase
+    // of the data pass's row reads, so a row read still in flight meets it in some of them.
+    task uci_abandon_case();
+      sf_record abandoned;
+      sf_record sf;
+      commit_ok(uci_burst_config(0));
+      status_allowed[ST_OVERRUN] = 1'b1;
+      for (int offset = 600; offset < 606; offset++) begin
+        abandoned = new_subframe(bench_pending);
+        expect_subframe(abandoned, 1'b0, UCI_ABORTABLE);
+        push_beats(abandoned, build_beats(abandoned, 1'b0), 0, 1, 1'b0);
+        wait_taken(abandoned, abandoned.beats_total);
+        while (core_cycle < abandoned.last_cycle + offset - 1)
+          @(posedge core_clk);
+        send_burst(sf);
+        if (abandoned.ready_cycle >= 0)
+          fail($sformatf("subframe %0d, abandoned in mid-pass, raised dec_ready", abandoned.id));
+        if (!abandoned.uci_aborted)
+          fail($sformatf("no abort beat after subframe %0d was abandoned in mid-pass", abandoned.id));
+      end
+      expect_status((8'h1 << ST_OVERRUN) | (8'h1 << ST_DONE), 8'hFF);
+      status_allowed[ST_OVERRUN] = 1'b0;
+    endtask
+
+    // Full vectors at the symbol pace, back to back, and back to back under backpressure
+    task test_uci_burst();
+      longint reference;
+      test_uci_max();
+      uci_burst_cases(reference);
+      uci_backpressure_cases(reference);
+      uci_abandon_case();
+      uci_high_users_case();
+      uci_mixed_case();
+      expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
+    endtask
+
+    task test_uci_backpressure();
+      sf_record sf;
+      ahb_write(REG_IRQ_ENABLE, 32'hFF);
+      status_allowed = 8'h0;
+      uci_ready_percent = 100;
+      commit_ok(uci_burst_config(0));
+      send_burst(sf);
+      uci_backpressure_cases(sf.ready_cycle - sf.symbol10_cycle);
+      uci_mixed_case();
+      expect_status(8'h1 << ST_DONE, 8'hFF, 8'h1 << ST_OVERRUN);
+    endtask
+
+    // With uci_tready high and no data pass beside it, the ACK/RI pass sends a 64QAM row's six
+    // beats in six cycles and a 16QAM row's four in five
+    function void check_uci_rate(sf_record sf, int qm);
+      longint span = sf.uci_last_cycle - sf.uci_first_cycle + 1;
+      longint allowed = (qm == 6) ? sf.uci_received : sf.uci_received / 4 * 5;
+      note($sformatf("subframe %0d: %0d ACK/RI beats in %0d cycles, at most %0d in consecutive cycles",
+                     sf.id, sf.uci_received, span, sf.uci_longest_run));
+      if (span > allowed)
+        fail($sformatf("subframe %0d: %0d ACK/RI beats of Qm %0d took %0d cycles, over %0d", sf.id, sf.uci_received,
+                       qm, span, allowed));
+    endfunction
+
     function void uci_note(sf_record sf);
       note($sformatf("subframe %0d: %0d ACK/RI beats, the last %0d cycles after symbol 10 was in; collected %0d cycles after the last beat",
                      sf.id, sf.uci_received, sf.uci_last_cycle - sf.symbol10_cycle, sf.ready_cycle - sf.last_cycle));
@@ -2717,6 +2909,7 @@ module rdm_tb;
       "corners":      steps.test_corners();
       "uci_max":      steps.test_uci_max();
       "uci_burst":    steps.test_uci_burst();
+      "uci_backpressure": steps.test_uci_backpressure();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tests/unit/rdm_row_reader_tb.sv b/tests/unit/rdm_row_reader_tb.sv
index acbfc3b..38c4022 100644
--- a/tests/unit/rdm_row_reader_tb.sv
+++ b/tests/unit/rdm_row_reader_tb.sv
@@ -1,5 +1,5 @@
-// Unit test of rdm_row_reader with rdm_store: ACK/RI order, data pass with RI removal
-// and ACK erasure, back-pressure, abandon, and data-pass throughput
+// Unit test of rdm_row_reader with rdm_store: ACK/RI order, padding and beat rate, data pass
+// with RI removal and ACK erasure, back-pressure, abandon, and data-pass throughput
 `timescale 1ns / 1ps
 module rdm_row_reader_tb #(
   parameter int LANES = 8
@@ -143,6 +143,8 @@ module rdm_row_reader_tb #(
   } beat_t;
 
   beat_t       uci_expected [$];
+  int          uci_rows [$];
+  int          vectors = 0;
   logic [4:0]  data_expected [8][$];
   int          errors = 0;
 
@@ -158,6 +160,7 @@ module rdm_row_reader_tb #(
     while (llrs.size() % 4 != 0) begin
       llrs.push_back(5'd0);
     end
+    // a matrix row carries four coded symbols, that is Qm beats
     for (int i = 0; i < llrs.size(); i += 4) begin
       beat_t b;
       b.llr  = {llrs[i+3], llrs[i+2], llrs[i+1], llrs[i]};
@@ -165,11 +168,14 @@ module rdm_row_reader_tb #(
       b.kind = kind;
       b.last = (i + 4 == llrs.size());
       uci_expected.push_back(b);
+      uci_rows.push_back(1000 * vectors + i / (4 * qm[user]));
     end
+    vectors++;
   endtask
 
   task automatic expect_all();
     uci_expected.delete();
+    uci_rows.delete();
     for (int u = 0; u < 8; u++) begin
       int rows;
       data_expected[u].delete();
@@ -199,6 +205,11 @@ module rdm_row_reader_tb #(
   // ==== monitors ====
 
   int cycle = 0;
+  int uci_start_at = -1;
+  int last_beat_at = -1;
+  int beat_run = 0;
+  int longest_run = 0;
+  int padded = 0;
   int groups = 0;
   int short_groups = 0;
   int data_llrs = 0;
@@ -206,19 +217,40 @@ module rdm_row_reader_tb #(
   int current_user = -1;
   int data_done_at = -1;
   int uci_done_at = -1;
+  int data_cycles = 0;
+  int beside_running = 0;
 
   bit checking = 1'b1;
+  bit row_open = 1'b0;
 
+  // The beats of one matrix row follow each other: once one is taken, the next is valid in
+  // the cycle after.
   always @(posedge clk) begin
     cycle <= cycle + 1;
+    if (row_open && checking && !uq_valid) begin
+      $error("gap between two beats of one row");
+      errors++;
+    end
+    row_open <= 1'b0;
     if (uq_valid && uq_ready && checking) begin
       beat_t b;
+      int    row;
       beats++;
+      beat_run = (last_beat_at == cycle - 1) ? beat_run + 1 : 1;
+      if (beat_run > longest_run) begin
+        longest_run = beat_run;
+      end
+      last_beat_at = cycle;
+      if (uq_last && uq_llr[19:10] == 10'd0) begin
+        padded++;
+      end
       if (uci_expected.size() == 0) begin
         $error("unexpected ACK/RI beat");
         errors++;
       end else begin
         b = uci_expected.pop_front();
+        row = uci_rows.pop_front();
+        row_open <= !abandon && uci_rows.size() != 0 && uci_rows[0] == row;
         if ({uq_llr, uq_user, uq_kind, uq_last} !== b) begin
           $error("ACK/RI beat %h user %0d kind %0d last %0d, expected %h %0d %0d %0d",
                  uq_llr, uq_user, uq_kind, uq_last, b.llr, b.user, b.kind, b.last);
@@ -267,6 +299,19 @@ module rdm_row_reader_tb #(
     end
   end
 
+  // a beat that waits on uq_ready stays as it is until it is taken, unless abandon drops it
+  logic [25:0] uq_held;
+  bit          uq_waiting = 1'b0;
+
+  always @(posedge clk) begin
+    if (uq_waiting && (!uq_valid || {uq_llr, uq_user, uq_kind, uq_last} !== uq_held)) begin
+      $error("ACK/RI beat changed or dropped before uq_ready took it");
+      errors++;
+    end
+    uq_waiting <= rst_n && uq_valid && !uq_ready && !abandon;
+    uq_held    <= {uq_llr, uq_user, uq_kind, uq_last};
+  end
+
   // random ready with a given chance of being low, in percent
   int uq_hold = 0;
   int dp_hold = 0;
@@ -305,10 +350,13 @@ module rdm_row_reader_tb #(
     short_groups = 0;
     data_llrs = 0;
     beats = 0;
+    longest_run = 0;
+    padded = 0;
     data_done_at = -1;
     uci_done_at = -1;
     @(posedge clk);
     start = cycle;
+    uci_start_at = cycle;
     pulse_uci_start();
     repeat (delay) @(posedge clk);
     data_start_at = cycle;
@@ -331,8 +379,19 @@ module rdm_row_reader_tb #(
         errors++;
       end
     end
-    $display("%s: %0d data LLRs in %0d groups (%0d short), data pass %0d cycles, %0d ACK/RI beats",
-             name, data_llrs, groups, short_groups, data_done_at - data_start_at, beats);
+    data_cycles = data_done_at - data_start_at;
+    $display("%s: %0d data LLRs in %0d groups (%0d short), data pass %0d cycles, %0d ACK/RI beats (%0d padded) in %0d cycles, at most %0d in a row",
+             name, data_llrs, groups, short_groups, data_done_at - data_start_at, beats, padded,
+             uci_done_at - uci_start_at, longest_run);
+  endtask
+
+  // With uq_ready high and no data pass, a row of four coded symbols takes the store's read
+  // round trip of 5 cycles, or Qm cycles of beats where that is longer
+  task automatic check_pass_rate(string name, int rows, int period);
+    if (uci_done_at - uci_start_at > rows * period + 16) begin
+      $error("%s: ACK/RI pass of %0d rows took %0d cycles, over %0d a row", name, rows, uci_done_at - uci_start_at, period);
+      errors++;
+    end
   endtask
 
   task automatic clear_users();
@@ -390,6 +449,85 @@ module rdm_row_reader_tb #(
     uq_hold = 0;
     dp_hold = 0;
 
+    // ACK and RI of seven users in every modulation: single-symbol vectors, vectors whose last
+    // beat is padded, full vectors up to row 0, and a disabled user with vector lengths set
+    clear_users();
+    enabled[0] = 1'b1; qm[0] = 2; nprb[0] = 2; q_ack[0] = 1;  q_ri[0] = 3;
+    enabled[1] = 1'b1; qm[1] = 4; nprb[1] = 1; q_ack[1] = 1;  q_ri[1] = 5;
+    enabled[2] = 1'b1; qm[2] = 6; nprb[2] = 2; q_ack[2] = 1;  q_ri[2] = 2;
+    enabled[3] = 1'b0; qm[3] = 4; nprb[3] = 2; q_ack[3] = 5;  q_ri[3] = 5;
+    enabled[4] = 1'b1; qm[4] = 6; nprb[4] = 1; q_ack[4] = 0;  q_ri[4] = 7;
+    enabled[5] = 1'b1; qm[5] = 2; nprb[5] = 3; q_ack[5] = 2;  q_ri[5] = 0;
+    enabled[6] = 1'b1; qm[6] = 4; nprb[6] = 2; q_ack[6] = 96; q_ri[6] = 96;
+    enabled[7] = 1'b1; qm[7] = 2; nprb[7] = 1; q_ack[7] = 48; q_ri[7] = 48;
+    run_case("seven users", 0, 6000);
+    if (padded != 4) begin
+      $error("seven users: %0d padded last beats, expected 4", padded);
+      errors++;
+    end
+    uq_hold = 50;
+    dp_hold = 30;
+    run_case("seven users, back-pressure", 0, 12000);
+    uq_hold = 0;
+    dp_hold = 0;
+
+    // Full vectors of 16QAM on 25 PRBs and 64QAM on 20 PRBs, the pass alone and with the data
+    // pass starting when symbol 11 would be in
+    clear_users();
+    enabled[0] = 1'b1; qm[0] = 4; nprb[0] = 25; q_ack[0] = 1200; q_ri[0] = 1200;
+    run_case("16QAM full vectors, alone", 12000, 16000);
+    check_pass_rate("16QAM full vectors", 600, 5);
+    run_case("16QAM full vectors, data pass 600 cycles later", 600, 16000);
+    beside_running = data_cycles;
+    clear_users();
+    enabled[2] = 1'b1; qm[2] = 6; nprb[2] = 20; q_ack[2] = 960; q_ri[2] = 960;
+    run_case("64QAM full vectors, alone", 12000, 16000);
+    check_pass_rate("64QAM full vectors", 480, 6);
+    if (longest_run != 2880) begin
+      $error("64QAM full vectors: at most %0d of 2880 beats in consecutive cycles", longest_run);
+      errors++;
+    end
+    run_case("64QAM full vectors, data pass 720 cycles later", 720, 16000);
+    clear_users();
+    enabled[0] = 1'b1; qm[0] = 2; nprb[0] = 25; q_ack[0] = 1200; q_ri[0] = 1199;
+    run_case("QPSK full vectors, alone", 12000, 16000);
+    check_pass_rate("QPSK full vectors", 600, 5);
+
+    // An ACK/RI stream stopped from the start holds no store read from the data pass, which
+    // then takes no longer than beside a running ACK/RI pass
+    begin
+      int data_from;
+      clear_users();
+      enabled[0] = 1'b1; qm[0] = 4; nprb[0] = 25; q_ack[0] = 1200; q_ri[0] = 1200;
+      configure();
+      expect_all();
+      current_user = -1;
+      data_done_at = -1;
+      uci_done_at = -1;
+      uq_hold = 100;
+      repeat (2) @(posedge clk);
+      pulse_uci_start();
+      repeat (600) @(posedge clk);
+      data_from = cycle;
+      pulse_data_start();
+      repeat (4000) @(posedge clk);
+      $display("16QAM full vectors, stream stopped: data pass %0d cycles, %0d beside a running ACK/RI pass",
+               data_done_at - data_from, beside_running);
+      if (data_done_at < 0 || data_done_at - data_from > beside_running) begin
+        $error("stopped stream: the data pass took longer than beside a running ACK/RI pass");
+        errors++;
+      end
+      uq_hold = 0;
+      while (uci_done_at < 0) begin
+        @(posedge clk);
+      end
+      repeat (4) @(posedge clk);
+      if (uci_expected.size() != 0 || data_expected[0].size() != 0) begin
+        $error("stopped stream, full vectors: LLRs missing");
+        errors++;
+      end
+    end
+
     // ACK/RI stream stopped: the data pass must not wait for it
     uq_hold = 100;
     clear_users();
diff --git a/tests/unit/rdm_uci_out_tb.sv b/tests/unit/rdm_uci_out_tb.sv
index e94296c..5a852c1 100644
--- a/tests/unit/rdm_uci_out_tb.sv
+++ b/tests/unit/rdm_uci_out_tb.sv
@@ -1,5 +1,5 @@
 // Unit test of rdm_uci_out: order and stability under back-pressure, sixteen beats
-// of room, and the aborted beat on abandon
+// of room, a beat a cycle in and out, and the aborted beat on abandon
 `timescale 1ns / 1ps
 module rdm_uci_out_tb;
 
@@ -104,6 +104,34 @@ module rdm_uci_out_tb;
     uq_valid = 1'b0;
   endtask
 
+  // a new beat in every cycle that uq_ready allows, as the row reader sends them
+  int put_cycles = 0;
+  int ready_gaps = 0;
+
+  task automatic stream_vector(input int user, input bit kind, input int beats);
+    for (int i = 0; i < beats; i++) begin
+      beat_t b;
+      uq_valid = 1'b1;
+      uq_llr   = 20'($urandom());
+      uq_user  = 3'(user);
+      uq_kind  = kind;
+      uq_last  = i == beats - 1;
+      b.data = uq_llr;
+      b.user = {1'b0, kind, 3'(user)};
+      b.last = uq_last;
+      expected.push_back(b);
+      while (!uq_ready) begin
+        ready_gaps++;
+        @(posedge clk);
+        #1;
+      end
+      @(posedge clk);
+      #1;
+      put_cycles++;
+    end
+    uq_valid = 1'b0;
+  endtask
+
   task automatic send_vector(input int user, input bit kind, input int beats);
     for (int i = 0; i < beats; i++) begin
       if ($urandom_range(0, 3) == 0) begin
@@ -158,6 +186,53 @@ module rdm_uci_out_tb;
     end
     drain();
 
+    // a beat a cycle with uci_tready high: nothing waits, and the output keeps pace
+    ready_low = 0;
+    repeat (2) @(posedge clk);
+    #1;
+    begin
+      int start_count;
+      start_count = received;
+      ready_gaps = 0;
+      for (int v = 0; v < 12; v++) begin
+        stream_vector(v % 8, 1'(v / 2), 3 + 5 * v);
+      end
+      if (ready_gaps != 0) begin
+        $error("uq_ready low %0d times with uci_tready high", ready_gaps);
+        errors++;
+      end
+      repeat (2) @(posedge clk);
+      #1;
+      if (expected.size() != 0 || received - start_count != 366) begin
+        $error("%0d of 366 beats out two cycles after a beat a cycle went in", received - start_count);
+        errors++;
+      end
+    end
+
+    // a beat a cycle under random back-pressure, and with the stream held until the FIFO fills
+    ready_low = 40;
+    for (int v = 0; v < 20; v++) begin
+      stream_vector($urandom_range(0, 7), 1'($urandom()), $urandom_range(1, 30));
+    end
+    drain();
+    ready_low = 100;
+    repeat (2) @(posedge clk);
+    #1;
+    stream_vector(4, 1'b1, 16);
+    fork
+      stream_vector(4, 1'b1, 3);
+      begin
+        repeat (20) @(posedge clk);
+        #1;
+        if (expected.size() != 17) begin
+          $error("%0d beats queued while held, expected the sixteen that fit and one waiting", expected.size() - 1);
+          errors++;
+        end
+        ready_low = 0;
+      end
+    join
+    drain();
+
     // abandon inside a vector: queued beats, then one aborted beat
     ready_low = 70;
     send(5, 1'b1, 1'b0);
