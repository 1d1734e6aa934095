diff -ru a/rtl/core/peak_merge.sv b/rtl/core/peak_merge.sv
--- a/rtl/core/peak_merge.sv
+++ b/rtl/core/peak_merge.sv
@@ -107,8 +107,9 @@
 
     assign sw_pending = sw_req_peak & !sw_busy;
 
-    // the unit keeps the memory for at most six cycles of a waiting request
-    assign sw_grant = sw_pending & srst_n & (!unit_request | (sw_wait == 3'd6));
+    // The unit keeps the memory for at most four cycles of a waiting request, so that a table
+    // read answers within the bridge's timeout at 128 MHz.
+    assign sw_grant = sw_pending & srst_n & (!unit_request | (sw_wait == 3'd4));
     assign sw_refuse = sw_pending & !srst_n;
 
     // Answers stay in the block-reset group, so that a core reset never turns an executed write
diff -ru a/rtl/core/search_control.sv b/rtl/core/search_control.sv
--- a/rtl/core/search_control.sv
+++ b/rtl/core/search_control.sv
@@ -107,10 +107,12 @@
     logic        sw_answer_load;
     logic [31:0] sw_answer;
 
-    // software always waits for its forced slot here, so that no signal of the
-    // asynchronously reset search sequence can steer a software write
+    // Software always waits for its forced slot here, so that no signal of the
+    // asynchronously reset search sequence can steer a software write. The slot comes after four
+    // cycles, so that the slowest table read answers within the bridge's timeout at 128 MHz.
     sw_port_arbiter #(
-        .READ_LATENCY (5)
+        .READ_LATENCY (5),
+        .KEEP_CYCLES  (4)
     ) u_sw_port (
         .clk          (clk),
         .block_rst_n  (block_rst_n),
diff -ru a/rtl/core/sw_port_arbiter.sv b/rtl/core/sw_port_arbiter.sv
--- a/rtl/core/sw_port_arbiter.sv
+++ b/rtl/core/sw_port_arbiter.sv
@@ -1,5 +1,6 @@
 module sw_port_arbiter #(
-    parameter int READ_LATENCY = 3
+    parameter int READ_LATENCY = 3,
+    parameter int KEEP_CYCLES = 6
 ) (
     input  logic clk,
     input  logic block_rst_n,
@@ -23,8 +24,8 @@
 
     assign pending = sw_req & !busy;
 
-    // the unit keeps the memory for at most six cycles of a waiting request
-    assign grant = pending & srst_n & (!unit_request | (wait_count == 3'd6));
+    // the unit keeps the memory for at most KEEP_CYCLES cycles of a waiting request
+    assign grant = pending & srst_n & (!unit_request | (wait_count == 3'(KEEP_CYCLES)));
     assign refuse = pending & !srst_n;
 
     // the answer is kept in the block-reset group, so that a core reset never
@@ -52,7 +53,7 @@
 
             // the forced grant comes in the next cycle unless the core reset takes it; a register,
             // so that it reaches the unit's own issue logic early in the cycle
-            grant_next <= pending & srst_n & unit_request & (wait_count == 3'd4);
+            grant_next <= pending & srst_n & unit_request & (wait_count == 3'(KEEP_CYCLES - 2));
 
             read_flight <= {read_flight[READ_LATENCY-3:0], grant & !sw_write};
             sw_ack <= (grant & sw_write) | read_flight[READ_LATENCY-2] | refuse;
