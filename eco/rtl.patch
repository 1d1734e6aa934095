--- a/rtl/core/scheduler.sv
+++ b/rtl/core/scheduler.sv
@@ -47,8 +47,8 @@
     localparam logic [1:0] FULL = 2'd2;
     localparam logic [1:0] SEARCHING = 2'd3;
 
-    // eight core cycles without a heartbeat change (see the reset and clock-stop chapter)
-    localparam logic [3:0] QUIET_LIMIT = 4'd8;
+    // six core cycles without a heartbeat change (see the reset and clock-stop chapter)
+    localparam logic [3:0] QUIET_LIMIT = 4'd6;
 
     typedef enum logic [2:0] {
         TUNE_IDLE,
