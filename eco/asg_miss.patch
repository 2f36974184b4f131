diff -ru a/rtl/ebs_apb_regs.sv b/rtl/ebs_apb_regs.sv
--- a/rtl/ebs_apb_regs.sv	2026-12-25 08:33:35.493284515 +0000
+++ b/rtl/ebs_apb_regs.sv	2026-12-25 08:33:35.690657521 +0000
@@ -26,7 +26,7 @@
 
   // ID: the design code and major number, and the revision in bits 7:0
   localparam logic [23:0] ID_CODE = 24'hEB5C_01;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   typedef enum logic {
     IDLE,
diff -ru a/rtl/ebs_counters.sv b/rtl/ebs_counters.sv
--- a/rtl/ebs_counters.sv	2026-12-25 08:33:35.493344330 +0000
+++ b/rtl/ebs_counters.sv	2026-12-25 08:33:35.690458822 +0000
@@ -67,13 +67,15 @@
     end
 
     // error flag
-    // A fragment or crc error in the cycle of a clear leaves the flag set, so that no error is lost.
+    // Set in the cycle in which counter 3 (frag_errors), 4 (crc_errors) or 5
+    // (asg_misses) counts. A set in the cycle of a clear leaves the flag set,
+    // so that no error is lost.
     logic error_flag;
 
     always_ff @(posedge clk or negedge rst_n[port]) begin
       if (!rst_n[port]) begin
         error_flag <= 1'b0;
-      end else if (events[port][3] || events[port][4]) begin
+      end else if (events[port][3] || events[port][4] || events[port][5]) begin
         error_flag <= 1'b1;
       end else if (clear[port]) begin
         error_flag <= 1'b0;
diff -ru a/tb/ebs_tb_pkg.sv b/tb/ebs_tb_pkg.sv
--- a/tb/ebs_tb_pkg.sv	2026-12-25 08:33:35.494267629 +0000
+++ b/tb/ebs_tb_pkg.sv	2026-12-25 08:33:35.690809476 +0000
@@ -10,7 +10,7 @@
   localparam int TABLE_DEPTH = 64;
   localparam int IDLE_LIMIT_RESET = 64;
   localparam int COUNTERS = 6;
-  localparam logic [31:0] ID_VALUE = 32'hEB5C_0101;
+  localparam logic [31:0] ID_VALUE = 32'hEB5C_0102;
 
   // port word
   localparam int BIT_SOF = 34;
