diff -ruN a/rtl/rdm_ahb_regs.sv b/rtl/rdm_ahb_regs.sv
--- a/rtl/rdm_ahb_regs.sv
+++ b/rtl/rdm_ahb_regs.sv
@@ -62,7 +62,7 @@
 );
 
   // revision of the block's function in the low byte
-  localparam logic [31:0] ID_VALUE = 32'h5244_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h5244_4D03;
 
   localparam logic [2:0] INDEX_ID = 3'd0;
   localparam logic [2:0] INDEX_CELL = 3'd1;
@@ -85,6 +85,7 @@
   localparam logic [31:0] MASK_U_CB1 = 32'h003F_1FFF;
   localparam logic [31:0] MASK_CELL = 32'h000F_01FF;
   localparam logic [31:0] MASK_BYTE = 32'h0000_00FF;
+  localparam logic [31:0] MASK_IRQ = 32'h0000_01FF;
 
   logic        core_in_reset;
 
@@ -114,11 +115,11 @@
   logic        ack_seen;
 
   logic [1:0]  result;
-  logic [7:0]  irq_status;
-  logic [7:0]  irq_status_set;
-  logic [7:0]  irq_status_clear;
-  logic [7:0]  irq_status_next;
-  logic [7:0]  irq_enable;
+  logic [8:0]  irq_status;
+  logic [8:0]  irq_status_set;
+  logic [8:0]  irq_status_clear;
+  logic [8:0]  irq_status_next;
+  logic [8:0]  irq_enable;
   logic        status_req_seen;
   logic        status_take;
 
@@ -270,7 +271,10 @@
   assign irq_status_set[5] = commit_end & commit_accepted;
   assign irq_status_set[6] = commit_end & ~commit_accepted;
   assign irq_status_set[7] = commit_discard;
-  assign irq_status_clear = (write_common && write_index[2:0] == INDEX_IRQ_STATUS) ? hwdata[7:0] : 8'd0;
+  assign irq_status_clear = (write_common && write_index[2:0] == INDEX_IRQ_STATUS) ? hwdata[8:0] : 9'd0;
+
+  // DONE_LOST: a DONE that finds DONE still set and not being cleared
+  assign irq_status_set[8] = irq_status_set[0] & irq_status[0] & ~irq_status_clear[0];
   assign irq_status_next = (irq_status & ~irq_status_clear) | irq_status_set;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -334,7 +338,7 @@
     if (!rst_n) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= write_data[7:0];
+      irq_enable <= write_data[8:0];
     end
   end
 
@@ -454,8 +458,8 @@
       INDEX_CELL:       common_word = {12'd0, reg_subframe, 7'd0, reg_cell_id};
       INDEX_COMMIT:     common_word = {31'd0, commit_open_next};
       INDEX_RESULT:     common_word = {30'd0, result};
-      INDEX_IRQ_STATUS: common_word = {24'd0, irq_status_next};
-      INDEX_IRQ_ENABLE: common_word = {24'd0, irq_enable};
+      INDEX_IRQ_STATUS: common_word = {23'd0, irq_status_next};
+      INDEX_IRQ_ENABLE: common_word = {23'd0, irq_enable};
       INDEX_USER_EN:    common_word = {24'd0, reg_user_en};
       default:          common_word = 32'd0;
     endcase
@@ -499,7 +503,7 @@
     end else if (write_index[9:3] == 7'd0) begin
       case (write_index[2:0])
         INDEX_CELL:       write_mask = MASK_CELL;
-        INDEX_IRQ_ENABLE: write_mask = MASK_BYTE;
+        INDEX_IRQ_ENABLE: write_mask = MASK_IRQ;
         INDEX_USER_EN:    write_mask = MASK_BYTE;
         default:          write_mask = 32'd0;
       endcase
diff -ruN a/tb/rdm_model_pkg.sv b/tb/rdm_model_pkg.sv
--- a/tb/rdm_model_pkg.sv
+++ b/tb/rdm_model_pkg.sv
@@ -32,7 +32,7 @@
   localparam int REG_U_RI = 'h0C;
   localparam int REG_U_CB0 = 'h10;
   localparam int REG_U_CB1 = 'h14;
-  localparam bit [31:0] ID_VALUE = 32'h5244_4D02;
+  localparam bit [31:0] ID_VALUE = 32'h5244_4D03;
 
   // Status bits
   localparam int ST_DONE = 0;
@@ -43,6 +43,7 @@
   localparam int ST_COMMIT_OK = 5;
   localparam int ST_COMMIT_REFUSED = 6;
   localparam int ST_COMMIT_DISCARDED = 7;
+  localparam int ST_DONE_LOST = 8;
 
   // Sub-block interleaver column permutation, 3GPP TS 36.212, 5.1.4.1.1
   localparam int PERMUTATION[32] = '{0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
@@ -93,7 +94,7 @@
     end
     case (address)
       REG_CELL:       return 32'h000F_01FF;
-      REG_IRQ_ENABLE: return 32'h0000_00FF;
+      REG_IRQ_ENABLE: return 32'h0000_01FF;
       REG_USER_EN:    return 32'h0000_00FF;
       default:        return 32'h0;
     endcase
diff -ruN a/tb/rdm_tb.sv b/tb/rdm_tb.sv
--- a/tb/rdm_tb.sv
+++ b/tb/rdm_tb.sv
@@ -787,26 +787,26 @@
   int ahb_data_waits = 0;
 
   cell_config_t shadow_cfg = '0;
-  bit [7:0] shadow_irq_enable = 8'h0;
+  bit [8:0] shadow_irq_enable = 9'h0;
   bit [31:0] shadow_alternative[int];
   int result_expected = RESULT_NONE;
   bit result_known = 1'b1;
   bit commit_in_flight = 1'b0;
   cell_config_t commit_snapshot = '0;
-  bit [7:0] status_allowed = 8'h0;
+  bit [8:0] status_allowed = 9'h0;
   bit [7:0] last_status = 8'h0;
 
   function automatic bit [31:0] shadow_value(int address);
     if (address == REG_ID)
       return ID_VALUE;
     if (address == REG_IRQ_ENABLE)
-      return {24'h0, shadow_irq_enable};
+      return {23'h0, shadow_irq_enable};
     return register_value(shadow_cfg, address);
   endfunction
 
   function automatic void shadow_write(int address, bit [31:0] data);
     if (address == REG_IRQ_ENABLE)
-      shadow_irq_enable = data[7:0];
+      shadow_irq_enable = data[8:0];
     else if (is_config_register(address))
       shadow_cfg = apply_register(shadow_cfg, address, data);
   endfunction
@@ -833,7 +833,7 @@
       end
       REG_IRQ_STATUS: begin
         last_status = data[7:0];
-        if (data[31:8] !== 24'h0 || (data[7:0] & ~status_allowed) != 8'h0)
+        if (data[31:9] !== 23'h0 || (data[8:0] & ~status_allowed) != 9'h0)
           fail($sformatf("IRQ_STATUS reads %h, only %h may be set", data, status_allowed));
       end
       default: begin
@@ -1133,7 +1133,7 @@
     endtask
 
     task clear_status();
-      ahb_write(REG_IRQ_STATUS, 32'hFF);
+      ahb_write(REG_IRQ_STATUS, 32'h1FF);
     endtask
 
     // Subframe stimulus
@@ -1212,6 +1212,8 @@
       sf.uci_abortable = uci_mode == UCI_ABORTABLE;
       if (collect) begin
         collect_queue.push_back(sf);
+        if (status_allowed[ST_DONE])
+          status_allowed[ST_DONE_LOST] = 1'b1;
         status_allowed[ST_DONE] = 1'b1;
       end
       if (uci_mode == UCI_NONE)
@@ -2854,6 +2856,140 @@
         void'(ahb_push(1'b0, (i % 2 == 0) ? REG_CELL : REG_IRQ_STATUS, 32'h0));
       finish_commit(result);
       wait_uci_drained();
+      test_done_lost();
+    endtask
+
+    // DONE_LOST and its enable
+    task test_done_lost();
+      cell_config_t cfg = small_config('h0444);
+      sf_record sf;
+      bit [31:0] value;
+      int read_id;
+
+      ahb_write(REG_IRQ_ENABLE, 32'h0);
+      commit_ok(cfg);
+      status_allowed = 9'h0;
+      status_allowed[ST_DONE] = 1'b1;
+      status_allowed[ST_DONE_LOST] = 1'b1;
+      status_allowed[ST_COMMIT_OK] = 1'b1;
+      ahb_write(REG_IRQ_STATUS, 32'h1FF);
+
+      // One DONE sets DONE alone, a second one before the clear sets DONE_LOST
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      wait_fab(SETTLE_FAB);
+      ahb_read(REG_IRQ_STATUS, value);
+      if (value[8:0] != 9'h1 << ST_DONE)
+        fail($sformatf("IRQ_STATUS %h after one DONE, expected DONE alone", value));
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      wait_fab(SETTLE_FAB);
+      ahb_read(REG_IRQ_STATUS, value);
+      if (value[8:0] != ((9'h1 << ST_DONE) | (9'h1 << ST_DONE_LOST)))
+        fail($sformatf("IRQ_STATUS %h after two DONEs without a clear, expected DONE and DONE_LOST", value));
+
+      // irq follows DONE_LOST through enable bit 8 alone
+      if (irq !== 1'b0)
+        fail("irq high with every enable clear");
+      ahb_write(REG_IRQ_ENABLE, 32'hFE);
+      wait_fab(3);
+      if (irq !== 1'b0)
+        fail("irq high with DONE_LOST set and enable bit 8 clear");
+      ahb_write(REG_IRQ_ENABLE, 32'h1 << ST_DONE_LOST);
+      wait_fab(3);
+      if (irq !== 1'b1)
+        fail("irq low with DONE_LOST set and enable bit 8 set");
+
+      // W1C of DONE leaves DONE_LOST and W1C of bit 8 clears it, each read right behind its write
+      void'(ahb_push(1'b1, REG_IRQ_STATUS, 32'h1 << ST_DONE));
+      read_id = ahb_push(1'b0, REG_IRQ_STATUS, 32'h0);
+      ahb_wait(read_id);
+      if (ahb_read_data[read_id][8:0] != 9'h1 << ST_DONE_LOST)
+        fail($sformatf("IRQ_STATUS %h after clearing DONE, expected DONE_LOST alone", ahb_read_data[read_id]));
+      wait_fab(3);
+      if (irq !== 1'b1)
+        fail("irq low with DONE_LOST set and enabled after DONE was cleared");
+      void'(ahb_push(1'b1, REG_IRQ_STATUS, 32'h1 << ST_DONE_LOST));
+      read_id = ahb_push(1'b0, REG_IRQ_STATUS, 32'h0);
+      ahb_wait(read_id);
+      if (ahb_read_data[read_id][8:0] != 9'h0)
+        fail($sformatf("IRQ_STATUS %h after clearing DONE_LOST, expected 0", ahb_read_data[read_id]));
+      wait_fab(3);
+      if (irq !== 1'b0)
+        fail("irq high after DONE_LOST was cleared");
+
+      // A clear of DONE between subframes keeps DONE_LOST low
+      ahb_write(REG_IRQ_STATUS, 32'h1 << ST_DONE);
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      wait_fab(SETTLE_FAB);
+      ahb_write(REG_IRQ_STATUS, 32'h1 << ST_DONE);
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      wait_fab(SETTLE_FAB);
+      ahb_read(REG_IRQ_STATUS, value);
+      if (value[8:0] != 9'h1 << ST_DONE)
+        fail($sformatf("IRQ_STATUS %h with DONE cleared between subframes, expected DONE alone", value));
+      if (irq !== 1'b0)
+        fail("irq high without DONE_LOST");
+
+      // Enable bit 8 reads back, in a read of its own and through the bypass
+      void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'h1FF));
+      read_id = ahb_push(1'b0, REG_IRQ_ENABLE, 32'h0);
+      ahb_wait(read_id);
+      if (ahb_read_data[read_id] != 32'h1FF)
+        fail($sformatf("IRQ_ENABLE reads %h right behind a write of 1FF", ahb_read_data[read_id]));
+      void'(ahb_push(1'b1, REG_IRQ_ENABLE, 32'hFFFF_FEFF));
+      read_id = ahb_push(1'b0, REG_IRQ_ENABLE, 32'h0);
+      ahb_wait(read_id);
+      if (ahb_read_data[read_id] != 32'hFF)
+        fail($sformatf("IRQ_ENABLE reads %h right behind a write of FFFFFEFF", ahb_read_data[read_id]));
+      ahb_write(REG_IRQ_ENABLE, 32'h1 << ST_DONE_LOST);
+      wait_fab(2);
+      ahb_read(REG_IRQ_ENABLE, value);
+      if (value != 32'h1 << ST_DONE_LOST)
+        fail($sformatf("IRQ_ENABLE reads %h after a write of 100", value));
+
+      // A core reset alone leaves both registers and the interrupt
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
+      wait_fab(SETTLE_FAB);
+      core_reset_pulse();
+      wait_fab(SETTLE_FAB);
+      ahb_read(REG_IRQ_STATUS, value);
+      if (value[ST_DONE] !== 1'b1 || value[ST_DONE_LOST] !== 1'b1)
+        fail($sformatf("IRQ_STATUS %h after a core reset, expected DONE and DONE_LOST kept", value));
+      ahb_read(REG_IRQ_ENABLE, value);
+      if (value != 32'h1 << ST_DONE_LOST)
+        fail($sformatf("IRQ_ENABLE %h after a core reset, expected 100", value));
+      if (irq !== 1'b1)
+        fail("irq low after a core reset with DONE_LOST set and enabled");
+
+      // A fabric reset alone clears both
+      fab_reset_pulse();
+      wait_fab(6);
+      status_allowed = 9'h0;
+      ahb_read(REG_IRQ_STATUS, value);
+      if (value != 32'h0)
+        fail($sformatf("IRQ_STATUS %h after a fabric reset", value));
+      ahb_read(REG_IRQ_ENABLE, value);
+      if (value != 32'h0)
+        fail($sformatf("IRQ_ENABLE %h after a fabric reset", value));
+      if (irq !== 1'b0)
+        fail("irq high after a fabric reset");
+
+      // Set up again and collect once
+      status_allowed[ST_DONE] = 1'b1;
+      status_allowed[ST_COMMIT_OK] = 1'b1;
+      commit_ok(cfg);
+      sf = send_subframe();
+      wait_collected(sf);
+      wait_decoder_free();
     endtask
 
   endclass
@@ -2906,6 +3042,7 @@
       "reset_status": steps.test_reset_status();
       "resets":       steps.test_resets();
       "ahb":          steps.test_ahb();
+      "done_lost":    steps.test_done_lost();
       "corners":      steps.test_corners();
       "uci_max":      steps.test_uci_max();
       "uci_burst":    steps.test_uci_burst();
diff -ruN a/tb/rdm_xcheck_tb.sv b/tb/rdm_xcheck_tb.sv
--- a/tb/rdm_xcheck_tb.sv
+++ b/tb/rdm_xcheck_tb.sv
@@ -130,6 +130,34 @@
       @(posedge fab_clk);
   endtask
 
+  task automatic ahb_read(int address, output logic [31:0] data);
+    @(posedge fab_clk);
+    hsel <= 1'b1;
+    htrans <= 2'b10;
+    hwrite <= 1'b0;
+    haddr <= address[11:0];
+    @(posedge fab_clk);
+    hsel <= 1'b0;
+    htrans <= 2'b00;
+    #1.0;
+    data = hrdata;
+  endtask
+
+  // IRQ_STATUS and IRQ_ENABLE, bit 8 included, are known and clear
+  task automatic check_irq_registers(string when);
+    logic [31:0] data;
+    ahb_read('h010, data);
+    if ($isunknown(data)) begin
+      errors++;
+      $display("X CHECK: IRQ_STATUS %b %s", data, when);
+    end
+    ahb_read('h014, data);
+    if ($isunknown(data) || data[8:0] !== 9'h0) begin
+      errors++;
+      $display("X CHECK: IRQ_ENABLE %b %s", data, when);
+    end
+  endtask
+
   task automatic send_block(int symbol);
     for (int beat = 0; beat < 6; beat++) begin
       @(posedge core_clk);
@@ -156,6 +184,7 @@
 
     // Idle through the bank clear
     repeat (700) @(posedge core_clk);
+    check_irq_registers("after reset");
 
     // One QPSK user on one PRB with K = 40, a short ACK, then one subframe
     ahb_write('h004, 32'h0003_0061);
@@ -165,6 +194,7 @@
     ahb_write('h108, 32'h0001_0004);
     ahb_write('h110, 32'h0001_0028);
     ahb_write('h014, 32'h0000_00FF);
+    ahb_write('h014, 32'h0000_01FF);
     ahb_write('h008, 32'h0000_0001);
     repeat (100) @(posedge fab_clk);
     for (int symbol = 0; symbol < 12; symbol++)
diff -ruN a/tests/unit/rdm_ahb_regs_tb.sv b/tests/unit/rdm_ahb_regs_tb.sv
--- a/tests/unit/rdm_ahb_regs_tb.sv
+++ b/tests/unit/rdm_ahb_regs_tb.sv
@@ -258,7 +258,7 @@
     step();
 
     // reset values and ID
-    expect_read("ID", 12'h000, 32'h5244_4D02);
+    expect_read("ID", 12'h000, 32'h5244_4D03);
     expect_read("CELL reset", 12'h004, 32'd0);
     expect_read("RESULT reset", 12'h00C, 32'd0);
     expect_read("user reset", 12'h1F4, 32'd0);
@@ -267,7 +267,7 @@
     bus_write(12'h004, 32'hFFFF_FFFF);
     expect_read("CELL mask", 12'h004, 32'h000F_01FF);
     bus_write(12'h014, 32'hFFFF_FFFF);
-    expect_read("IRQ_ENABLE mask", 12'h014, 32'h0000_00FF);
+    expect_read("IRQ_ENABLE mask", 12'h014, 32'h0000_01FF);
     bus_write(12'h018, 32'hFFFF_FFFF);
     expect_read("USER_EN mask", 12'h018, 32'h0000_00FF);
     for (int u = 0; u < 8; u++) begin
@@ -306,7 +306,7 @@
     expect_read("unmapped 0x200", 12'h200, 32'd0);
     expect_read("unmapped 0x020", 12'h020, 32'd0);
     bus_write(12'h000, 32'd0);
-    expect_read("ID read only", 12'h000, 32'h5244_4D02);
+    expect_read("ID read only", 12'h000, 32'h5244_4D03);
     bus_write(12'h00C, 32'd3);
     expect_read("RESULT read only", 12'h00C, 32'd0);
     expect_read("U_RNTI after unmapped writes", 12'h104, 32'h1234);
diff -ruN a/tests/unit/rdm_top_tb.sv b/tests/unit/rdm_top_tb.sv
--- a/tests/unit/rdm_top_tb.sv
+++ b/tests/unit/rdm_top_tb.sv
@@ -128,7 +128,7 @@
     fab_step(3);
 
     bus_read(12'h000, value);
-    if (value !== 32'h5244_4D02) fail("ID");
+    if (value !== 32'h5244_4D03) fail("ID");
 
     // one QPSK user on one PRB with one block of 40 bits
     bus_write(12'h004, 32'h0003_0011);
