--- a/rtl/rdm.sv
+++ b/rtl/rdm.sv
@@ -57,7 +57,6 @@
   // resets
 
   logic core_reset_n;
-  logic fab_reset_n;
   logic core_reset_fab_n;
   logic link_rst_n;
   logic link_reset_core_n;
@@ -70,13 +69,6 @@
     .rst_n_out (core_reset_n)
   );
 
-  rdm_reset_sync u_fab_reset (
-    .clk       (fab_clk),
-    .rst_n_in  (fab_rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (fab_reset_n)
-  );
-
   // The fabric side needs the core reset on its own to report a discarded commit
   rdm_reset_sync u_core_reset_fab (
     .clk       (fab_clk),
@@ -85,8 +77,11 @@
     .rst_n_out (core_reset_fab_n)
   );
 
-  // Both ends of the handshakes are reset by either reset, synchronized in
-  // each domain, so that no half-finished transfer outlives a reset.
+  // Both ends of the handshakes are reset by either reset, so that no
+  // half-finished transfer outlives a reset. The core end synchronizes both.
+  // The fabric end takes fab_rst_n as it comes, since AHB-Lite releases it
+  // on a fab_clk edge, and the core reset through its fabric synchronizer:
+  // a commit written in the first cycle after a fabric reset must start.
   assign link_rst_n = core_rst_n & fab_rst_n;
 
   rdm_reset_sync u_link_reset_core (
@@ -96,12 +91,7 @@
     .rst_n_out (link_reset_core_n)
   );
 
-  rdm_reset_sync u_link_reset_fab (
-    .clk       (fab_clk),
-    .rst_n_in  (link_rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (link_reset_fab_n)
-  );
+  assign link_reset_fab_n = fab_rst_n & core_reset_fab_n;
 
   // ---------------------------------------------------------------------
   // fabric registers and the configuration crossing
@@ -129,9 +119,11 @@
   logic [4:0]   status_events;
   logic         status_ack;
 
+  // The register file is reset from the port itself, so that a transfer in
+  // the first fab_clk cycle after the release finds it running.
   rdm_ahb_regs u_ahb_regs (
     .clk           (fab_clk),
-    .rst_n         (fab_reset_n),
+    .rst_n         (fab_rst_n),
     .link_rst_n    (link_reset_fab_n),
     .core_rst_n    (core_reset_fab_n),
     .scan_en       (scan_en),
--- a/rtl/rdm_row_reader.sv
+++ b/rtl/rdm_row_reader.sv
@@ -4,9 +4,10 @@
 // from a second symbol buffer, so the next row's read overlaps the current row's beats.
 // The data pass reads whole rows (three QPSK rows at a time) into a row buffer, walks it
 // in windows of twelve LLRs, zeroes ACK entries, drops RI entries and feeds an
-// accumulator that hands out LANES LLRs a cycle. One store read is outstanding at a time;
-// a data read goes first, and a data row may wait in the store's output until the row
-// buffer is free, so the ACK/RI pass only reads while no data read is outstanding.
+// accumulator that hands out LANES LLRs a cycle. The two passes share the store's read
+// port, with at most one read of each outstanding. An ACK/RI read goes first and is taken
+// as it returns; a data row may wait in the store's output until the row buffer is free,
+// so no read is launched behind a data read.
 module rdm_row_reader #(
   parameter int LANES = 8
 ) (
@@ -90,13 +91,18 @@
   // ==== read slot ====
 
   logic       read_uci;
-  logic       in_flight;
+  logic       uci_flight;
+  logic       data_flight;
   logic       pending;
   logic       data_run;
   logic       uci_run;
   logic       data_want;
   logic       uci_want;
-  logic       slot_idle;
+  logic       request_free;
+  logic       uci_return;
+  logic       data_return;
+  logic       uci_outstanding;
+  logic       data_outstanding;
   logic       data_capture;
   logic       uci_capture;
   logic       data_arrives;
@@ -106,12 +112,26 @@
   logic       symbols_valid;
   logic       uci_room;
 
-  assign slot_idle    = !rd_valid && !in_flight && !pending;
-  assign data_arrives = (rd_data_valid && in_flight && !read_uci && data_run) || pending;
-  assign data_capture = data_arrives && row_free;
-  assign uci_capture  = rd_data_valid && in_flight && read_uci && uci_run;
-  assign launch_data  = data_want && (slot_idle || data_capture);
-  assign launch_uci   = uci_want && !data_want && (slot_idle || uci_capture) && uci_room;
+  // The store returns reads in order, and an ACK/RI read is never launched
+  // behind a data read, so a return while an ACK/RI read is in flight is its.
+  assign request_free     = !rd_valid || rd_ready;
+  assign uci_return       = rd_data_valid && uci_flight;
+  assign data_return      = rd_data_valid && !uci_flight && data_flight;
+  assign uci_outstanding  = (rd_valid && read_uci) || uci_flight;
+  assign data_outstanding = (rd_valid && !read_uci) || data_flight || pending;
+  assign data_arrives     = (data_return && data_run) || pending;
+  assign data_capture     = data_arrives && row_free;
+  assign uci_capture      = uci_return && uci_run;
+
+  // An ACK/RI read takes the port as a data row is taken, and the next data
+  // read follows it. With the data pass alone the data read would hold the
+  // port all the time, waiting for the row buffer, and the ACK/RI pass would
+  // wait for the whole data pass.
+  assign launch_uci  = uci_want && uci_room && request_free
+                    && (!uci_outstanding || uci_return)
+                    && (!data_outstanding || data_capture);
+  assign launch_data = data_want && request_free && !launch_uci
+                    && (!data_outstanding || data_capture);
 
   // ==== set lookup for both passes; a read setup goes first ====
 
@@ -334,17 +354,24 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      rd_valid  <= 1'b0;
-      rd_word   <= '0;
-      rd_count  <= '0;
-      read_uci  <= 1'b0;
-      in_flight <= 1'b0;
-      pending   <= 1'b0;
+      rd_valid    <= 1'b0;
+      rd_word     <= '0;
+      rd_count    <= '0;
+      read_uci    <= 1'b0;
+      uci_flight  <= 1'b0;
+      data_flight <= 1'b0;
+      pending     <= 1'b0;
     end else begin
-      if (rd_valid && rd_ready) begin
-        in_flight <= 1'b1;
-      end else if (rd_data_valid) begin
-        in_flight <= 1'b0;
+      if (rd_valid && rd_ready && read_uci) begin
+        uci_flight <= 1'b1;
+      end else if (uci_return) begin
+        uci_flight <= 1'b0;
+      end
+
+      if (rd_valid && rd_ready && !read_uci) begin
+        data_flight <= 1'b1;
+      end else if (data_return) begin
+        data_flight <= 1'b0;
       end
 
       if (abandon) begin
@@ -641,8 +668,8 @@
   assign move      = symbols_valid && !emit_busy;
 
   // An ACK/RI read is launched only when a buffer will be free for its row. The row
-  // then never waits in the store's output, where it would hold the read slot and
-  // make data reads wait for a stalled ACK/RI stream.
+  // then never waits in the store's output, where the data read behind it would
+  // overwrite it, and a stalled ACK/RI stream never holds up the data pass.
   assign uci_room = !(symbols_valid && emit_busy) && !(uci_capture && (symbols_valid || emit_busy));
 
   logic symbol_clk;
