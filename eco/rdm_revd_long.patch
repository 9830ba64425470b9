--- a/rtl/rdm_block_setup.sv
+++ b/rtl/rdm_block_setup.sv
@@ -6,7 +6,8 @@
 // the one before is found again by sizing the blocks below it. A user's only
 // block that repeats its buffer four times or more, or twice or more when it
 // has at most four rows, is combined first in a scratch region of stream 0
-// just above the subframe's words, if it fits.
+// just above the subframe's words, if it fits. A block of 20 rows or more
+// keeps its column passes.
 module rdm_block_setup (
   input  logic         clk,
   input  logic         rst_n,
@@ -147,9 +148,15 @@ module rdm_block_setup (
   assign two_passes = {2'b00, buffer_words, 4'd0} + {3'b000, buffer_words, 3'd0};
   logic [16:0] passes_needed;
   assign passes_needed = rows <= 8'd4 ? two_passes : {two_passes[15:0], 1'b0};
+
+  // From 20 rows (K of 608 and more) a column pass is bound by the lanes, and the read-back of
+  // 3 (K + 4) sums at six a cycle, which follows the data pass, costs more than combining saves.
+  // With ACK/RI vectors the data pass is slower still and hides the column passes.
+  logic        long_rule;
+  assign long_rule = rows < 8'd20;
   assign scratch_end = 12'(total_words) + 12'(buffer_words);
   assign combine_fits = blocks == 3'd1 && blocks_minus == 3'd0 && filler == 6'd0 && buffer_words[10:9] == 2'b00
-                        && 17'(share_llrs) >= passes_needed && scratch_end <= 12'd1024;
+                        && 17'(share_llrs) >= passes_needed && long_rule && scratch_end <= 12'd1024;
 
   // Sequence
   logic user_load;
