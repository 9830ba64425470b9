diff -ruN a/rtl/rdm.sv b/rtl/rdm.sv
--- a/rtl/rdm.sv
+++ b/rtl/rdm.sv
@@ -345,15 +345,18 @@
   logic [3:0]   ds_bit1;
   logic [3:0]   ds_bit_high;
   logic [1:0]   ds_kind;
-  logic [1:0]   ds_event;
+  logic [2:0]   ds_event;
   logic         store_wr_valid;
   logic         store_wr_ready;
   logic [10:0]  store_wr_word;
   logic [3:0]   store_wr_slot;
   logic [19:0]  store_wr_llr;
-  logic [1:0]   store_wr_event;
+  logic [2:0]   store_wr_event;
+  logic [2:0]   store_wr_user;
   logic         input_stored;
   logic [8:0]   sym11_frontier;
+  logic [2:0]   sym11_user;
+  logic [7:0]   sym11_stored;
 
   rdm_llr_in u_llr_in (
     .clk            (core_clk),
@@ -380,6 +383,8 @@
     .ev_drop        (ev_drop),
     .input_stored   (input_stored),
     .sym11_frontier (sym11_frontier),
+    .sym11_user     (sym11_user),
+    .sym11_stored   (sym11_stored),
     .ds_valid       (ds_valid),
     .ds_ready       (ds_ready),
     .ds_user        (ds_user),
@@ -396,7 +401,8 @@
     .wr_ready       (store_wr_ready),
     .wr_word        (store_wr_word),
     .wr_slot        (store_wr_slot),
-    .wr_event       (store_wr_event)
+    .wr_event       (store_wr_event),
+    .wr_user        (store_wr_user)
   );
 
   rdm_descrambler u_descrambler (
@@ -423,7 +429,8 @@
     .wr_word      (store_wr_word),
     .wr_slot      (store_wr_slot),
     .wr_llr       (store_wr_llr),
-    .wr_event     (store_wr_event)
+    .wr_event     (store_wr_event),
+    .wr_user      (store_wr_user)
   );
 
   logic         store_rd_valid;
@@ -513,6 +520,8 @@
   logic [3:0]         dp_count;
   logic [2:0]         dp_user;
   logic               dp_last;
+  logic               dp_final;
+  logic               dp_hold;
 
   rdm_row_reader #(
     .LANES (LANES)
@@ -530,6 +539,8 @@
     .data_start     (data_start),
     .input_stored   (input_stored),
     .sym11_frontier (sym11_frontier),
+    .sym11_user     (sym11_user),
+    .sym11_stored   (sym11_stored),
     .abandon        (abandon),
     .uci_pass_done  (uci_pass_done),
     .data_pass_done (data_pass_done),
@@ -550,7 +561,9 @@
     .dp_llr         (dp_llr),
     .dp_count       (dp_count),
     .dp_user        (dp_user),
-    .dp_last        (dp_last)
+    .dp_last        (dp_last),
+    .dp_final       (dp_final),
+    .collect_hold   (dp_hold)
   );
 
   rdm_uci_out u_uci_out (
@@ -588,6 +601,15 @@
   logic               xbar_wr_flush;
   logic               xbar_wr_last;
 
+  logic               cb_start;
+  logic [9:0]         cb_base;
+  logic [8:0]         cb_words;
+  logic               cb_busy;
+  logic               cb_valid;
+  logic               cb_ready;
+  logic [29:0]        cb_llr;
+  logic               cb_last;
+
   rdm_bit_collect #(
     .LANES (LANES)
   ) u_bit_collect (
@@ -611,6 +633,8 @@
     .dp_count      (dp_count),
     .dp_user       (dp_user),
     .dp_last       (dp_last),
+    .dp_final      (dp_final),
+    .dp_hold       (dp_hold),
     .wr_valid      (xbar_wr_valid),
     .wr_ready      (xbar_wr_ready),
     .wr_lane_valid (xbar_wr_lane_valid),
@@ -623,7 +647,15 @@
     .wr_repeat     (xbar_wr_repeat),
     .wr_close      (xbar_wr_close),
     .wr_flush      (xbar_wr_flush),
-    .wr_last       (xbar_wr_last)
+    .wr_last       (xbar_wr_last),
+    .cb_start      (cb_start),
+    .cb_base       (cb_base),
+    .cb_words      (cb_words),
+    .cb_busy       (cb_busy),
+    .cb_valid      (cb_valid),
+    .cb_ready      (cb_ready),
+    .cb_llr        (cb_llr),
+    .cb_last       (cb_last)
   );
 
   logic [5:0]      xbar_req;
@@ -655,6 +687,14 @@
     .wr_close          (xbar_wr_close),
     .wr_flush          (xbar_wr_flush),
     .wr_last           (xbar_wr_last),
+    .cb_start          (cb_start),
+    .cb_base           (cb_base),
+    .cb_words          (cb_words),
+    .cb_busy           (cb_busy),
+    .cb_valid          (cb_valid),
+    .cb_ready          (cb_ready),
+    .cb_llr            (cb_llr),
+    .cb_last           (cb_last),
     .publish           (publish),
     .abandon           (abandon),
     .dec_release       (dec_release),
diff -ruN a/rtl/rdm_bit_collect.sv b/rtl/rdm_bit_collect.sv
--- a/rtl/rdm_bit_collect.sv
+++ b/rtl/rdm_bit_collect.sv
@@ -2,6 +2,9 @@
 // walker describes the circular buffer one column segment at a time, and each
 // cycle we hand up to LANES LLRs to the current segment and, past its end, to
 // the next, as long as each channel touches at most two words (pieces 0 and 1).
+// A block that the setup marks for combining is first added up pass by pass in
+// a scratch region of stream 0, in buffer order and a word per twelve LLRs, and
+// the sums are then read back from the crossbar and walked as a single pass.
 module rdm_bit_collect #(
   parameter int LANES = 8
 ) (
@@ -29,6 +32,8 @@
   input  logic [3:0]           dp_count,
   input  logic [2:0]           dp_user,
   input  logic                 dp_last,
+  input  logic                 dp_final,
+  output logic                 dp_hold,
 
   // bank writes to the crossbar
   output logic                 wr_valid,
@@ -43,7 +48,17 @@
   output logic [3:0]           wr_repeat,
   output logic [1:0]           wr_close,
   output logic                 wr_flush,
-  output logic                 wr_last
+  output logic                 wr_last,
+
+  // scratch region and its read-back groups of six LLRs
+  output logic                 cb_start,
+  output logic [9:0]           cb_base,
+  output logic [8:0]           cb_words,
+  input  logic                 cb_busy,
+  input  logic                 cb_valid,
+  output logic                 cb_ready,
+  input  logic [29:0]          cb_llr,
+  input  logic                 cb_last
 );
 
   logic        advance;
@@ -69,6 +84,9 @@
   logic        flush_due;
   logic        last_due;
   logic        emit;
+  logic        readback_start;
+  logic        l1_valid;
+  logic        l2_valid;
 
   assign advance = wr_ready | ~wr_valid;
 
@@ -88,6 +106,7 @@
     logic [3:0]         count;
     logic [2:0]         user;
     logic               last;
+    logic               final_user;
   } group_t;
 
   group_t     group [2];
@@ -99,9 +118,34 @@
   logic       group_push;
   logic       group_load [2];
 
-  assign dp_ready = group_fill != 2'd2;
-  assign group_push = dp_valid && dp_ready;
-  assign group_in = '{llr: dp_llr, count: dp_count, user: dp_user, last: dp_last};
+  // Block phases: a combined block runs its scratch passes, waits for its last
+  // writes to leave the pipeline, then walks the sums read back
+  typedef enum logic [1:0] {
+    DIRECT,
+    SCRATCH,
+    SETTLE,
+    READBACK
+  } phase_t;
+
+  phase_t     phase;
+  logic       input_held;
+  logic [2:0] combine_user;
+  logic       combine_final;
+  logic       group_room;
+
+  assign group_room = group_fill != 2'd2;
+  assign dp_hold = phase != DIRECT;
+  assign dp_ready = group_room && !input_held && phase != SETTLE && phase != READBACK;
+  assign cb_ready = group_room && phase == READBACK;
+  assign group_push = (dp_valid && dp_ready) || (cb_valid && cb_ready);
+  always_comb begin
+    if (phase == READBACK) begin
+      group_in = '{llr: (LANES*5)'(cb_llr), count: 4'd6, user: combine_user, last: cb_last,
+                   final_user: combine_final};
+    end else begin
+      group_in = '{llr: dp_llr, count: dp_count, user: dp_user, last: dp_last, final_user: dp_final};
+    end
+  end
   assign group_load[0] = group_pop || (group_push && group_fill == 2'd0);
   assign group_load[1] = group_push && group_fill != 2'd0 && !(group_fill == 2'd1 && group_pop);
 
@@ -137,21 +181,6 @@
     assign group[e] = entry;
   end
 
-  // Last enabled user of the subframe
-  logic [2:0] last_user;
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      last_user <= '0;
-    end else begin
-      last_user <= '0;
-      for (int u = 0; u < 8; u++) begin
-        if (cfg_en[u]) begin
-          last_user <= 3'(u);
-        end
-      end
-    end
-  end
-
   // Code block parameters and column walker
   logic        user_active;
   logic        block_start;
@@ -164,11 +193,13 @@
   logic        start_parity;
   logic [4:0]  start_column;
   logic [14:0] llr_count;
+  logic        combine;
 
   rdm_block_setup u_setup (
     .clk          (clk),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
+    .cfg_en       (cfg_en),
     .cfg_qm       (cfg_qm),
     .cfg_nprb     (cfg_nprb),
     .cfg_rv       (cfg_rv),
@@ -181,7 +212,7 @@
     .restart      (abandoned || (go && subframe_done)),
     .user_start   (!user_active && group_fill != 2'd0),
     .user         (group[0].user),
-    .block_end    (go && block_done),
+    .block_end    (go && block_done && phase != SCRATCH),
     .user_active  (user_active),
     .block_start  (block_start),
     .rows         (rows),
@@ -192,7 +223,10 @@
     .base         (base),
     .start_parity (start_parity),
     .start_column (start_column),
-    .llr_count    (llr_count)
+    .llr_count    (llr_count),
+    .combine      (combine),
+    .combine_base (cb_base),
+    .combine_words (cb_words)
   );
 
   logic       walk_valid;
@@ -219,7 +253,7 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
-    .start        (block_start),
+    .start        ((block_start && !combine) || readback_start),
     .stop         (abandoned || (go && block_done)),
     .rows         (rows),
     .rows_words   (rows_words),
@@ -275,15 +309,64 @@
   logic       seg_push;
   logic       seg_shift;
 
-  assign walk_segment = '{parity: walk_parity, repeat_pass: walk_repeat, left: walk_count, position: 9'd0,
-                          span_a: walk_span_a, span_b: walk_span_b, gap_a: walk_gap_a, gap_b: walk_gap_b,
-                          reach: walk_reach, head: walk_head, word_a: walk_word_a, slot_a: walk_slot_a,
-                          word_b: walk_word_b, slot_b: walk_slot_b, count_a: walk_count_a,
-                          count_b: walk_count_b};
+  // Scratch segments: sixteen words of stream 0 at most, from the region's
+  // first word again at each pass. Every pass after the first adds to the
+  // sums, so its words are read before they are written.
+  logic       scratch_run;
+  logic       scratch_repeat;
+  logic [9:0] scratch_word;
+  logic [8:0] scratch_left;
+  logic       scratch_wrap;
+  logic [8:0] scratch_count;
+  logic       scratch_push;
+
+  assign scratch_wrap = scratch_left <= 9'd16;
+  assign scratch_count = scratch_wrap ? 9'(scratch_left * 12) : 9'd192;
+  assign scratch_push = scratch_run && seg_fill != 2'd3;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      scratch_run <= 1'b0;
+      scratch_repeat <= 1'b0;
+      scratch_word <= '0;
+      scratch_left <= '0;
+    end else if (abandoned || (go && block_done)) begin
+      scratch_run <= 1'b0;
+    end else if (block_start && combine) begin
+      scratch_run <= 1'b1;
+      scratch_repeat <= 1'b0;
+      scratch_word <= cb_base;
+      scratch_left <= cb_words;
+    end else if (scratch_push) begin
+      if (scratch_wrap) begin
+        scratch_repeat <= 1'b1;
+        scratch_word <= cb_base;
+        scratch_left <= cb_words;
+      end else begin
+        scratch_word <= scratch_word + 10'd16;
+        scratch_left <= scratch_left - 9'd16;
+      end
+    end
+  end
+
+  always_comb begin
+    if (phase == SCRATCH) begin
+      walk_segment = '{parity: 1'b0, repeat_pass: scratch_repeat, left: scratch_count, position: 9'd0,
+                       span_a: scratch_count > 9'd12 ? 4'd13 : 4'd15, span_b: 4'd15, gap_a: 2'd1, gap_b: 2'd0,
+                       reach: LANES < 11 ? 4'(LANES) : 4'd11, head: 2'd0, word_a: scratch_word, slot_a: 4'd0,
+                       word_b: 10'd0, slot_b: 4'd0, count_a: scratch_count[7:0], count_b: 8'd0};
+    end else begin
+      walk_segment = '{parity: walk_parity, repeat_pass: walk_repeat, left: walk_count, position: 9'd0,
+                       span_a: walk_span_a, span_b: walk_span_b, gap_a: walk_gap_a, gap_b: walk_gap_b,
+                       reach: walk_reach, head: walk_head, word_a: walk_word_a, slot_a: walk_slot_a,
+                       word_b: walk_word_b, slot_b: walk_slot_b, count_a: walk_count_a,
+                       count_b: walk_count_b};
+    end
+  end
   assign walk_ready = seg_fill != 2'd3;
   assign seg_shift = go && pop;
   assign seg_kept = seg_fill - {1'b0, seg_shift};
-  assign seg_push = walk_valid && walk_ready;
+  assign seg_push = (walk_valid && walk_ready) || scratch_push;
 
   // Decision
   // A cycle ends at the group, at the block, and at the current segment's
@@ -319,11 +402,13 @@
   assign pop = left_small && take >= seg[0].left[3:0];
   assign take_a = pop ? seg[0].left[3:0] : take;
   assign take_b = take - take_a;
-  assign go = advance && block_run && !flush_due && seg_fill != 2'd0 && group_fill != 2'd0 && !abandoned;
+  // A combined block waits until the last one's scratch region is clear again
+  assign go = advance && block_run && !flush_due && seg_fill != 2'd0 && group_fill != 2'd0 && !abandoned
+              && !(phase == SCRATCH && cb_busy);
   assign block_done = llr_left[14:4] == 11'd0 && llr_left[3:0] == take;
   assign group_done = take == group_left;
   assign group_pop = go && group_done;
-  assign subframe_done = block_done && group_done && group[0].last && group[0].user == last_user;
+  assign subframe_done = block_done && group_done && group[0].last && group[0].final_user && phase != SCRATCH;
 
   // Counts less take, with the upper bits chosen by the borrow of the lower
   // four, because take comes late in the cycle
@@ -350,6 +435,40 @@
   // that no stream closes two words in one cycle
   assign emit = go || (advance && flush_due);
 
+  // The read-back starts once the scratch passes' last group has left the
+  // output register, and walks the block again for exactly one pass
+  assign readback_start = phase == SETTLE && !flush_due && !l1_valid && !l2_valid && !wr_valid;
+  assign cb_start = readback_start;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase <= DIRECT;
+      input_held <= 1'b0;
+      combine_user <= '0;
+      combine_final <= 1'b0;
+    end else if (abandoned) begin
+      phase <= DIRECT;
+      input_held <= 1'b0;
+    end else begin
+      if (block_start) begin
+        phase <= combine ? SCRATCH : DIRECT;
+      end else if (go && block_done) begin
+        phase <= phase == SCRATCH ? SETTLE : DIRECT;
+      end else if (readback_start) begin
+        phase <= READBACK;
+      end
+      // The user's last group ends the scratch passes, so the next user's
+      // groups wait until the read-back is done
+      if (phase == SCRATCH && dp_valid && dp_ready && dp_last) begin
+        input_held <= 1'b1;
+        combine_user <= dp_user;
+        combine_final <= dp_final;
+      end else if (phase == READBACK && go && block_done) begin
+        input_held <= 1'b0;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       block_run <= 1'b0;
@@ -363,6 +482,9 @@
       if (block_start) begin
         block_run <= 1'b1;
         llr_left <= llr_count;
+      end else if (readback_start) begin
+        block_run <= 1'b1;
+        llr_left <= 15'(cb_words * 12);
       end else if (go) begin
         llr_left <= less_take(llr_left, take);
         if (block_done) begin
@@ -423,7 +545,6 @@
   assign shifted = group[0].llr >> (5 * group_offset);
 
   // Stage 1
-  logic       l1_valid;
   logic [3:0] l1_take;
   logic [3:0] l1_take_a;
   logic       l1_cross;
@@ -562,7 +683,6 @@
   end
 
   // Stage 2
-  logic       l2_valid;
   logic       l2_parity;
   logic       l2_cross;
   logic       l2_flush;
diff -ruN a/rtl/rdm_block_setup.sv b/rtl/rdm_block_setup.sv
--- a/rtl/rdm_block_setup.sv
+++ b/rtl/rdm_block_setup.sv
@@ -1,13 +1,18 @@
 // Code block parameters for bit collection. At a user's first data group we
 // divide G' by the user's block count, then size each block in turn (R, nulls,
-// E_r, start column, first bank word). The bank base runs on over the users of
-// a subframe until restart.
+// E_r, start column, first bank word). The users may come in any order, so at
+// a subframe's first user we size every block once, which gives each user's
+// first bank word and the words of all users; a later user that does not follow
+// the one before is found again by sizing the blocks below it. A user's only
+// block that repeats its buffer four times or more is combined first in a
+// scratch region of stream 0 just above the subframe's words, if it fits.
 module rdm_block_setup (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
 
   // active set
+  input  logic [7:0]   cfg_en,
   input  logic [23:0]  cfg_qm,
   input  logic [39:0]  cfg_nprb,
   input  logic [15:0]  cfg_rv,
@@ -35,7 +40,10 @@
   output logic [9:0]   base,
   output logic         start_parity,
   output logic [4:0]   start_column,
-  output logic [14:0]  llr_count
+  output logic [14:0]  llr_count,
+  output logic         combine,
+  output logic [9:0]   combine_base,
+  output logic [8:0]   combine_words
 );
 
   typedef enum logic [2:0] {
@@ -43,7 +51,9 @@
     DIVIDE,
     SIZE,
     PLACE,
-    RUN
+    RUN,
+    SUM_SIZE,
+    SUM_PLACE
   } state_t;
 
   state_t      state;
@@ -122,6 +132,18 @@
   assign share = {1'b0, block} + {1'b0, remainder} < {1'b0, blocks} ? quotient : quotient + 12'd1;
   assign share_llrs = (qm[1] ? {2'b00, share, 1'b0} : 15'd0) + (qm[2] ? {1'b0, share, 2'b00} : 15'd0);
 
+  // Combining: the buffer's 3 (K + 4) positions, with no filler, fill (K + 4) / 4
+  // whole words. Four passes or more pay for the scratch pass.
+  logic [10:0] buffer_words;
+  logic [16:0] four_passes;
+  logic [11:0] scratch_end;
+  logic        combine_fits;
+  assign buffer_words = 11'(k_plus[12:2]) + 11'd1;
+  assign four_passes = {1'b0, buffer_words, 5'd0} + {2'b00, buffer_words, 4'd0};
+  assign scratch_end = 12'(total_words) + 12'(buffer_words);
+  assign combine_fits = blocks == 3'd1 && blocks_minus == 3'd0 && filler == 6'd0 && buffer_words[10:9] == 2'b00
+                        && 17'(share_llrs) >= four_passes && scratch_end <= 12'd1024;
+
   // Sequence
   logic user_load;
   logic divide_step;
@@ -129,7 +151,36 @@
 
   assign user_load = state == IDLE && user_start && !restart;
   assign divide_step = state == DIVIDE;
-  assign block_load = state == SIZE || state == PLACE;
+  assign block_load = state == SIZE || state == PLACE || state == SUM_SIZE;
+
+  // first enabled user above 'after', or from user 0; bit 3 set if none
+  function automatic logic [3:0] next_user(input logic [7:0] users, input logic [2:0] after,
+                                           input logic from_zero);
+    logic [3:0] found;
+    found = 4'b1000;
+    for (int u = 7; u >= 0; u--) begin
+      if (users[u] && (from_zero || u > int'(after))) begin
+        found = {1'b0, 3'(u)};
+      end
+    end
+    return found;
+  endfunction
+
+  // The sum walks the enabled users from the lowest, and keeps the base of the
+  // starting user when it passes it
+  logic [2:0]  target;
+  logic        base_known;
+  logic [2:0]  base_user;
+  logic        total_known;
+  logic [10:0] total_words;
+  logic [9:0]  target_base;
+  logic [3:0]  first_enabled;
+  logic [3:0]  after_current;
+  logic [9:0]  summed_base;
+
+  assign first_enabled = next_user(cfg_en, 3'd0, 1'b1);
+  assign after_current = next_user(cfg_en, current, 1'b0);
+  assign summed_base = next_base + {rows_third, 5'd0} + 10'(slot_words);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -139,18 +190,62 @@
       block <= '0;
       next_base <= '0;
       block_start <= 1'b0;
+      target <= '0;
+      base_known <= 1'b0;
+      base_user <= '0;
+      total_known <= 1'b0;
+      total_words <= '0;
+      target_base <= '0;
     end else begin
       block_start <= 1'b0;
       if (restart) begin
         state <= IDLE;
         next_base <= '0;
+        base_known <= 1'b0;
+        total_known <= 1'b0;
       end else begin
         case (state)
           IDLE: begin
             if (user_start) begin
-              current <= user;
+              target <= user;
               step <= '0;
               block <= '0;
+              if (total_known && base_known && base_user == user) begin
+                current <= user;
+                state <= DIVIDE;
+              end else begin
+                current <= first_enabled[2:0];
+                next_base <= '0;
+                target_base <= '0;
+                state <= total_known && first_enabled[2:0] == user ? DIVIDE : SUM_SIZE;
+              end
+            end
+          end
+          SUM_SIZE: begin
+            if (current == target && total_known) begin
+              state <= DIVIDE;
+            end else begin
+              state <= SUM_PLACE;
+            end
+          end
+          SUM_PLACE: begin
+            next_base <= summed_base;
+            if (current == target && block == 3'd0) begin
+              target_base <= next_base;
+            end
+            if (block + 3'd1 != blocks) begin
+              block <= block + 3'd1;
+              state <= SUM_SIZE;
+            end else if (!after_current[3]) begin
+              block <= '0;
+              current <= after_current[2:0];
+              state <= SUM_SIZE;
+            end else begin
+              total_known <= 1'b1;
+              total_words <= 11'(next_base) + {1'b0, rows_third, 5'd0} + 11'(slot_words);
+              next_base <= current == target && block == 3'd0 ? next_base : target_base;
+              block <= '0;
+              current <= target;
               state <= DIVIDE;
             end
           end
@@ -172,6 +267,8 @@
             if (block_end) begin
               block <= block + 3'd1;
               state <= block + 3'd1 == blocks ? IDLE : SIZE;
+              base_known <= !after_current[3];
+              base_user <= after_current[2:0];
             end
           end
         endcase
@@ -209,7 +306,7 @@
   );
 
   always_ff @(posedge block_clk) begin
-    if (state == SIZE) begin
+    if (state == SIZE || state == SUM_SIZE) begin
       rows <= size_rows;
       dummy <= size_dummy;
     end else begin
@@ -225,6 +322,9 @@
         default: start_column <= 5'd21;
       endcase
       llr_count <= share_llrs;
+      combine <= combine_fits;
+      combine_base <= total_words[9:0];
+      combine_words <= buffer_words[8:0];
     end
   end
 
diff -ruN a/rtl/rdm_descrambler.sv b/rtl/rdm_descrambler.sv
--- a/rtl/rdm_descrambler.sv
+++ b/rtl/rdm_descrambler.sv
@@ -25,7 +25,7 @@
   input  logic [3:0]   ds_bit1,
   input  logic [3:0]   ds_bit_high,
   input  logic [1:0]   ds_kind,
-  input  logic [1:0]   ds_event,
+  input  logic [2:0]   ds_event,
 
   // store write request
   output logic         wr_valid,
@@ -33,7 +33,8 @@
   output logic [10:0]  wr_word,
   output logic [3:0]   wr_slot,
   output logic [19:0]  wr_llr,
-  output logic [1:0]   wr_event
+  output logic [2:0]   wr_event,
+  output logic [2:0]   wr_user
 );
 
   logic [30:0] x1_state [8];
@@ -141,6 +142,7 @@
       wr_slot  <= '0;
       wr_llr   <= '0;
       wr_event <= '0;
+      wr_user  <= '0;
     end else if (ds_ready) begin
       wr_valid <= ds_valid;
       if (ds_valid) begin
@@ -148,6 +150,7 @@
         wr_slot  <= ds_slot;
         wr_llr   <= llr_out;
         wr_event <= ds_event;
+        wr_user  <= ds_user;
       end
     end
   end
diff -ruN a/rtl/rdm_lane_xbar.sv b/rtl/rdm_lane_xbar.sv
--- a/rtl/rdm_lane_xbar.sv
+++ b/rtl/rdm_lane_xbar.sv
@@ -2,7 +2,9 @@
 // piece words (two channels, two pieces), assemble each channel's words and
 // hand them to the stream writers: channel 0 to stream 0 on systematic rows
 // and stream 1 on parity rows, channel 1 to stream 2. The banks are cleared
-// after reset and after each release.
+// after reset and after each release. For a combined block we read its scratch
+// sums back out of stream 0 in groups of six LLRs and write the region to
+// zero behind the reads.
 module rdm_lane_xbar #(
   parameter int LANES = 8
 ) (
@@ -25,6 +27,16 @@
   input  logic                 wr_flush,
   input  logic                 wr_last,
 
+  // scratch read-back
+  input  logic                 cb_start,
+  input  logic [9:0]           cb_base,
+  input  logic [8:0]           cb_words,
+  output logic                 cb_busy,
+  output logic                 cb_valid,
+  input  logic                 cb_ready,
+  output logic [29:0]          cb_llr,
+  output logic                 cb_last,
+
   // subframe control
   input  logic                 publish,
   input  logic                 abandon,
@@ -138,6 +150,12 @@
   end
 
   // Stream writers: channel 0 feeds streams 0 and 1, channel 1 stream 2
+  logic [1:0]  bank_taken [3];
+  logic [2:0]  write_taken;
+  logic [1:0]  other_req;
+  logic [1:0]  other_we;
+  logic [17:0] other_addr;
+
   for (genvar st = 0; st < 3; st++) begin : g_stream
     localparam int CHAN = st == 2 ? 1 : 0;
     logic [59:0] rdata [2];
@@ -166,7 +184,12 @@
       .we            (we),
       .addr          (addr),
       .wdata         (wdata),
-      .wmask         (wmask)
+      .wmask         (wmask),
+      .bank_taken    (bank_taken[st]),
+      .write_taken   (write_taken[st]),
+      .other_req     (st == 0 ? other_req : 2'b00),
+      .other_we      (st == 0 ? other_we : 2'b00),
+      .other_addr    (other_addr)
     );
 
     for (genvar b = 0; b < 2; b++) begin : g_bank
@@ -182,6 +205,111 @@
     end
   end
 
+  // Scratch read-back
+  // The reads wait until stream 0 has written the last scratch pass. A word
+  // read in cycle t is in its bank's output register from t + 3, and stays in its bank's output register until both of its groups have
+  // gone, so each bank holds at most one word and the other bank may read the
+  // next. The clears follow the reads in cycles without another write, since
+  // the two banks share their write data.
+  logic        rb_wait;
+  logic        rb_run;
+  logic [8:0]  rb_read;
+  logic [8:0]  rb_clear;
+  logic [1:0]  rb_held;
+  logic [1:0]  rb_half;
+  logic        rb_first;
+  logic [1:0]  rb_stage;
+  logic [1:0]  rb_stage_bank;
+  logic [9:0]  rb_read_word;
+  logic [9:0]  rb_clear_word;
+  logic        rb_read_bank;
+  logic        rb_clear_bank;
+  logic        rb_issue;
+  logic        rb_erase;
+  logic [1:0]  rb_ready;
+  logic        rb_pop;
+  logic        rb_done;
+
+  assign rb_read_word = cb_base + 10'(rb_read);
+  assign rb_clear_word = cb_base + 10'(rb_clear);
+  assign rb_read_bank = ^rb_read_word;
+  assign rb_clear_bank = ^rb_clear_word;
+  assign rb_issue = rb_run && rb_read != cb_words && !rb_held[rb_read_bank] && !bank_taken[0][rb_read_bank];
+  assign rb_erase = rb_run && rb_clear != rb_read && !write_taken[0] && !bank_taken[0][rb_clear_bank]
+                    && !(rb_issue && rb_read_bank == rb_clear_bank);
+
+  always_comb begin
+    for (int b = 0; b < 2; b++) begin
+      rb_ready[b] = rb_held[b] && !(rb_stage[0] && rb_stage_bank[0] == 1'(b))
+                    && !(rb_stage[1] && rb_stage_bank[1] == 1'(b));
+      other_req[b] = (rb_issue && rb_read_bank == 1'(b)) || (rb_erase && rb_clear_bank == 1'(b));
+      other_we[b] = rb_erase && rb_clear_bank == 1'(b);
+    end
+  end
+  assign other_addr = {rb_issue && rb_read_bank ? rb_read_word[9:1] : rb_clear_word[9:1],
+                       rb_issue && !rb_read_bank ? rb_read_word[9:1] : rb_clear_word[9:1]};
+
+  assign cb_valid = rb_ready[rb_first];
+  assign cb_llr = rb_half[rb_first] ? bank_rdata[rb_first*60+30 +: 30] : bank_rdata[rb_first*60 +: 30];
+  assign cb_last = rb_half[rb_first] && !rb_held[!rb_first] && rb_read == cb_words;
+  assign rb_pop = cb_valid && cb_ready && rb_half[rb_first];
+  assign rb_done = rb_run && rb_read == cb_words && rb_clear == cb_words && rb_held == 2'b00;
+  assign cb_busy = rb_wait || rb_run;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rb_wait <= 1'b0;
+      rb_run <= 1'b0;
+      rb_read <= '0;
+      rb_clear <= '0;
+      rb_held <= '0;
+      rb_half <= '0;
+      rb_first <= 1'b0;
+      rb_stage <= '0;
+      rb_stage_bank <= '0;
+    end else if (abandoned) begin
+      rb_wait <= 1'b0;
+      rb_run <= 1'b0;
+      rb_held <= '0;
+      rb_stage <= '0;
+    end else begin
+      if (cb_start) begin
+        rb_wait <= 1'b1;
+      end else if (rb_wait && idle[0] && !assembling[0]) begin
+        rb_wait <= 1'b0;
+        rb_run <= 1'b1;
+        rb_read <= '0;
+        rb_clear <= '0;
+      end else if (rb_done) begin
+        rb_run <= 1'b0;
+      end
+      rb_stage <= {rb_stage[0], rb_issue};
+      rb_stage_bank <= {rb_stage_bank[0], rb_read_bank};
+      if (rb_issue) begin
+        rb_read <= rb_read + 9'd1;
+      end
+      if (rb_erase) begin
+        rb_clear <= rb_clear + 9'd1;
+      end
+      for (int b = 0; b < 2; b++) begin
+        if (rb_issue && rb_read_bank == 1'(b)) begin
+          rb_held[b] <= 1'b1;
+        end else if (rb_pop && rb_first == 1'(b)) begin
+          rb_held[b] <= 1'b0;
+        end
+      end
+      if (cb_valid && cb_ready) begin
+        rb_half[rb_first] <= !rb_half[rb_first];
+      end
+      // The older word is the one to send; a read into two empty banks sets it
+      if (rb_pop) begin
+        rb_first <= rb_issue && !rb_held[!rb_first] ? rb_read_bank : !rb_first;
+      end else if (rb_issue && rb_held == 2'b00) begin
+        rb_first <= rb_read_bank;
+      end
+    end
+  end
+
   // Ownership
   // The clear writes address 511 from the register loaded in its last
   // cycle, so the banks become free one cycle after the count wraps.
@@ -221,7 +349,7 @@
             end
             if (accept && wr_last) begin
               finishing <= 1'b1;
-            end else if (finishing && idle == 3'b111 && assembling == 2'b00) begin
+            end else if (finishing && idle == 3'b111 && assembling == 2'b00 && !cb_busy) begin
               finishing <= 1'b0;
               collect_done <= 1'b1;
             end
diff -ruN a/rtl/rdm_llr_in.sv b/rtl/rdm_llr_in.sv
--- a/rtl/rdm_llr_in.sv
+++ b/rtl/rdm_llr_in.sv
@@ -35,6 +35,8 @@
   output logic        ev_drop,
   output logic        input_stored,
   output logic [8:0]  sym11_frontier,
+  output logic [2:0]  sym11_user,
+  output logic [7:0]  sym11_stored,
 
   // beats to rdm_descrambler
   output logic        ds_valid,
@@ -48,14 +50,15 @@
   output logic [3:0]  ds_bit1,
   output logic [3:0]  ds_bit_high,
   output logic [1:0]  ds_kind,
-  output logic [1:0]  ds_event,
+  output logic [2:0]  ds_event,
 
   // store write taken (rdm_descrambler to rdm_store)
   input  logic        wr_valid,
   input  logic        wr_ready,
   input  logic [10:0] wr_word,
   input  logic [3:0]  wr_slot,
-  input  logic [1:0]  wr_event
+  input  logic [2:0]  wr_event,
+  input  logic [2:0]  wr_user
 );
 
   // port sample
@@ -387,6 +390,7 @@
     ds_kind     <= uci_kind;
     ds_event[0] <= b_last && all_done && (b_sym == 4'd10);
     ds_event[1] <= b_last && all_done && (b_sym == 4'd11);
+    ds_event[2] <= b_last && (b_sym == 4'd11);
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -408,17 +412,24 @@
     end
   end
 
-  // Symbol 11 in the store: every word below four times the frontier holds its slot 11.
-  // A beat writes four words from a multiple of four, and the users' blocks follow each
-  // other in the store in user order, so the frontier moves only while symbol 11 comes in
-  // that order. Blocks in another order wait for the whole input.
+  // Symbol 11 in the store. A user's block fills its region from the bottom word up, four
+  // words a beat, so while its block comes in, every word of the region below four times
+  // the frontier holds its slot 11. Each block's last write marks its user as stored.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sym11_frontier <= '0;
+      sym11_user <= '0;
+      sym11_stored <= '0;
     end else if (sf_start) begin
       sym11_frontier <= '0;
-    end else if (wr_valid && wr_ready && wr_slot == 4'd11 && wr_word[10:2] == sym11_frontier) begin
-      sym11_frontier <= sym11_frontier + 9'd1;
+      sym11_user <= '0;
+      sym11_stored <= '0;
+    end else if (wr_valid && wr_ready && wr_slot == 4'd11) begin
+      sym11_frontier <= wr_word[10:2] + 9'd1;
+      sym11_user <= wr_user;
+      if (wr_event[2]) begin
+        sym11_stored[wr_user] <= 1'b1;
+      end
     end
   end
 
diff -ruN a/rtl/rdm_row_reader.sv b/rtl/rdm_row_reader.sv
--- a/rtl/rdm_row_reader.sv
+++ b/rtl/rdm_row_reader.sv
@@ -9,6 +9,8 @@
 // as it returns; a data row may wait in the store's output until the row buffer is free,
 // so no read is launched behind a data read. The data pass starts at the end of symbol 10
 // and reads each row once its slot 11 is in the store, so it follows the last symbol in.
+// It takes next the lowest user whose symbol 11 is stored, or else the user whose
+// symbol 11 is coming in, so the users are read in the order their last blocks arrive.
 module rdm_row_reader #(
   parameter int LANES = 8
 ) (
@@ -29,6 +31,9 @@
   input  logic               data_start,
   input  logic               input_stored,
   input  logic [8:0]         sym11_frontier,
+  input  logic [2:0]         sym11_user,
+  input  logic [7:0]         sym11_stored,
+  input  logic               collect_hold,
   input  logic               abandon,
   output logic               uci_pass_done,
   output logic               data_pass_done,
@@ -55,7 +60,8 @@
   output logic [LANES*5-1:0] dp_llr,
   output logic [3:0]         dp_count,
   output logic [2:0]         dp_user,
-  output logic               dp_last
+  output logic               dp_last,
+  output logic               dp_final
 );
 
   localparam int SPAN = LANES + 11;
@@ -165,6 +171,9 @@
   logic [8:0]  reads_left;
   logic        read_first;
   logic        read_final_user;
+  logic        read_choose;
+  logic [7:0]  users_left;
+  logic [3:0]  stored_user;
   logic [3:0]  next_read_user;
 
   // room for ACK and RI at a user's first row: q - 4 (12 nprb - 1)
@@ -174,8 +183,20 @@
 
   // A read waits for slot 11 of its words, the six words of the largest row read
   assign data_want      = read_active && !read_setup
-                       && (input_stored || read_word + 11'd6 <= {sym11_frontier, 2'b00});
-  assign next_read_user = first_user(cfg_en, read_user, 1'b0);
+                       && (input_stored || sym11_stored[read_user]
+                           || (read_user == sym11_user && read_word + 11'd6 <= {sym11_frontier, 2'b00}));
+  assign stored_user    = first_user(users_left & sym11_stored, 3'd0, 1'b1);
+  always_comb begin
+    if (!stored_user[3]) begin
+      next_read_user = stored_user;
+    end else if (sym11_frontier != 9'd0 && users_left[sym11_user]) begin
+      next_read_user = {1'b0, sym11_user};
+    end else if (input_stored) begin
+      next_read_user = first_user(users_left, 3'd0, 1'b1);
+    end else begin
+      next_read_user = 4'b1000;
+    end
+  end
   assign rows_by_four   = 13'(({8'd0, look_nprb} << 5) + ({8'd0, look_nprb} << 4)) - 13'sd4;
 
   // metadata of the outstanding data read
@@ -196,6 +217,8 @@
       reads_left      <= '0;
       read_first      <= 1'b0;
       read_final_user <= 1'b0;
+      read_choose     <= 1'b0;
+      users_left      <= '0;
       first_ack_room  <= '0;
       first_ri_room   <= '0;
       meta_user       <= '0;
@@ -207,13 +230,21 @@
       data_run    <= 1'b0;
       read_setup  <= 1'b0;
       read_active <= 1'b0;
+      read_choose <= 1'b0;
     end else if (data_start) begin
-      logic [3:0] start_user;
-      start_user  = first_user(cfg_en, 3'd0, 1'b1);
       data_run    <= 1'b1;
-      read_user   <= start_user[2:0];
-      read_setup  <= !start_user[3];
-      read_active <= !start_user[3];
+      users_left  <= cfg_en;
+      read_choose <= cfg_en != 8'd0;
+    end else if (read_choose) begin
+      // A combined block takes no groups of the next user until it is written, so
+      // its rows would only hold the port
+      if (!next_read_user[3] && !collect_hold) begin
+        read_choose <= 1'b0;
+        read_user   <= next_read_user[2:0];
+        read_setup  <= 1'b1;
+        read_active <= 1'b1;
+        users_left[next_read_user[2:0]] <= 1'b0;
+      end
     end else if (read_setup) begin
       read_setup      <= 1'b0;
       read_qm         <= look_qm;
@@ -221,7 +252,7 @@
       reads_left      <= (look_qm == QPSK) ? {2'b0, look_nprb, 2'b0}
                                            : {look_nprb, 3'b0} + {1'b0, look_nprb, 2'b0};
       read_first      <= 1'b1;
-      read_final_user <= next_read_user[3];
+      read_final_user <= users_left == 8'd0;
       first_ack_room  <= $signed({2'b0, look_q_ack}) - rows_by_four;
       first_ri_room   <= $signed({2'b0, look_q_ri}) - rows_by_four;
     end else if (launch_data) begin
@@ -234,9 +265,8 @@
       reads_left  <= reads_left - 9'd1;
       read_first  <= 1'b0;
       if (reads_left == 9'd1) begin
-        read_user   <= next_read_user[2:0];
-        read_setup  <= !next_read_user[3];
-        read_active <= !next_read_user[3];
+        read_active <= 1'b0;
+        read_choose <= !read_final_user;
       end
     end
   end
@@ -427,11 +457,17 @@
 
   assign last_window = (row_qm == QAM16) ? (window == 3'd3) : (window == 3'd5);
 
-  // A 64QAM or QPSK read drains in six to nine cycles, so the next data read waits for its
-  // third window and the port serves ACK/RI reads meanwhile. The data read still returns
-  // about as the buffer frees. A 16QAM read drains in four to six, and its next goes at once.
-  assign data_soon = data_capture ? (meta_qm == QAM16)
-                   : (!row_valid || row_qm == QAM16 || window >= 3'd2);
+  // A 64QAM or QPSK read drains in six to nine cycles at full rate, so the next data read
+  // waits for its third window, and a 16QAM read's next goes at once. A data read that
+  // returns before the buffer frees holds the port until it does, though, and bit
+  // collection drains the buffer at anything from two to eight LLRs a cycle. So while the
+  // ACK/RI pass wants the port, the next data read goes only as the buffer's last but one
+  // window leaves.
+  logic data_early;
+  logic data_late;
+  assign data_early = data_capture ? (meta_qm == QAM16) : (!row_valid || row_qm == QAM16 || window >= 3'd2);
+  assign data_late  = !row_valid || (push && !data_capture && window >= (row_qm == QAM16 ? 3'd2 : 3'd4));
+  assign data_soon  = uci_want && uci_room ? data_late : data_early;
   assign row_done    = last_window || (row_qm == QPSK && window[0]);
   assign row_free    = !row_valid || (push && last_window);
 
@@ -642,6 +678,7 @@
 
   assign dp_llr  = gather[LANES*5-1:0];
   assign dp_user = gather_user;
+  assign dp_final = tail_final;
 
   // ==== ACK/RI pass: the captured row and the row being sent, a beat a cycle ====
 
diff -ruN a/rtl/rdm_stream_writer.sv b/rtl/rdm_stream_writer.sv
--- a/rtl/rdm_stream_writer.sv
+++ b/rtl/rdm_stream_writer.sv
@@ -1,7 +1,9 @@
 // Bank access for one stream. Closed words wait in a short queue and go out
 // in order, one a cycle, each as one write with its slot mask. On a
 // repetition pass the word is read at cycle t and the saturated sum written
-// at t + 3, and its queue entry is kept until then.
+// at t + 3, and its queue entry is kept until then. Other accesses (the
+// scratch read-back and its clear) take a bank in a cycle that the queue
+// leaves free.
 module rdm_stream_writer (
   input  logic        clk,
   input  logic        rst_n,
@@ -28,10 +30,17 @@
   output logic        we [2],
   output logic [8:0]  addr [2],
   output logic [59:0] wdata,
-  output logic [11:0] wmask
+  output logic [11:0] wmask,
+
+  // other accesses; a write is of zeros
+  output logic [1:0]  bank_taken,
+  output logic        write_taken,
+  input  logic [1:0]  other_req,
+  input  logic [1:0]  other_we,
+  input  logic [17:0] other_addr
 );
 
-  localparam int DEPTH = 5;
+  localparam int DEPTH = 4;
 
   function automatic logic [2:0] next_entry(input logic [2:0] entry);
     return entry == 3'(DEPTH - 1) ? 3'd0 : entry + 3'd1;
@@ -39,7 +48,7 @@
 
   // Queue
   // The arrays span all eight values of the 3-bit entry pointers, with the
-  // three entries past DEPTH tied to zero. The pointers wrap at DEPTH - 1, so
+  // four entries past DEPTH tied to zero. The pointers wrap at DEPTH - 1, so
   // those entries are never selected, and every read of the arrays is defined.
   localparam int SPAN = 8;
 
@@ -185,14 +194,15 @@
     assign write_due[b] = issue_write && candidate_bank == 1'(b);
     assign read_due[b] = issue_read && candidate_bank == 1'(b);
     assign access[b] = clear || (!flush && (sum_due[b] || write_due[b] || read_due[b]));
+    assign bank_taken[b] = access[b];
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         req[b] <= 1'b0;
         we[b] <= 1'b0;
       end else begin
-        req[b] <= access[b];
-        we[b] <= clear || (!flush && (sum_due[b] || write_due[b]));
+        req[b] <= access[b] || other_req[b];
+        we[b] <= clear || (!flush && (sum_due[b] || write_due[b])) || other_we[b];
       end
     end
 
@@ -201,12 +211,16 @@
         addr[b] <= clear_address;
       end else if (access[b]) begin
         addr[b] <= read_due[b] ? entry_address[issue_entry] : entry_address[head_entry];
+      end else if (other_req[b]) begin
+        addr[b] <= other_addr[b*9 +: 9];
       end
     end
   end
 
+  assign write_taken = clear || sum_due[0] || sum_due[1] || write_due[0] || write_due[1];
+
   always_ff @(posedge clk) begin
-    if (clear) begin
+    if (clear || other_we != 2'b00) begin
       wdata <= '0;
       wmask <= '1;
     end else if (access[0] || access[1]) begin
diff -ruN a/tests/unit/rdm_bit_collect_tb.sv b/tests/unit/rdm_bit_collect_tb.sv
--- a/tests/unit/rdm_bit_collect_tb.sv
+++ b/tests/unit/rdm_bit_collect_tb.sv
@@ -61,6 +61,25 @@
   logic [3:0]         dp_count = '0;
   logic [2:0]         dp_user = '0;
   logic               dp_last = 1'b0;
+  logic               dp_final;
+  logic               cb_start;
+  logic [9:0]         cb_base;
+  logic [8:0]         cb_words;
+  logic               cb_busy;
+  logic               cb_valid;
+  logic               cb_ready;
+  logic [29:0]        cb_llr;
+  logic               cb_last;
+
+  // The groups come in user order, so the last enabled user is the final one
+  always_comb begin
+    dp_final = 1'b0;
+    for (int u = 0; u < 8; u++) begin
+      if (users[u].en) begin
+        dp_final = dp_user == 3'(u);
+      end
+    end
+  end
   logic               abandon = 1'b0;
   logic               publish = 1'b0;
   logic               dec_release = 1'b0;
@@ -121,6 +140,8 @@
     .dp_count      (dp_count),
     .dp_user       (dp_user),
     .dp_last       (dp_last),
+    .dp_final      (dp_final),
+    .dp_hold       (),
     .wr_valid      (wr_valid),
     .wr_ready      (wr_ready),
     .wr_lane_valid (wr_lane_valid),
@@ -133,7 +154,15 @@
     .wr_repeat     (wr_repeat),
     .wr_close      (wr_close),
     .wr_flush      (wr_flush),
-    .wr_last       (wr_last)
+    .wr_last       (wr_last),
+    .cb_start      (cb_start),
+    .cb_base       (cb_base),
+    .cb_words      (cb_words),
+    .cb_busy       (cb_busy),
+    .cb_valid      (cb_valid),
+    .cb_ready      (cb_ready),
+    .cb_llr        (cb_llr),
+    .cb_last       (cb_last)
   );
 
   rdm_lane_xbar #(
@@ -155,6 +184,14 @@
     .wr_close          (wr_close),
     .wr_flush          (wr_flush),
     .wr_last           (wr_last),
+    .cb_start          (cb_start),
+    .cb_base           (cb_base),
+    .cb_words          (cb_words),
+    .cb_busy           (cb_busy),
+    .cb_valid          (cb_valid),
+    .cb_ready          (cb_ready),
+    .cb_llr            (cb_llr),
+    .cb_last           (cb_last),
     .publish           (publish),
     .abandon           (abandon),
     .dec_release       (dec_release),
diff -ruN a/tests/unit/rdm_descrambler_tb.sv b/tests/unit/rdm_descrambler_tb.sv
--- a/tests/unit/rdm_descrambler_tb.sv
+++ b/tests/unit/rdm_descrambler_tb.sv
@@ -19,13 +19,14 @@
   logic [3:0]   ds_bit1 = '0;
   logic [3:0]   ds_bit_high = '0;
   logic [1:0]   ds_kind = '0;
-  logic [1:0]   ds_event = '0;
+  logic [2:0]   ds_event = '0;
   logic         wr_valid;
   logic         wr_ready = 1'b1;
   logic [10:0]  wr_word;
   logic [3:0]   wr_slot;
   logic [19:0]  wr_llr;
-  logic [1:0]   wr_event;
+  logic [2:0]   wr_event;
+  logic [2:0]   wr_user;
 
   rdm_descrambler dut (.*);
 
@@ -57,7 +58,8 @@
     logic [10:0] word;
     logic [3:0]  slot;
     logic [19:0] llr;
-    logic [1:0]  event_bits;
+    logic [2:0]  event_bits;
+    logic [2:0]  user;
   } beat_t;
 
   beat_t expected [$];
@@ -79,7 +81,8 @@
     end
     b.word = 11'(user * 100 + beat_index[user]);
     b.slot = 4'(beat_index[user] % 12);
-    b.event_bits = 2'(beat_index[user] % 4);
+    b.event_bits = 3'(beat_index[user] % 8);
+    b.user = 3'(user);
     for (int k = 0; k < 4; k++) begin
       logic signed [4:0] v;
       bit                s;
@@ -129,7 +132,8 @@
       end else begin
         b = expected.pop_front();
         checked++;
-        if (wr_llr !== b.llr || wr_word !== b.word || wr_slot !== b.slot || wr_event !== b.event_bits) begin
+        if (wr_llr !== b.llr || wr_word !== b.word || wr_slot !== b.slot || wr_event !== b.event_bits
+            || wr_user !== b.user) begin
           $error("word %0d: llr %h, expected %h", wr_word, wr_llr, b.llr);
           errors++;
         end
diff -ruN a/tests/unit/rdm_lane_xbar_tb.sv b/tests/unit/rdm_lane_xbar_tb.sv
--- a/tests/unit/rdm_lane_xbar_tb.sv
+++ b/tests/unit/rdm_lane_xbar_tb.sv
@@ -34,6 +34,14 @@
   logic [6*9-1:0]     bank_addr;
   logic [3*60-1:0]    bank_wdata;
   logic [3*60-1:0]    bank_wmask;
+  logic               cb_start = 1'b0;
+  logic [9:0]         cb_base = '0;
+  logic [8:0]         cb_words = '0;
+  logic               cb_busy;
+  logic               cb_valid;
+  logic               cb_ready = 1'b0;
+  logic [29:0]        cb_llr;
+  logic               cb_last;
 
   rdm_lane_xbar #(
     .LANES (LANES)
diff -ruN a/tests/unit/rdm_row_reader_tb.sv b/tests/unit/rdm_row_reader_tb.sv
--- a/tests/unit/rdm_row_reader_tb.sv
+++ b/tests/unit/rdm_row_reader_tb.sv
@@ -50,6 +50,10 @@
   // The store holds the whole input before the passes start
   logic               input_stored = 1'b1;
   logic [8:0]         sym11_frontier = '0;
+  logic [2:0]         sym11_user = '0;
+  logic [7:0]         sym11_stored = '0;
+  logic               collect_hold = 1'b0;
+  logic               dp_final;
 
   rdm_row_reader #(.LANES(LANES)) dut (.*);
 
