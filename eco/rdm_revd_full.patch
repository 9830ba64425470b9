--- a/rtl/rdm.sv
+++ b/rtl/rdm.sv
@@ -522,6 +522,8 @@
   logic               dp_last;
   logic               dp_final;
   logic               dp_hold;
+  logic               order_ready;
+  logic [7:0]         order_hold;
 
   rdm_row_reader #(
     .LANES (LANES)
@@ -563,7 +565,9 @@
     .dp_user        (dp_user),
     .dp_last        (dp_last),
     .dp_final       (dp_final),
-    .collect_hold   (dp_hold)
+    .collect_hold   (dp_hold),
+    .order_ready    (order_ready),
+    .order_hold     (order_hold)
   );
 
   rdm_uci_out u_uci_out (
@@ -627,6 +631,9 @@
     .cfg_c_minus   (cfg_c_minus),
     .cfg_f         (cfg_f),
     .abandon       (abandon),
+    .prepare       (data_start),
+    .order_ready   (order_ready),
+    .order_hold    (order_hold),
     .dp_valid      (dp_valid),
     .dp_ready      (dp_ready),
     .dp_llr        (dp_llr),
--- a/rtl/rdm_bit_collect.sv
+++ b/rtl/rdm_bit_collect.sv
@@ -25,6 +25,11 @@
   input  logic [47:0]          cfg_f,
   input  logic                 abandon,
 
+  // order of the data pass
+  input  logic                 prepare,
+  output logic                 order_ready,
+  output logic [7:0]           order_hold,
+
   // data groups
   input  logic                 dp_valid,
   output logic                 dp_ready,
@@ -197,6 +202,21 @@
   logic [14:0] llr_count;
   logic        combine;
 
+  // The ends of blocks and of the subframe come from the decision late in the
+  // cycle, so the setup takes them a cycle later. Abandon is not delayed, so
+  // that no block starts behind it.
+  logic block_closed;
+  logic subframe_closed;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_closed <= 1'b0;
+      subframe_closed <= 1'b0;
+    end else begin
+      block_closed <= go && block_done && phase != SCRATCH;
+      subframe_closed <= go && subframe_done;
+    end
+  end
+
   // A user's setup waits until the crossbar has read back and cleared the
   // scratch region, whose size the read-back takes from the setup's outputs
   rdm_block_setup u_setup (
@@ -213,10 +233,13 @@
     .cfg_c        (cfg_c),
     .cfg_c_minus  (cfg_c_minus),
     .cfg_f        (cfg_f),
-    .restart      (abandoned || (go && subframe_done)),
+    .prepare      (prepare),
+    .order_ready  (order_ready),
+    .order_hold   (order_hold),
+    .restart      (abandoned || subframe_closed),
     .user_start   (!user_active && group_fill != 2'd0 && !cb_busy),
     .user         (group[0].user),
-    .block_end    (go && block_done && phase != SCRATCH),
+    .block_end    (block_closed),
     .user_active  (user_active),
     .block_start  (block_start),
     .rows         (rows),
--- a/rtl/rdm_block_setup.sv
+++ b/rtl/rdm_block_setup.sv
@@ -1,13 +1,16 @@
 // Code block parameters for bit collection. At a user's first data group we
 // divide G' by the user's block count, then size each block in turn (R, nulls,
-// E_r, start column, first bank word). The users may come in any order, so at
-// a subframe's first user we size every block once, which gives each user's
-// first bank word and the words of all users; a later user that does not follow
-// the one before is found again by sizing the blocks below it. A user's only
-// block that repeats its buffer four times or more, or twice or more when it
-// has at most four rows, is combined first in a scratch region of stream 0
-// just above the subframe's words, if it fits. A block of 20 rows or more
-// keeps its column passes.
+// E_r, start column, first bank word). The data pass starts by sizing every
+// block once, which gives the subframe's words, and the users may then come in
+// any order: a user that does not follow the one before is found again by
+// sizing the blocks below it. A user's only block that repeats its buffer four
+// times or more, or twice or more when it has at most four rows, is combined
+// first in a scratch region of stream 0 just above the subframe's words, if it
+// fits; a block of 20 rows or more keeps its column passes. When the streams
+// hold more than 872 words, a second sizing names the short, often repeated
+// blocks with no room at the top and keeps 32 words for their regions; the row
+// reader holds back the users that start in those words until the named
+// blocks have ended.
 module rdm_block_setup (
   input  logic         clk,
   input  logic         rst_n,
@@ -26,6 +29,9 @@
   input  logic [47:0]  cfg_f,
 
   // sequencing
+  input  logic         prepare,
+  output logic         order_ready,
+  output logic [7:0]   order_hold,
   input  logic         restart,
   input  logic         user_start,
   input  logic [2:0]   user,
@@ -78,6 +84,13 @@
   assign blocks_minus = cfg_c_minus[current*3 +: 3];
   assign filler = cfg_f[current*6 +: 6];
 
+  logic [2:0]  target;
+  logic        base_known;
+  logic [2:0]  base_user;
+  logic        total_known;
+  logic [10:0] total_words;
+  logic [9:0]  target_base;
+
   logic [11:0] dividend;
   logic [11:0] quotient;
   logic [1:0]  remainder;
@@ -85,12 +98,14 @@
   logic [2:0]  block;
   logic [9:0]  next_base;
 
-  // G' = 12 M_sc - Q'_RI
+  // G' = 12 M_sc - Q'_RI, of the starting user and, in a walk, of the user walked
+  logic [2:0]  look_user;
   logic [4:0]  user_nprb;
   logic [10:0] user_q_ri;
   logic [11:0] data_symbols;
-  assign user_nprb = cfg_nprb[user*5 +: 5];
-  assign user_q_ri = cfg_q_ri[user*11 +: 11];
+  assign look_user = state == IDLE ? user : current;
+  assign user_nprb = cfg_nprb[look_user*5 +: 5];
+  assign user_q_ri = cfg_q_ri[look_user*11 +: 11];
   assign data_symbols = {user_nprb, 7'd0} + {3'd0, user_nprb, 4'd0} - {1'b0, user_q_ri};
 
   // restoring division by the block count
@@ -113,6 +128,10 @@
   logic [4:0]  slot_words;
   logic [11:0] share;
   logic [14:0] share_llrs;
+  logic        preparing;
+  logic        naming;
+  logic        named_held;
+  logic        place_held;
   assign rows_third = 5'((13'(rows[7:2]) * 13'd43) >> 7);
   assign slots = rows[3:0] - {rows_third[1:0], 2'b00} - {rows_third[0], 3'b000};
   always_comb begin
@@ -154,9 +173,37 @@
   // With ACK/RI vectors the data pass is slower still and hides the column passes.
   logic        long_rule;
   assign long_rule = rows < 8'd20;
+  logic        combine_kind;
+  assign combine_kind = blocks == 3'd1 && blocks_minus == 3'd0 && filler == 6'd0 && buffer_words[10:9] == 2'b00
+                        && 17'(share_llrs) >= passes_needed && long_rule;
   assign scratch_end = 12'(total_words) + 12'(buffer_words);
-  assign combine_fits = blocks == 3'd1 && blocks_minus == 3'd0 && filler == 6'd0 && buffer_words[10:9] == 2'b00
-                        && 17'(share_llrs) >= passes_needed && long_rule && scratch_end <= 12'd1024;
+
+  // Full streams: the users whose block has at most four rows, repeats its
+  // buffer eight times or more and finds no room at the top are named. A named
+  // block needs at most 32 words and holds at most 11, and the first 32 words
+  // that hold no named user, which end below word 368, are kept for their
+  // regions. The users that start in those words are read after the named
+  // ones, and each read-back clears the words again. Blocks of more rows, or
+  // with fewer passes, keep their column passes there: holding a user back
+  // costs more than they gain.
+  logic        full;
+  logic        searching;
+  logic        named;
+  logic [3:0]  named_left;
+  logic [7:0]  later;
+  logic [9:0]  run_start;
+  logic [10:0] run_end;
+  logic        room;
+  assign named = full && combine_kind && scratch_end > 12'd1024 && rows <= 8'd4
+                 && 17'(share_llrs) >= {two_passes[14:0], 2'b00};
+  assign searching = named && !preparing;
+  assign run_end = 11'(run_start) + 11'd32;
+  assign room = searching || scratch_end <= 12'd1024;
+  assign combine_fits = combine_kind && room;
+  // The users that start in the kept words are held back until every named
+  // block has ended
+  assign order_hold = named_left != 4'd0 ? later : 8'd0;
+  assign order_ready = total_known && !preparing;
 
   // Sequence
   logic user_load;
@@ -182,12 +229,6 @@
 
   // The sum walks the enabled users from the lowest, and keeps the base of the
   // starting user when it passes it
-  logic [2:0]  target;
-  logic        base_known;
-  logic [2:0]  base_user;
-  logic        total_known;
-  logic [10:0] total_words;
-  logic [9:0]  target_base;
   logic [3:0]  first_enabled;
   logic [3:0]  after_current;
   logic [9:0]  summed_base;
@@ -210,6 +251,14 @@
       total_known <= 1'b0;
       total_words <= '0;
       target_base <= '0;
+      preparing <= 1'b0;
+      naming <= 1'b0;
+      named_held <= 1'b0;
+      place_held <= 1'b0;
+      named_left <= '0;
+      later <= '0;
+      full <= 1'b0;
+      run_start <= '0;
     end else begin
       block_start <= 1'b0;
       if (restart) begin
@@ -217,6 +266,26 @@
         next_base <= '0;
         base_known <= 1'b0;
         total_known <= 1'b0;
+        full <= 1'b0;
+        named_left <= '0;
+        preparing <= 1'b0;
+        naming <= 1'b0;
+      end else if (prepare) begin
+        // The data pass sizes every block once before the row reader chooses
+        current <= first_enabled[2:0];
+        block <= '0;
+        next_base <= '0;
+        target_base <= '0;
+        base_known <= 1'b0;
+        total_known <= 1'b0;
+        full <= 1'b0;
+        named_left <= '0;
+        later <= '0;
+        run_start <= '0;
+        preparing <= !first_enabled[3];
+        naming <= 1'b0;
+        place_held <= 1'b0;
+        state <= first_enabled[3] ? IDLE : SUM_SIZE;
       end else begin
         case (state)
           IDLE: begin
@@ -236,31 +305,65 @@
             end
           end
           SUM_SIZE: begin
-            if (current == target && total_known) begin
+            if (current == target && total_known && !preparing) begin
               state <= DIVIDE;
             end else begin
               state <= SUM_PLACE;
             end
           end
           SUM_PLACE: begin
-            next_base <= summed_base;
-            if (current == target && block == 3'd0) begin
-              target_base <= next_base;
-            end
-            if (block + 3'd1 != blocks) begin
-              block <= block + 3'd1;
-              state <= SUM_SIZE;
-            end else if (!after_current[3]) begin
-              block <= '0;
-              current <= after_current[2:0];
-              state <= SUM_SIZE;
+            // The naming walk takes two cycles a user, the decision from a
+            // register in the second
+            if (naming && block == 3'd0 && !place_held) begin
+              place_held <= 1'b1;
+              named_held <= named;
             end else begin
-              total_known <= 1'b1;
-              total_words <= 11'(next_base) + {1'b0, rows_third, 5'd0} + 11'(slot_words);
-              next_base <= current == target && block == 3'd0 ? next_base : target_base;
-              block <= '0;
-              current <= target;
-              state <= DIVIDE;
+              place_held <= 1'b0;
+              next_base <= summed_base;
+              if (current == target && block == 3'd0) begin
+                target_base <= next_base;
+              end
+              // A named user that starts in the kept words moves them past its
+              // own, and a user of another kind that starts there is held back.
+              // Named users come in address order, so once one starts beyond
+              // the kept words they stay.
+              if (naming && block == 3'd0 && 11'(next_base) < run_end) begin
+                if (named_held) begin
+                  run_start <= summed_base;
+                  later <= '0;
+                end else begin
+                  later[current] <= 1'b1;
+                end
+              end
+              if (naming && block == 3'd0 && named_held) begin
+                named_left <= named_left + 4'd1;
+              end
+              if (block + 3'd1 != blocks) begin
+                block <= block + 3'd1;
+                state <= SUM_SIZE;
+              end else if (!after_current[3]) begin
+                block <= '0;
+                current <= after_current[2:0];
+                state <= SUM_SIZE;
+              end else begin
+                total_known <= 1'b1;
+                total_words <= 11'(next_base) + {1'b0, rows_third, 5'd0} + 11'(slot_words);
+                full <= 11'(next_base) + {1'b0, rows_third, 5'd0} + 11'(slot_words) > 11'd872;
+                next_base <= current == target && block == 3'd0 ? next_base : target_base;
+                block <= '0;
+                current <= target;
+                state <= preparing ? IDLE : DIVIDE;
+                // In full streams the first sizing is followed by the naming one
+                if (preparing && !naming && 11'(next_base) + {1'b0, rows_third, 5'd0} + 11'(slot_words) > 11'd872) begin
+                  current <= first_enabled[2:0];
+                  next_base <= '0;
+                  naming <= 1'b1;
+                  state <= SUM_SIZE;
+                end else begin
+                  preparing <= 1'b0;
+                  naming <= 1'b0;
+                end
+              end
             end
           end
           DIVIDE: begin
@@ -279,6 +382,9 @@
           end
           default: begin
             if (block_end) begin
+              if (named && named_left != 4'd0) begin
+                named_left <= named_left - 4'd1;
+              end
               block <= block + 3'd1;
               state <= block + 3'd1 == blocks ? IDLE : SIZE;
               base_known <= !after_current[3];
@@ -290,11 +396,14 @@
     end
   end
 
-  // G' / C, one quotient bit a cycle; a user's only block takes G' at once
+  // G' / C, one quotient bit a cycle; a user's only block takes G' at once,
+  // and so does each block that the data pass sizes first
   logic divide_clk;
+  logic prepare_step;
+  assign prepare_step = preparing && state == SUM_SIZE;
   rdm_clock_gate u_divide_gate (
     .clk     (clk),
-    .en      (user_load || divide_step),
+    .en      (user_load || divide_step || prepare_step),
     .test_en (scan_en),
     .gclk    (divide_clk)
   );
@@ -307,6 +416,9 @@
       dividend <= {dividend[10:0], 1'b0};
       quotient <= {quotient[10:0], fits};
       remainder <= fits ? 2'(partial - blocks) : partial[1:0];
+    end else if (prepare_step) begin
+      quotient <= data_symbols;
+      remainder <= '0;
     end else begin
       dividend <= data_symbols;
       remainder <= '0;
@@ -340,7 +452,7 @@
       endcase
       llr_count <= share_llrs;
       combine <= combine_fits;
-      combine_base <= total_words[9:0];
+      combine_base <= searching ? run_start : total_words[9:0];
       combine_words <= buffer_words[8:0];
     end
   end
--- a/rtl/rdm_row_reader.sv
+++ b/rtl/rdm_row_reader.sv
@@ -11,6 +11,8 @@
 // and reads each row once its slot 11 is in the store, so it follows the last symbol in.
 // It takes next the lowest user whose symbol 11 is stored, or else the user whose
 // symbol 11 is coming in, so the users are read in the order their last blocks arrive.
+// It holds back the users that bit collection marks, while their words keep the
+// scratch regions of small repeated blocks.
 module rdm_row_reader #(
   parameter int LANES = 8
 ) (
@@ -34,6 +36,8 @@
   input  logic [2:0]         sym11_user,
   input  logic [7:0]         sym11_stored,
   input  logic               collect_hold,
+  input  logic               order_ready,
+  input  logic [7:0]         order_hold,
   input  logic               abandon,
   output logic               uci_pass_done,
   output logic               data_pass_done,
@@ -185,14 +189,17 @@
   assign data_want      = read_active && !read_setup
                        && (input_stored || sym11_stored[read_user]
                            || (read_user == sym11_user && read_word + 11'd6 <= {sym11_frontier, 2'b00}));
-  assign stored_user    = first_user(users_left & sym11_stored, 3'd0, 1'b1);
+  // users to choose from
+  logic [7:0]  choice_users;
+  assign choice_users   = users_left & ~order_hold;
+  assign stored_user    = first_user(choice_users & sym11_stored, 3'd0, 1'b1);
   always_comb begin
     if (!stored_user[3]) begin
       next_read_user = stored_user;
-    end else if (sym11_frontier != 9'd0 && users_left[sym11_user]) begin
+    end else if (sym11_frontier != 9'd0 && choice_users[sym11_user]) begin
       next_read_user = {1'b0, sym11_user};
     end else if (input_stored) begin
-      next_read_user = first_user(users_left, 3'd0, 1'b1);
+      next_read_user = first_user(choice_users, 3'd0, 1'b1);
     end else begin
       next_read_user = 4'b1000;
     end
@@ -238,7 +245,7 @@
     end else if (read_choose) begin
       // A combined block takes no groups of the next user until its last sums
       // are walked, so rows read before that would only hold the port
-      if (!next_read_user[3] && !collect_hold) begin
+      if (!next_read_user[3] && !collect_hold && order_ready) begin
         read_choose <= 1'b0;
         read_user   <= next_read_user[2:0];
         read_setup  <= 1'b1;
--- a/tests/unit/rdm_bit_collect_tb.sv
+++ b/tests/unit/rdm_bit_collect_tb.sv
@@ -134,6 +134,9 @@
     .cfg_c_minus   (cfg_c_minus),
     .cfg_f         (cfg_f),
     .abandon       (abandon),
+    .prepare       (1'b0),
+    .order_ready   (),
+    .order_hold    (),
     .dp_valid      (dp_valid),
     .dp_ready      (dp_ready),
     .dp_llr        (dp_llr),
--- a/tests/unit/rdm_row_reader_tb.sv
+++ b/tests/unit/rdm_row_reader_tb.sv
@@ -53,6 +53,8 @@
   logic [2:0]         sym11_user = '0;
   logic [7:0]         sym11_stored = '0;
   logic               collect_hold = 1'b0;
+  logic               order_ready = 1'b1;
+  logic [7:0]         order_hold = '0;
   logic               dp_final;
 
   rdm_row_reader #(.LANES(LANES)) dut (.*);
