--- a/rtl/rdm.sv
+++ b/rtl/rdm.sv
@@ -620,6 +620,7 @@ module rdm #(
     .cfg_qm        (cfg_qm),
     .cfg_nprb      (cfg_nprb),
     .cfg_rv        (cfg_rv),
+    .cfg_q_ack     (cfg_q_ack),
     .cfg_q_ri      (cfg_q_ri),
     .cfg_k_plus    (cfg_k_plus),
     .cfg_k_minus   (cfg_k_minus),
--- a/rtl/rdm_bit_collect.sv
+++ b/rtl/rdm_bit_collect.sv
@@ -17,6 +17,7 @@ module rdm_bit_collect #(
   input  logic [23:0]          cfg_qm,
   input  logic [39:0]          cfg_nprb,
   input  logic [15:0]          cfg_rv,
+  input  logic [87:0]          cfg_q_ack,
   input  logic [87:0]          cfg_q_ri,
   input  logic [103:0]         cfg_k_plus,
   input  logic [103:0]         cfg_k_minus,
@@ -207,6 +208,7 @@ module rdm_bit_collect #(
     .cfg_qm       (cfg_qm),
     .cfg_nprb     (cfg_nprb),
     .cfg_rv       (cfg_rv),
+    .cfg_q_ack    (cfg_q_ack),
     .cfg_q_ri     (cfg_q_ri),
     .cfg_k_plus   (cfg_k_plus),
     .cfg_k_minus  (cfg_k_minus),
--- a/rtl/rdm_block_setup.sv
+++ b/rtl/rdm_block_setup.sv
@@ -6,7 +6,8 @@
 // the one before is found again by sizing the blocks below it. A user's only
 // block that repeats its buffer four times or more, or twice or more when it
 // has at most four rows, is combined first in a scratch region of stream 0
-// just above the subframe's words, if it fits.
+// just above the subframe's words, if it fits. A block of more than four rows
+// is combined only for a user without ACK or RI vectors.
 module rdm_block_setup (
   input  logic         clk,
   input  logic         rst_n,
@@ -17,6 +18,7 @@ module rdm_block_setup (
   input  logic [23:0]  cfg_qm,
   input  logic [39:0]  cfg_nprb,
   input  logic [15:0]  cfg_rv,
+  input  logic [87:0]  cfg_q_ack,
   input  logic [87:0]  cfg_q_ri,
   input  logic [103:0] cfg_k_plus,
   input  logic [103:0] cfg_k_minus,
@@ -77,6 +79,9 @@ module rdm_block_setup (
   assign blocks_minus = cfg_c_minus[current*3 +: 3];
   assign filler = cfg_f[current*6 +: 6];
 
+  logic        uci_free;
+  assign uci_free = cfg_q_ack[current*11 +: 11] == 11'd0 && cfg_q_ri[current*11 +: 11] == 11'd0;
+
   logic [11:0] dividend;
   logic [11:0] quotient;
   logic [1:0]  remainder;
@@ -147,9 +152,15 @@ module rdm_block_setup (
   assign two_passes = {2'b00, buffer_words, 4'd0} + {3'b000, buffer_words, 3'd0};
   logic [16:0] passes_needed;
   assign passes_needed = rows <= 8'd4 ? two_passes : {two_passes[15:0], 1'b0};
+
+  // A longer block's read-back follows its data pass, and the user's own ACK/RI reads slow that
+  // pass down, so the read-back would add to a pass that already takes as long as the column
+  // passes. Such a block keeps the column passes.
+  logic        long_rule;
+  assign long_rule = rows <= 8'd4 || uci_free;
   assign scratch_end = 12'(total_words) + 12'(buffer_words);
   assign combine_fits = blocks == 3'd1 && blocks_minus == 3'd0 && filler == 6'd0 && buffer_words[10:9] == 2'b00
-                        && 17'(share_llrs) >= passes_needed && scratch_end <= 12'd1024;
+                        && 17'(share_llrs) >= passes_needed && long_rule && scratch_end <= 12'd1024;
 
   // Sequence
   logic user_load;
--- a/tests/unit/rdm_bit_collect_tb.sv
+++ b/tests/unit/rdm_bit_collect_tb.sv
@@ -32,6 +32,8 @@ module rdm_bit_collect_tb;
   logic [23:0]  cfg_qm;
   logic [39:0]  cfg_nprb;
   logic [15:0]  cfg_rv;
+  logic [87:0]  cfg_q_ack;
+  assign cfg_q_ack = '0;
   logic [87:0]  cfg_q_ri;
   logic [103:0] cfg_k_plus;
   logic [103:0] cfg_k_minus;
@@ -127,6 +129,7 @@ module rdm_bit_collect_tb;
     .cfg_qm        (cfg_qm),
     .cfg_nprb      (cfg_nprb),
     .cfg_rv        (cfg_rv),
+    .cfg_q_ack     (cfg_q_ack),
     .cfg_q_ri      (cfg_q_ri),
     .cfg_k_plus    (cfg_k_plus),
     .cfg_k_minus   (cfg_k_minus),
