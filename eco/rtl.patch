diff -ru a/rtl/core/config_regs.sv b/rtl/core/config_regs.sv
--- a/rtl/core/config_regs.sv	2026-12-26 19:50:55.993712918 +0000
+++ b/rtl/core/config_regs.sv	2026-12-26 19:51:01.342916166 +0000
@@ -20,6 +20,7 @@
 
     output logic        enable,
     output logic [2:0]  filter_shift,
+    output logic [2:0]  watchdog_extra,
 
     output logic        push_valid,
     output logic [5:0]  push_beam,
@@ -57,7 +58,7 @@
 );
 
     localparam logic [31:0] ID_VALUE = 32'h4E42_4D00 | LANES;
-    localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_0401;
 
     localparam logic [3:0] REG_CTRL = 4'd0;
     localparam logic [3:0] REG_STATUS = 4'd1;
@@ -164,7 +165,7 @@
 
     always_comb begin
         case (register_offset)
-            REG_CTRL: register_rdata = {25'd0, filter_shift, 3'd0, enable};
+            REG_CTRL: register_rdata = {20'd0, watchdog_extra, 2'd0, filter_shift, 3'd0, enable};
             REG_STATUS: register_rdata = status;
             REG_NEXT_SEARCH: register_rdata = {16'd0, next_search};
             REG_DROPPED: register_rdata = {dropped_last, dropped_count};
@@ -278,6 +279,7 @@
             sw_index <= 10'd0;
             enable <= 1'b0;
             filter_shift <= 3'd3;
+            watchdog_extra <= 3'd0;
         end else begin
             push_valid <= 1'b0;
 
@@ -307,6 +309,7 @@
                         if (ctrl_written) begin
                             enable <= wdata[0];
                             filter_shift <= wdata[6:4];
+                            watchdog_extra <= wdata[11:9];
                         end
                         if (write && !register_error && (register_offset == REG_REQUEST)) begin
                             push_valid <= 1'b1;
diff -ru a/rtl/core/scheduler.sv b/rtl/core/scheduler.sv
--- a/rtl/core/scheduler.sv	2026-12-26 19:50:55.993897034 +0000
+++ b/rtl/core/scheduler.sv	2026-12-26 19:51:01.343436536 +0000
@@ -4,6 +4,7 @@
     input  logic        srst_n,
     input  logic        scan_en,
     input  logic        enable,
+    input  logic [2:0]  watchdog_extra,
 
     input  logic        push_valid,
     input  logic [5:0]  push_beam,
@@ -49,9 +50,10 @@
     localparam logic [1:0] FULL = 2'd2;
     localparam logic [1:0] SEARCHING = 2'd3;
 
-    // Withdraw after seven quiet core cycles. The limit holds for sample-to-core period ratios
-    // from 4.5 to 6.0 only (reset and clock-stop specification, Watchdog limit).
-    localparam logic [3:0] QUIET_LIMIT = 4'd7;
+    // Withdraw after six quiet core cycles plus the CTRL field, whose value depends on the core
+    // clock (reset and clock-stop specification, Watchdog limit). The count stops at the limit.
+    // A limit lowered below the count withdraws at once rather than waiting for the count to wrap.
+    localparam logic [3:0] QUIET_BASE = 4'd6;
 
     typedef enum logic [2:0] {
         TUNE_IDLE,
@@ -69,6 +71,7 @@
     logic        heartbeat_sync;
     logic        heartbeat_seen;
     logic [3:0]  quiet_cycles;
+    logic [3:0]  quiet_limit;
     logic        heartbeat_lost;
     logic        queue_empty;
     logic [5:0]  head_beam;
@@ -145,7 +148,8 @@
         end
     end
 
-    assign heartbeat_lost = (quiet_cycles == QUIET_LIMIT);
+    assign quiet_limit = QUIET_BASE + {1'b0, watchdog_extra};
+    assign heartbeat_lost = (quiet_cycles >= quiet_limit);
 
     // request queue
     request_queue u_queue (
diff -ru a/rtl/cross/stop_control.sv b/rtl/cross/stop_control.sv
--- a/rtl/cross/stop_control.sv	2026-12-26 19:50:55.994023614 +0000
+++ b/rtl/cross/stop_control.sv	2026-12-26 19:51:06.056324309 +0000
@@ -2,6 +2,7 @@
     parameter int BUSY_WIDTH = 1
 ) (
     input  logic                  clk,
+    input  logic                  gated_clk,
     input  logic                  block_rst_n,
     input  logic                  stop_req,
     input  logic                  core_req,
@@ -17,7 +18,7 @@
     output logic                  resumed
 );
 
-    localparam int HOLD_CYCLES = 15;
+    localparam logic [4:0] HOLD_CYCLES = 5'd31;
 
     logic       stop_sync;
     logic       request_sync;
@@ -25,6 +26,7 @@
     logic [1:0] filled_seen;
     logic       wake;
     logic [3:0] hold;
+    logic       hold_high;
     logic       gated_edge;
     logic [2:0] stop_edges;
     logic       bridge_idle;
@@ -61,29 +63,40 @@
     );
 
     // wake hold
-    // A wake keeps the gate open for 15 cycles after its level is gone. The units see it through
-    // their own synchronizers only once the gate is open, and at 160 MHz the next AHB access of a
-    // row reaches the core at most 13 cycles after the last request falls, so the gate stays open
-    // between them.
+    // A wake keeps the gate open for 31 cycles after its level is gone, so that the gate stays open
+    // between two AHB accesses of a row at every core clock up to 184.3 MHz (reset and clock-stop
+    // specification, Wake hold). The fifth bit is clocked behind the root gate, since it only counts
+    // while the hold keeps the gate open. A wake on an edge that the closed gate blocks loads the
+    // low bits alone, which is the 15-cycle hold of release 4.0.
     assign wake = request_sync | (filled_sync != filled_seen) | core_in_reset;
 
     always_ff @(posedge clk or negedge block_rst_n) begin
         if (!block_rst_n) begin
             filled_seen <= 2'b00;
-            hold <= 4'(HOLD_CYCLES);
+            hold <= 4'd15;
         end else begin
             filled_seen <= filled_sync;
             if (wake) begin
-                hold <= 4'(HOLD_CYCLES);
-            end else if (hold != 4'd0) begin
+                hold <= HOLD_CYCLES[3:0];
+            end else if ({hold_high, hold} != 5'd0) begin
                 hold <= hold - 4'd1;
             end
         end
     end
 
+    always_ff @(posedge gated_clk or negedge block_rst_n) begin
+        if (!block_rst_n) begin
+            hold_high <= 1'b0;
+        end else if (wake) begin
+            hold_high <= HOLD_CYCLES[4];
+        end else if (hold == 4'd0) begin
+            hold_high <= 1'b0;
+        end
+    end
+
     // close conditions
     assign bridge_idle = ~request_sync & ~bridge_busy;
-    assign idle = ~(|core_busy) & bridge_idle & ~rpt_valid & ~wake & (hold == 4'd0);
+    assign idle = ~(|core_busy) & bridge_idle & ~rpt_valid & ~wake & ({hold_high, hold} == 5'd0);
     assign stop_ready = bridge_idle & ~rpt_valid & ~core_reset_waiting
                         & ((stop_edges >= 3'd2) | ~(|core_busy));
 
diff -ru a/rtl/ortler_nbm.sv b/rtl/ortler_nbm.sv
--- a/rtl/ortler_nbm.sv	2026-12-26 19:50:55.994162332 +0000
+++ b/rtl/ortler_nbm.sv	2026-12-26 19:51:01.343820602 +0000
@@ -102,6 +102,7 @@
     // configuration and status
     logic        enable;
     logic [2:0]  filter_shift;
+    logic [2:0]  watchdog_extra;
     logic        push_valid;
     logic [5:0]  push_beam;
     logic        queue_full;
@@ -220,6 +221,7 @@
         .BUSY_WIDTH (6)
     ) u_stop_control (
         .clk                (core_root_clk),
+        .gated_clk          (core_gated_clk),
         .block_rst_n        (block_rst_n),
         .stop_req           (stop_req),
         .core_req           (core_req),
@@ -517,6 +519,7 @@
         .srst_n        (core_srst_n),
         .scan_en       (scan_en),
         .enable        (enable),
+        .watchdog_extra (watchdog_extra),
         .push_valid    (push_valid),
         .push_beam     (push_beam),
         .queue_full    (queue_full),
@@ -590,6 +593,7 @@
         .bridge_busy       (bridge_busy),
         .enable            (enable),
         .filter_shift      (filter_shift),
+        .watchdog_extra    (watchdog_extra),
         .push_valid        (push_valid),
         .push_beam         (push_beam),
         .queue_full        (queue_full),
