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
