diff -ruN a/rtl/rdm_bit_collect.sv b/rtl/rdm_bit_collect.sv
--- a/rtl/rdm_bit_collect.sv
+++ b/rtl/rdm_bit_collect.sv
@@ -134,7 +134,9 @@
   logic       group_room;
 
   assign group_room = group_fill != 2'd2;
-  assign dp_hold = phase != DIRECT;
+  // The row reader may choose and read the next user once fewer than 64 sums
+  // are left to walk, so that its first rows are ready when this block ends
+  assign dp_hold = phase != DIRECT && !(phase == READBACK && llr_left[14:6] == 9'd0);
   assign dp_ready = group_room && !input_held && phase != SETTLE && phase != READBACK;
   assign cb_ready = group_room && phase == READBACK;
   assign group_push = (dp_valid && dp_ready) || (cb_valid && cb_ready);
@@ -195,6 +197,8 @@
   logic [14:0] llr_count;
   logic        combine;
 
+  // A user's setup waits until the crossbar has read back and cleared the
+  // scratch region, whose size the read-back takes from the setup's outputs
   rdm_block_setup u_setup (
     .clk          (clk),
     .rst_n        (rst_n),
@@ -210,7 +214,7 @@
     .cfg_c_minus  (cfg_c_minus),
     .cfg_f        (cfg_f),
     .restart      (abandoned || (go && subframe_done)),
-    .user_start   (!user_active && group_fill != 2'd0),
+    .user_start   (!user_active && group_fill != 2'd0 && !cb_busy),
     .user         (group[0].user),
     .block_end    (go && block_done && phase != SCRATCH),
     .user_active  (user_active),
diff -ruN a/rtl/rdm_block_setup.sv b/rtl/rdm_block_setup.sv
--- a/rtl/rdm_block_setup.sv
+++ b/rtl/rdm_block_setup.sv
@@ -4,8 +4,9 @@
 // a subframe's first user we size every block once, which gives each user's
 // first bank word and the words of all users; a later user that does not follow
 // the one before is found again by sizing the blocks below it. A user's only
-// block that repeats its buffer four times or more is combined first in a
-// scratch region of stream 0 just above the subframe's words, if it fits.
+// block that repeats its buffer four times or more, or twice or more when it
+// has at most four rows, is combined first in a scratch region of stream 0
+// just above the subframe's words, if it fits.
 module rdm_block_setup (
   input  logic         clk,
   input  logic         rst_n,
@@ -133,16 +134,22 @@
   assign share_llrs = (qm[1] ? {2'b00, share, 1'b0} : 15'd0) + (qm[2] ? {1'b0, share, 2'b00} : 15'd0);
 
   // Combining: the buffer's 3 (K + 4) positions, with no filler, fill (K + 4) / 4
-  // whole words. Four passes or more pay for the scratch pass.
+  // whole words. A repetition pass over the columns reads and writes a word for
+  // every column segment, at least about 80 cycles for the 96 columns however
+  // few rows they have, while the scratch pass takes LANES positions a cycle
+  // and the read-back six. So a block of at most four rows gains from two
+  // passes on, and a longer one from four.
   logic [10:0] buffer_words;
-  logic [16:0] four_passes;
+  logic [16:0] two_passes;
   logic [11:0] scratch_end;
   logic        combine_fits;
   assign buffer_words = 11'(k_plus[12:2]) + 11'd1;
-  assign four_passes = {1'b0, buffer_words, 5'd0} + {2'b00, buffer_words, 4'd0};
+  assign two_passes = {2'b00, buffer_words, 4'd0} + {3'b000, buffer_words, 3'd0};
+  logic [16:0] passes_needed;
+  assign passes_needed = rows <= 8'd4 ? two_passes : {two_passes[15:0], 1'b0};
   assign scratch_end = 12'(total_words) + 12'(buffer_words);
   assign combine_fits = blocks == 3'd1 && blocks_minus == 3'd0 && filler == 6'd0 && buffer_words[10:9] == 2'b00
-                        && 17'(share_llrs) >= four_passes && scratch_end <= 12'd1024;
+                        && 17'(share_llrs) >= passes_needed && scratch_end <= 12'd1024;
 
   // Sequence
   logic user_load;
@@ -251,7 +258,7 @@
           end
           DIVIDE: begin
             step <= step + 4'd1;
-            if (step == 4'd11) begin
+            if (step == 4'd11 || blocks == 3'd1) begin
               state <= SIZE;
             end
           end
@@ -276,7 +283,7 @@
     end
   end
 
-  // G' / C, one quotient bit a cycle
+  // G' / C, one quotient bit a cycle; a user's only block takes G' at once
   logic divide_clk;
   rdm_clock_gate u_divide_gate (
     .clk     (clk),
@@ -286,7 +293,10 @@
   );
 
   always_ff @(posedge divide_clk) begin
-    if (divide_step) begin
+    if (divide_step && blocks == 3'd1) begin
+      quotient <= dividend;
+      remainder <= '0;
+    end else if (divide_step) begin
       dividend <= {dividend[10:0], 1'b0};
       quotient <= {quotient[10:0], fits};
       remainder <= fits ? 2'(partial - blocks) : partial[1:0];
diff -ruN a/rtl/rdm_lane_xbar.sv b/rtl/rdm_lane_xbar.sv
--- a/rtl/rdm_lane_xbar.sv
+++ b/rtl/rdm_lane_xbar.sv
@@ -272,6 +272,8 @@
       rb_run <= 1'b0;
       rb_held <= '0;
       rb_stage <= '0;
+      rb_half <= '0;
+      rb_first <= 1'b0;
     end else begin
       if (cb_start) begin
         rb_wait <= 1'b1;
diff -ruN a/rtl/rdm_row_reader.sv b/rtl/rdm_row_reader.sv
--- a/rtl/rdm_row_reader.sv
+++ b/rtl/rdm_row_reader.sv
@@ -236,8 +236,8 @@
       users_left  <= cfg_en;
       read_choose <= cfg_en != 8'd0;
     end else if (read_choose) begin
-      // A combined block takes no groups of the next user until it is written, so
-      // its rows would only hold the port
+      // A combined block takes no groups of the next user until its last sums
+      // are walked, so rows read before that would only hold the port
       if (!next_read_user[3] && !collect_hold) begin
         read_choose <= 1'b0;
         read_user   <= next_read_user[2:0];
