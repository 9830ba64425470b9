Release 1.5: registers that loaded in every cycle whatever they held now load
only when their value is read, and the configuration registers no longer see
the AHB write data outside a write.

Reason: revision C draws 33.95 mW at the sustained workload (typical corner,
run r22) against the bar of 28.8 mW, and most of it is clock pins of
registers that load values nothing reads. The largest share is in the SRAM
wrappers: their launch registers now load behind a clock gate on the
inverted clock only with a request, and the output register behind a gate on
the clock only in the cycle after a read. The stream writers' bank address,
data and mask, the store's SRAM address, data and mask, the row reader's
accumulator and the check pipeline of the control unit load only ahead of a
request or a valid stage, and the segment walker's pipeline clock stops
while the walker is idle. The AHB write data reaches the configuration
registers ANDed with the data phase of a write, and the read data register
loads only on a read or to return to zero.

No port of the block, latency or function changes, and the testbench is as
released. The ID stays 0x5244_4D02. The Crossfield-RDM specification, section
Power recovery, lists every register whose next state changes, with the
condition under which the value it no longer loads is unread.

make applies this patch after eco/rdm_uci.patch and eco/rdm_id.patch to a
copy of rtl/, tb/ and tests/ in build/power/src. The released files and the
earlier patches stay as they are.

diff -ruN a/rtl/rdm.sv b/rtl/rdm.sv
--- a/rtl/rdm.sv
+++ b/rtl/rdm.sv
@@ -466,6 +466,7 @@
   rdm_sram_512x64 u_store0 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (store_req[0]),
     .we        (store_we[0]),
     .addr      (store_addr[0 +: 9]),
@@ -477,6 +478,7 @@
   rdm_sram_512x64 u_store1 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (store_req[1]),
     .we        (store_we[1]),
     .addr      (store_addr[9 +: 9]),
@@ -488,6 +490,7 @@
   rdm_sram_512x64 u_store2 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (store_req[2]),
     .we        (store_we[2]),
     .addr      (store_addr[18 +: 9]),
@@ -690,6 +693,7 @@
   rdm_sram_512x64 u_bank_s0 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (bank_req[0]),
     .we        (bank_we[0]),
     .addr      (bank_addr[0 +: 9]),
@@ -701,6 +705,7 @@
   rdm_sram_512x64 u_bank_s1 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (bank_req[1]),
     .we        (bank_we[1]),
     .addr      (bank_addr[9 +: 9]),
@@ -712,6 +717,7 @@
   rdm_sram_512x64 u_bank_p0 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (bank_req[2]),
     .we        (bank_we[2]),
     .addr      (bank_addr[18 +: 9]),
@@ -723,6 +729,7 @@
   rdm_sram_512x64 u_bank_p1 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (bank_req[3]),
     .we        (bank_we[3]),
     .addr      (bank_addr[27 +: 9]),
@@ -734,6 +741,7 @@
   rdm_sram_512x64 u_bank_q0 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (bank_req[4]),
     .we        (bank_we[4]),
     .addr      (bank_addr[36 +: 9]),
@@ -745,6 +753,7 @@
   rdm_sram_512x64 u_bank_q1 (
     .clk       (core_clk),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .req       (bank_req[5]),
     .we        (bank_we[5]),
     .addr      (bank_addr[45 +: 9]),
diff -ruN a/rtl/rdm_ahb_regs.sv b/rtl/rdm_ahb_regs.sv
--- a/rtl/rdm_ahb_regs.sv
+++ b/rtl/rdm_ahb_regs.sv
@@ -100,6 +100,7 @@
   logic        write_fire;
   logic        write_common;
   logic        write_user;
+  logic [22:0] write_data;
 
   logic        commit_open;
   logic        commit_open_next;
@@ -165,6 +166,10 @@
   assign write_common = write_fire & (write_index[9:3] == 7'd0);
   assign write_user = write_fire & (write_index[9:6] == 4'd1);
 
+  // The bus drives hwdata in every cycle, written or not. The registers take
+  // it only in a write's data phase, so we keep their D pins still otherwise.
+  assign write_data = hwdata[22:0] & {23{write_fire}};
+
   // wait states for configuration writes during a commit
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -298,8 +303,8 @@
       reg_subframe <= '0;
       reg_cell_id <= '0;
     end else begin
-      reg_subframe <= hwdata[19:16];
-      reg_cell_id <= hwdata[8:0];
+      reg_subframe <= write_data[19:16];
+      reg_cell_id <= write_data[8:0];
     end
   end
 
@@ -314,7 +319,7 @@
     if (!rst_n) begin
       reg_user_en <= '0;
     end else begin
-      reg_user_en <= hwdata[7:0];
+      reg_user_en <= write_data[7:0];
     end
   end
 
@@ -329,7 +334,7 @@
     if (!rst_n) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= hwdata[7:0];
+      irq_enable <= write_data[7:0];
     end
   end
 
@@ -364,9 +369,9 @@
         mod <= '0;
         nprb <= '0;
       end else begin
-        rv <= hwdata[13:12];
-        mod <= hwdata[9:8];
-        nprb <= hwdata[4:0];
+        rv <= write_data[13:12];
+        mod <= write_data[9:8];
+        nprb <= write_data[4:0];
       end
     end
 
@@ -374,7 +379,7 @@
       if (!rst_n) begin
         rnti <= '0;
       end else begin
-        rnti <= hwdata[15:0];
+        rnti <= write_data[15:0];
       end
     end
 
@@ -383,8 +388,8 @@
         ack_kind <= '0;
         q_ack <= '0;
       end else begin
-        ack_kind <= hwdata[17:16];
-        q_ack <= hwdata[10:0];
+        ack_kind <= write_data[17:16];
+        q_ack <= write_data[10:0];
       end
     end
 
@@ -393,8 +398,8 @@
         ri_kind <= '0;
         q_ri <= '0;
       end else begin
-        ri_kind <= hwdata[17:16];
-        q_ri <= hwdata[10:0];
+        ri_kind <= write_data[17:16];
+        q_ri <= write_data[10:0];
       end
     end
 
@@ -404,9 +409,9 @@
         c <= '0;
         k_plus <= '0;
       end else begin
-        c_minus <= hwdata[22:20];
-        c <= hwdata[18:16];
-        k_plus <= hwdata[12:0];
+        c_minus <= write_data[22:20];
+        c <= write_data[18:16];
+        k_plus <= write_data[12:0];
       end
     end
 
@@ -415,8 +420,8 @@
         f <= '0;
         k_minus <= '0;
       end else begin
-        f <= hwdata[21:16];
-        k_minus <= hwdata[12:0];
+        f <= write_data[21:16];
+        k_minus <= write_data[12:0];
       end
     end
 
@@ -504,10 +509,12 @@
   assign bypass_hit = write_fire & (write_index == haddr[11:2]) & (write_mask != 32'd0);
   assign read_value = bypass_hit ? (hwdata & write_mask) : read_word;
 
+  // Between reads the register would load zero into zero, so it loads only
+  // for a read and once after it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hrdata <= '0;
-    end else if (hreadyout) begin
+    end else if (hreadyout && (read_transfer || hrdata != 32'd0)) begin
       hrdata <= read_transfer ? read_value : 32'd0;
     end
   end
diff -ruN a/rtl/rdm_ctrl.sv b/rtl/rdm_ctrl.sv
--- a/rtl/rdm_ctrl.sv
+++ b/rtl/rdm_ctrl.sv
@@ -155,18 +155,22 @@
     end
   end
 
+  // The stage registers of B and C load only when the stage before them is
+  // valid, because each is read only while its own valid bit is set.
   always_ff @(posedge clk) begin
-    eval_first <= walk_block == 2'd0;
-    eval_last <= walk_last_block & (walk_user == 3'd7);
-    eval_en <= walk_en;
-    eval_nprb <= walk_nprb;
-    eval_mod <= walk_mod;
-    eval_q_ack <= walk_q_ack;
-    eval_q_ri <= walk_q_ri;
-    eval_c <= walk_c;
-    eval_c_minus <= walk_c_minus;
-    eval_f <= walk_f;
-    eval_k <= walk_k;
+    if (walk_active) begin
+      eval_first <= walk_block == 2'd0;
+      eval_last <= walk_last_block & (walk_user == 3'd7);
+      eval_en <= walk_en;
+      eval_nprb <= walk_nprb;
+      eval_mod <= walk_mod;
+      eval_q_ack <= walk_q_ack;
+      eval_q_ri <= walk_q_ri;
+      eval_c <= walk_c;
+      eval_c_minus <= walk_c_minus;
+      eval_f <= walk_f;
+      eval_k <= walk_k;
+    end
   end
 
   logic [10:0] uci_limit;
@@ -242,12 +246,14 @@
   end
 
   always_ff @(posedge clk) begin
-    sum_first <= eval_first;
-    sum_last <= eval_last;
-    sum_en <= eval_en;
-    sum_wrong <= eval_en & (block_wrong | (eval_first & user_wrong));
-    sum_user_words <= (eval_en & eval_first) ? user_store_words : 11'd0;
-    sum_block_words <= eval_en ? block_words : 10'd0;
+    if (eval_valid) begin
+      sum_first <= eval_first;
+      sum_last <= eval_last;
+      sum_en <= eval_en;
+      sum_wrong <= eval_en & (block_wrong | (eval_first & user_wrong));
+      sum_user_words <= (eval_en & eval_first) ? user_store_words : 11'd0;
+      sum_block_words <= eval_en ? block_words : 10'd0;
+    end
   end
 
   assign store_sum_next = store_sum + {1'b0, sum_user_words};
diff -ruN a/rtl/rdm_row_reader.sv b/rtl/rdm_row_reader.sv
--- a/rtl/rdm_row_reader.sv
+++ b/rtl/rdm_row_reader.sv
@@ -582,7 +582,11 @@
       dp_last        <= 1'b0;
       data_pass_done <= 1'b0;
     end else begin
-      gather         <= gather_next;
+      // Without a chunk in or a group out, a load would change only the
+      // entries at and above gather_fill, which no group uses.
+      if (push || take_group) begin
+        gather <= gather_next;
+      end
       gather_fill    <= fill_next;
       tail           <= tail_next;
       data_pass_done <= (data_start && first_user(cfg_en, 3'd0, 1'b1) == 4'b1000)
diff -ruN a/rtl/rdm_segment_walker.sv b/rtl/rdm_segment_walker.sv
--- a/rtl/rdm_segment_walker.sv
+++ b/rtl/rdm_segment_walker.sv
@@ -57,10 +57,11 @@
   logic advance;
   assign advance = seg_ready | ~seg_valid;
 
+  logic idle;
   logic pipe_clk;
   rdm_clock_gate u_pipe_gate (
     .clk     (clk),
-    .en      (advance),
+    .en      (advance && !idle),
     .test_en (scan_en),
     .gclk    (pipe_clk)
   );
@@ -114,6 +115,25 @@
   end
   assign seg_valid = stage_valid[2];
 
+  // Idle: not running and the pipeline empty at the edge before, with no
+  // start or stop then or now. The stage registers would load nothing that
+  // is read, so their clock stops. The term is false in reset, in a start or
+  // stop and in the cycle after each, the first cycle after reset included.
+  logic reset_seen;
+  logic idle_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b0;
+      idle_seen <= 1'b0;
+    end else begin
+      reset_seen <= 1'b1;
+      idle_seen <= reset_seen && !running && stage_valid == 3'd0 && !start && !stop;
+    end
+  end
+
+  assign idle = idle_seen && !start && !stop;
+
   // Stage 1: natural column, products and null rows
   logic [4:0] natural;
   logic [1:0] null_rows;
diff -ruN a/rtl/rdm_sram_512x64.sv b/rtl/rdm_sram_512x64.sv
--- a/rtl/rdm_sram_512x64.sv
+++ b/rtl/rdm_sram_512x64.sv
@@ -2,6 +2,7 @@
 module rdm_sram_512x64 (
   input  logic        clk,
   input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        req,
   input  logic        we,
   input  logic [8:0]  addr,
@@ -10,6 +11,9 @@
   output logic [59:0] rdata
 );
 
+  logic        clock_n;
+  logic        launch_clock;
+  logic        read_clock;
   logic        req_launch;
   logic        we_launch;
   logic [8:0]  addr_launch;
@@ -18,6 +22,7 @@
   logic        memory_enable;
   logic        write_enable;
   logic        read_enable;
+  logic        read_done;
   // Bits 63:60 are tied off at the input and never read
   /* verilator lint_off UNUSEDSIGNAL */
   logic [63:0] dout;
@@ -25,8 +30,25 @@
 
   // Launch on the falling edge: the macro's input hold is up to 1.38 ns, and
   // half a period covers it without delay cells.
-  always_ff @(negedge clk) begin
+  assign clock_n = ~clk;
+
+  always_ff @(posedge clock_n) begin
     req_launch <= req;
+  end
+
+  // The launch gate sits on the inverted clock. Its latch is open while clk
+  // is high, so it takes the request launched at the rising edge and passes
+  // the falling edge that follows. On clk it would latch the request a cycle
+  // late and drop a lone write after idle. The request reaches it in half a
+  // period.
+  rdm_clock_gate u_launch_gate (
+    .clk     (clock_n),
+    .en      (req),
+    .test_en (scan_en),
+    .gclk    (launch_clock)
+  );
+
+  always_ff @(posedge launch_clock) begin
     we_launch <= we;
     addr_launch <= addr;
     wdata_launch <= wdata;
@@ -58,8 +80,21 @@
     .A_BIST_BM   (64'd0)
   );
 
-  // Output register beside the pins, with no logic in front of it
+  // Output register beside the pins, with no logic in front of it. It loads
+  // only in the cycle after a read. The macro changes A_DOUT only on a read,
+  // so between reads the register already holds what it would load.
   always_ff @(posedge clk) begin
+    read_done <= read_enable;
+  end
+
+  rdm_clock_gate u_read_gate (
+    .clk     (clk),
+    .en      (read_done),
+    .test_en (scan_en),
+    .gclk    (read_clock)
+  );
+
+  always_ff @(posedge read_clock) begin
     rdata <= dout[59:0];
   end
 
diff -ruN a/rtl/rdm_store.sv b/rtl/rdm_store.sv
--- a/rtl/rdm_store.sv
+++ b/rtl/rdm_store.sv
@@ -74,6 +74,8 @@
   end
 
   // request registers
+  // Address, data and mask hold in a cycle that neither takes a request nor
+  // is a second cycle, because no SRAM is requested in the cycle after.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       second     <= 1'b0;
@@ -99,10 +101,12 @@
       llr_last   <= wr_llr[19:15];
       sram_req   <= first_req;
       sram_we    <= {3{take_wr}};
-      slot_mask  <= 12'd1 << wr_slot;
-      for (int s = 0; s < 3; s++) begin
-        sram_addr[s*9 +: 9] <= quotient + {8'd0, (s < int'(rotation))};
-        sram_llr[s]         <= wr_llr[5*offset[s] +: 5];
+      if (take_rd || take_wr) begin
+        slot_mask <= 12'd1 << wr_slot;
+        for (int s = 0; s < 3; s++) begin
+          sram_addr[s*9 +: 9] <= quotient + {8'd0, (s < int'(rotation))};
+          sram_llr[s]         <= wr_llr[5*offset[s] +: 5];
+        end
       end
     end
   end
diff -ruN a/rtl/rdm_stream_writer.sv b/rtl/rdm_stream_writer.sv
--- a/rtl/rdm_stream_writer.sv
+++ b/rtl/rdm_stream_writer.sv
@@ -173,23 +173,25 @@
   assign idle = held == 3'd0;
 
   // Bank requests
-  // Address, data and mask follow the head entry whenever the bank is not
-  // written, because the bank ignores them then.
+  // Address, data and mask load only for a request of the stream's banks,
+  // because a bank ignores them without one.
   logic sum_due [2];
   logic write_due [2];
   logic read_due [2];
+  logic access [2];
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
     assign sum_due[b] = read_stage[2] && bank_stage[2] == 1'(b);
     assign write_due[b] = issue_write && candidate_bank == 1'(b);
     assign read_due[b] = issue_read && candidate_bank == 1'(b);
+    assign access[b] = clear || (!flush && (sum_due[b] || write_due[b] || read_due[b]));
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         req[b] <= 1'b0;
         we[b] <= 1'b0;
       end else begin
-        req[b] <= clear || (!flush && (sum_due[b] || write_due[b] || read_due[b]));
+        req[b] <= access[b];
         we[b] <= clear || (!flush && (sum_due[b] || write_due[b]));
       end
     end
@@ -197,7 +199,7 @@
     always_ff @(posedge clk) begin
       if (clear) begin
         addr[b] <= clear_address;
-      end else begin
+      end else if (access[b]) begin
         addr[b] <= read_due[b] ? entry_address[issue_entry] : entry_address[head_entry];
       end
     end
@@ -207,7 +209,7 @@
     if (clear) begin
       wdata <= '0;
       wmask <= '1;
-    end else begin
+    end else if (access[0] || access[1]) begin
       wdata <= read_stage[2] ? sum : entry_data[head_entry];
       wmask <= entry_mask[head_entry];
     end
