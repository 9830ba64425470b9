Release 1.2: the ACK/RI pass of the row reader sends a four-LLR beat a cycle
and overlaps the next row's store read with the beats of the current one.

Reason: the testbench run uci_burst fails on release 1.1 (review finding R24).
With full ACK and RI vectors and the data symbols back to back, the pass took
about 9,930 cycles, one LLR pair a cycle after each row's read, so collection
ended 9,242 cycles (16QAM, 25 PRBs) and 10,012 cycles (64QAM, 20 PRBs) after
the last beat, beyond one symbol period of 8,200 cycles.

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
