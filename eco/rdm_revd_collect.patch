--- a/rtl/rdm.sv
+++ b/rtl/rdm.sv
@@ -316,6 +316,7 @@
     .sf_start          (sf_start),
     .sym10_done        (sym10_done),
     .input_done        (input_done),
+    .input_stored      (input_stored),
     .sf_failed         (sf_failed),
     .ev_drop           (ev_drop),
     .uci_start         (uci_start),
@@ -351,6 +352,8 @@
   logic [3:0]   store_wr_slot;
   logic [19:0]  store_wr_llr;
   logic [1:0]   store_wr_event;
+  logic         input_stored;
+  logic [8:0]   sym11_frontier;
 
   rdm_llr_in u_llr_in (
     .clk            (core_clk),
@@ -375,6 +378,8 @@
     .input_done     (input_done),
     .sf_failed      (sf_failed),
     .ev_drop        (ev_drop),
+    .input_stored   (input_stored),
+    .sym11_frontier (sym11_frontier),
     .ds_valid       (ds_valid),
     .ds_ready       (ds_ready),
     .ds_user        (ds_user),
@@ -389,6 +394,8 @@
     .ds_event       (ds_event),
     .wr_valid       (store_wr_valid),
     .wr_ready       (store_wr_ready),
+    .wr_word        (store_wr_word),
+    .wr_slot        (store_wr_slot),
     .wr_event       (store_wr_event)
   );
 
@@ -521,6 +528,8 @@
     .cfg_store_base (cfg_store_base),
     .uci_start      (uci_start),
     .data_start     (data_start),
+    .input_stored   (input_stored),
+    .sym11_frontier (sym11_frontier),
     .abandon        (abandon),
     .uci_pass_done  (uci_pass_done),
     .data_pass_done (data_pass_done),
--- a/rtl/rdm_ctrl.sv
+++ b/rtl/rdm_ctrl.sv
@@ -56,6 +56,7 @@
   input  logic         sf_start,
   input  logic         sym10_done,
   input  logic         input_done,
+  input  logic         input_stored,
   input  logic         sf_failed,
   input  logic         ev_drop,
   output logic         uci_start,
@@ -396,9 +397,11 @@
   assign complete = (uci_state == UCI_DONE) & (data_state == DATA_DONE);
 
   // A subframe whose passes are still open when the next one starts is
-  // stopped; it counts as an overrun only if its input was complete.
+  // stopped; it counts as an overrun only if its input was complete. The
+  // data pass starts once symbol 10 is in, so a subframe that fails in
+  // symbol 11 is stopped too.
   assign abandon = sf_start & ((uci_state == UCI_RUN) | (data_state != DATA_IDLE) | input_done);
-  assign overrun = sf_start & ((data_state != DATA_IDLE) | input_done);
+  assign overrun = sf_start & (((data_state != DATA_IDLE) & input_stored) | input_done);
   assign late_release = input_done & ~sf_start & bank_wait_release;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -442,7 +445,7 @@
 
         case (data_state)
           DATA_IDLE: begin
-            if (input_done) begin
+            if (sym10_done) begin
               data_state <= DATA_WAIT;
             end
           end
--- a/rtl/rdm_llr_in.sv
+++ b/rtl/rdm_llr_in.sv
@@ -33,6 +33,8 @@
   output logic        input_done,
   output logic        sf_failed,
   output logic        ev_drop,
+  output logic        input_stored,
+  output logic [8:0]  sym11_frontier,
 
   // beats to rdm_descrambler
   output logic        ds_valid,
@@ -51,6 +53,8 @@
   // store write taken (rdm_descrambler to rdm_store)
   input  logic        wr_valid,
   input  logic        wr_ready,
+  input  logic [10:0] wr_word,
+  input  logic [3:0]  wr_slot,
   input  logic [1:0]  wr_event
 );
 
@@ -404,6 +408,21 @@
     end
   end
 
+  // Symbol 11 in the store: every word below four times the frontier holds its slot 11.
+  // A beat writes four words from a multiple of four, and the users' blocks follow each
+  // other in the store in user order, so the frontier moves only while symbol 11 comes in
+  // that order. Blocks in another order wait for the whole input.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sym11_frontier <= '0;
+    end else if (sf_start) begin
+      sym11_frontier <= '0;
+    end else if (wr_valid && wr_ready && wr_slot == 4'd11 && wr_word[10:2] == sym11_frontier) begin
+      sym11_frontier <= sym11_frontier + 9'd1;
+    end
+  end
+
+  assign input_stored = complete && pipe_empty;
   assign sym10_done = sym10_pulse;
   assign input_done = input_pulse;
   assign ev_drop    = drop_pulse;
--- a/rtl/rdm_row_reader.sv
+++ b/rtl/rdm_row_reader.sv
@@ -7,7 +7,8 @@
 // accumulator that hands out LANES LLRs a cycle. The two passes share the store's read
 // port, with at most one read of each outstanding. An ACK/RI read goes first and is taken
 // as it returns; a data row may wait in the store's output until the row buffer is free,
-// so no read is launched behind a data read.
+// so no read is launched behind a data read. The data pass starts at the end of symbol 10
+// and reads each row once its slot 11 is in the store, so it follows the last symbol in.
 module rdm_row_reader #(
   parameter int LANES = 8
 ) (
@@ -26,6 +27,8 @@
   // subframe control
   input  logic               uci_start,
   input  logic               data_start,
+  input  logic               input_stored,
+  input  logic [8:0]         sym11_frontier,
   input  logic               abandon,
   output logic               uci_pass_done,
   output logic               data_pass_done,
@@ -111,6 +114,7 @@
   logic       row_free;
   logic       symbols_valid;
   logic       uci_room;
+  logic       data_soon;
 
   // The store returns reads in order, and an ACK/RI read is never launched
   // behind a data read, so a return while an ACK/RI read is in flight is its.
@@ -130,7 +134,7 @@
   assign launch_uci  = uci_want && uci_room && request_free
                     && (!uci_outstanding || uci_return)
                     && (!data_outstanding || data_capture);
-  assign launch_data = data_want && request_free && !launch_uci
+  assign launch_data = data_want && request_free && !launch_uci && data_soon
                     && (!data_outstanding || data_capture);
 
   // ==== set lookup for both passes; a read setup goes first ====
@@ -168,7 +172,9 @@
   logic signed [12:0] first_ack_room;
   logic signed [12:0] first_ri_room;
 
-  assign data_want      = read_active && !read_setup;
+  // A read waits for slot 11 of its words, the six words of the largest row read
+  assign data_want      = read_active && !read_setup
+                       && (input_stored || read_word + 11'd6 <= {sym11_frontier, 2'b00});
   assign next_read_user = first_user(cfg_en, read_user, 1'b0);
   assign rows_by_four   = 13'(({8'd0, look_nprb} << 5) + ({8'd0, look_nprb} << 4)) - 13'sd4;
 
@@ -420,6 +426,12 @@
   logic signed [12:0] ri_room;
 
   assign last_window = (row_qm == QAM16) ? (window == 3'd3) : (window == 3'd5);
+
+  // A 64QAM or QPSK read drains in six to nine cycles, so the next data read waits for its
+  // third window and the port serves ACK/RI reads meanwhile. The data read still returns
+  // about as the buffer frees. A 16QAM read drains in four to six, and its next goes at once.
+  assign data_soon = data_capture ? (meta_qm == QAM16)
+                   : (!row_valid || row_qm == QAM16 || window >= 3'd2);
   assign row_done    = last_window || (row_qm == QPSK && window[0]);
   assign row_free    = !row_valid || (push && last_window);
 
--- a/tests/unit/rdm_cfg_sync_tb.sv
+++ b/tests/unit/rdm_cfg_sync_tb.sv
@@ -135,6 +135,7 @@
     .scan_en           (1'b0),
     .sym10_done        (1'b0),
     .input_done        (1'b0),
+    .input_stored      (1'b0),
     .uci_start         (),
     .data_start        (),
     .uci_pass_done     (1'b0),
--- a/tests/unit/rdm_ctrl_tb.sv
+++ b/tests/unit/rdm_ctrl_tb.sv
@@ -48,6 +48,7 @@
   logic         sf_start = 1'b0;
   logic         sym10_done = 1'b0;
   logic         input_done = 1'b0;
+  logic         input_stored = 1'b0;
   logic         sf_failed = 1'b0;
   logic         ev_drop = 1'b0;
   logic         uci_start;
@@ -361,9 +362,9 @@
     pulse(sym10_done);
     if (uci_start !== 1'b1) fail("uci_start");
     step();
+    if (data_start !== 1'b1) fail("data_start with free banks at the end of symbol 10");
     pulse(input_done);
-    step();
-    if (data_start !== 1'b1) fail("data_start with free banks");
+    input_stored = 1'b1;
     step(5);
     pulse(uci_pass_done);
     step(3);
@@ -376,6 +377,7 @@
     step(2);
     if (publishes != 1 || events_seen != 5'b00001) fail("DONE only");
     pulse(sf_start);
+    input_stored = 1'b0;
     if (abandons != 0) fail("abandon after publish");
 
     // late release: data pass waits for the banks
@@ -386,6 +388,7 @@
     pulse(sym10_done);
     step();
     pulse(input_done);
+    input_stored = 1'b1;
     if (data_start !== 1'b0) fail("data_start with held banks");
     step(10);
     bank_wait_release = 1'b0;
@@ -409,9 +412,11 @@
     publishes = 0;
     abandons = 0;
     pulse(sf_start);
+    input_stored = 1'b0;
     pulse(sym10_done);
     step();
     pulse(input_done);
+    input_stored = 1'b1;
     step();
     pulse(uci_pass_done);
     sf_start = 1'b1;
@@ -419,6 +424,7 @@
     if (abandon !== 1'b1) fail("abandon in the cycle of the start");
     step();
     sf_start = 1'b0;
+    input_stored = 1'b0;
     pulse(collect_done);
     pulse(data_pass_done);
     step(3);
@@ -439,7 +445,8 @@
     step(2);
     if (abandons != 1 || events_seen != 5'b10000) fail("FORMAT without OVERRUN");
 
-    // a failed subframe whose ACK/RI pass ended needs no abandon
+    // a subframe failing in symbol 11 stops its data pass, still without overrun
+    events_seen = '0;
     abandons = 0;
     pulse(sym10_done);
     step();
@@ -447,7 +454,15 @@
     pulse(sf_failed);
     step(2);
     pulse(sf_start);
-    if (abandons != 0) fail("abandon of a finished failed subframe");
+    step(2);
+    if (abandons != 1 || events_seen != 5'b10000) fail("abandon of a failed subframe's data pass");
+
+    // a failed subframe whose passes never started needs no abandon
+    abandons = 0;
+    pulse(sf_failed);
+    step(2);
+    pulse(sf_start);
+    if (abandons != 0) fail("abandon of a subframe failed before symbol 10");
 
     // events in one cycle, and the input completing with the next start
     events_seen = '0;
--- a/tests/unit/rdm_row_reader_tb.sv
+++ b/tests/unit/rdm_row_reader_tb.sv
@@ -47,6 +47,10 @@
   logic [179:0]       sram_wmask;
   logic [179:0]       sram_rdata;
 
+  // The store holds the whole input before the passes start
+  logic               input_stored = 1'b1;
+  logic [8:0]         sym11_frontier = '0;
+
   rdm_row_reader #(.LANES(LANES)) dut (.*);
 
   rdm_store u_store (
