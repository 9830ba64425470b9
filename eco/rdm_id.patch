Release 1.3: the low byte of the ID register gives the revision of the block's
function, 0x02 for the ACK/RI pass of release 1.2 and later, where releases
1.0 and 1.1 read 0x01.

Reason: a finding of the review of release 1.2 (Crossfield-RDM design review,
the table of findings). The ID read 0x5244_4D01 in releases 1.0, 1.1 and 1.2,
so software that reads it cannot tell release 1.1's ACK/RI pass, which needs
symbol 11 a symbol period after symbol 10 when full ACK and RI vectors are
configured, from release 1.2's, which does not.

The tests follow: the testbench's model holds the new value, which the ahb and
resets runs compare with every read of the ID, and the unit benches of the AHB
slave and of the top expect 0x5244_4D02. Every other run is as it was.

make applies this patch after eco/rdm_uci.patch to a copy of rtl/, tb/ and
tests/ in build/id/src; the released files and release 1.2's patch stay as
they are.

diff --git a/rtl/rdm_ahb_regs.sv b/rtl/rdm_ahb_regs.sv
index 9a02c1c..ea290e6 100644
--- a/rtl/rdm_ahb_regs.sv
+++ b/rtl/rdm_ahb_regs.sv
@@ -61,7 +61,8 @@ module rdm_ahb_regs (
   output logic         status_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_4D01;
+  // revision of the block's function in the low byte
+  localparam logic [31:0] ID_VALUE = 32'h5244_4D02;
 
   localparam logic [2:0] INDEX_ID = 3'd0;
   localparam logic [2:0] INDEX_CELL = 3'd1;
diff --git a/tb/rdm_model_pkg.sv b/tb/rdm_model_pkg.sv
index 85a69b3..503bc89 100644
--- a/tb/rdm_model_pkg.sv
+++ b/tb/rdm_model_pkg.sv
@@ -32,7 +32,7 @@ package rdm_model_pkg;
   localparam int REG_U_RI = 'h0C;
   localparam int REG_U_CB0 = 'h10;
   localparam int REG_U_CB1 = 'h14;
-  localparam bit [31:0] ID_VALUE = 32'h5244_4D01;
+  localparam bit [31:0] ID_VALUE = 32'h5244_4D02;
 
   // Status bits
   localparam int ST_DONE = 0;
diff --git a/tests/unit/rdm_ahb_regs_tb.sv b/tests/unit/rdm_ahb_regs_tb.sv
index 30bc6f5..68dd7e7 100644
--- a/tests/unit/rdm_ahb_regs_tb.sv
+++ b/tests/unit/rdm_ahb_regs_tb.sv
@@ -258,7 +258,7 @@ module rdm_ahb_regs_tb;
     step();
 
     // reset values and ID
-    expect_read("ID", 12'h000, 32'h5244_4D01);
+    expect_read("ID", 12'h000, 32'h5244_4D02);
     expect_read("CELL reset", 12'h004, 32'd0);
     expect_read("RESULT reset", 12'h00C, 32'd0);
     expect_read("user reset", 12'h1F4, 32'd0);
@@ -306,7 +306,7 @@ module rdm_ahb_regs_tb;
     expect_read("unmapped 0x200", 12'h200, 32'd0);
     expect_read("unmapped 0x020", 12'h020, 32'd0);
     bus_write(12'h000, 32'd0);
-    expect_read("ID read only", 12'h000, 32'h5244_4D01);
+    expect_read("ID read only", 12'h000, 32'h5244_4D02);
     bus_write(12'h00C, 32'd3);
     expect_read("RESULT read only", 12'h00C, 32'd0);
     expect_read("U_RNTI after unmapped writes", 12'h104, 32'h1234);
diff --git a/tests/unit/rdm_top_tb.sv b/tests/unit/rdm_top_tb.sv
index c15ed90..8bef5e8 100644
--- a/tests/unit/rdm_top_tb.sv
+++ b/tests/unit/rdm_top_tb.sv
@@ -128,7 +128,7 @@ module rdm_top_tb;
     fab_step(3);
 
     bus_read(12'h000, value);
-    if (value !== 32'h5244_4D01) fail("ID");
+    if (value !== 32'h5244_4D02) fail("ID");
 
     // one QPSK user on one PRB with one block of 40 bits
     bus_write(12'h004, 32'h0003_0011);
