diff --git a/rtl/core/config_regs.sv b/rtl/core/config_regs.sv
index 74371ac..ffbc912 100644
--- a/rtl/core/config_regs.sv
+++ b/rtl/core/config_regs.sv
@@ -35,6 +35,7 @@ module config_regs #(
     input  logic [15:0] dropped_count,
     input  logic [15:0] dropped_last,
     input  logic [31:0] reported,
+    input  logic        discard,
 
     output logic        sw_req_search,
     output logic        sw_req_peak,
@@ -55,6 +56,7 @@ module config_regs #(
 );
 
     localparam logic [31:0] ID_VALUE = 32'h4E42_4D00 | LANES;
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;
 
     localparam logic [3:0] REG_CTRL = 4'd0;
     localparam logic [3:0] REG_STATUS = 4'd1;
@@ -63,6 +65,7 @@ module config_regs #(
     localparam logic [3:0] REG_DROPPED = 4'd4;
     localparam logic [3:0] REG_REPORTED = 4'd5;
     localparam logic [3:0] REG_ID = 4'd6;
+    localparam logic [3:0] REG_REVISION = 4'd7;
 
     typedef enum logic [1:0] {
         BRIDGE_IDLE,
@@ -93,6 +96,8 @@ module config_regs #(
     logic [31:0]  status;
     logic [1:0]   memory_select;
     logic [9:0]   memory_index;
+    logic         ctrl_written;
+    logic         withdrawn;
 
     logic         memory_ack;
     logic         memory_refused;
@@ -118,7 +123,7 @@ module config_regs #(
     assign hist_window = (address[19:16] == 4'h4) && (address[15:13] == 3'd0) && (address[12:11] != 2'd3);
     assign memory_window = uw_window || hyp_window || peak_window || hist_window;
 
-    assign register_known = (register_offset <= REG_ID);
+    assign register_known = (register_offset <= REG_REVISION);
     assign register_writable = (register_offset == REG_CTRL) || (register_offset == REG_REQUEST);
     assign register_error = !aligned
         || !register_known
@@ -145,7 +150,8 @@ module config_regs #(
 
     // register read
     assign status = {
-        18'd0,
+        17'd0,
+        withdrawn,
         report_count,
         tuning,
         sweeping,
@@ -163,6 +169,7 @@ module config_regs #(
             REG_DROPPED: register_rdata = {dropped_last, dropped_count};
             REG_REPORTED: register_rdata = reported;
             REG_ID: register_rdata = ID_VALUE;
+            REG_REVISION: register_rdata = REVISION_VALUE;
             default: register_rdata = 32'd0;
         endcase
     end
@@ -196,6 +203,20 @@ module config_regs #(
     assign sw_wdata = wdata;
     assign push_beam = wdata[5:0];
 
+    // withdrawn captures, where a discard wins over a clearing write in the same cycle
+    assign ctrl_written = (bridge_step == BRIDGE_DECODE) && !stopping && register_window && write
+        && !register_error && (register_offset == REG_CTRL);
+
+    always_ff @(posedge clk or negedge block_rst_n) begin
+        if (!block_rst_n) begin
+            withdrawn <= 1'b0;
+        end else if (discard) begin
+            withdrawn <= 1'b1;
+        end else if (ctrl_written && wdata[8]) begin
+            withdrawn <= 1'b0;
+        end
+    end
+
     // bridge sequence
     always_ff @(posedge clk or negedge block_rst_n) begin
         if (!block_rst_n) begin
@@ -235,7 +256,7 @@ module config_regs #(
                         core_rdata <= register_rdata;
                         core_ack <= 1'b1;
                         bridge_step <= BRIDGE_ANSWER;
-                        if (write && !register_error && (register_offset == REG_CTRL)) begin
+                        if (ctrl_written) begin
                             enable <= wdata[0];
                             filter_shift <= wdata[6:4];
                         end
diff --git a/rtl/core/scheduler.sv b/rtl/core/scheduler.sv
index 1890eff..3083105 100644
--- a/rtl/core/scheduler.sv
+++ b/rtl/core/scheduler.sv
@@ -39,6 +39,7 @@ module scheduler (
     output logic [15:0] next_search,
     output logic [15:0] dropped_count,
     output logic [15:0] dropped_last,
+    output logic        discard,
     output logic        busy
 );
 
@@ -167,6 +168,8 @@ module scheduler (
         end
     end
 
+    assign discard = withdraw[0] || withdraw[1];
+
     // a withdrawn grant is tuned again once the sample side has dropped it
     assign repeat_tune = granted[target_buffer] && withdrawn[target_buffer] && !arm[target_buffer]
         && !echo_sync[target_buffer] && !filled_sync[target_buffer];
diff --git a/rtl/ortler_nbm.sv b/rtl/ortler_nbm.sv
index 797ecf3..5589d6b 100644
--- a/rtl/ortler_nbm.sv
+++ b/rtl/ortler_nbm.sv
@@ -116,6 +116,7 @@ module ortler_nbm #(
     logic [15:0] next_search;
     logic [15:0] dropped_count;
     logic [15:0] dropped_last;
+    logic        discard;
     logic [31:0] reported;
     logic        scheduler_busy;
 
@@ -542,6 +543,7 @@ module ortler_nbm #(
         .next_search   (next_search),
         .dropped_count (dropped_count),
         .dropped_last  (dropped_last),
+        .discard       (discard),
         .busy          (scheduler_busy)
     );
 
@@ -596,6 +598,7 @@ module ortler_nbm #(
         .dropped_count     (dropped_count),
         .dropped_last      (dropped_last),
         .reported          (reported),
+        .discard           (discard),
         .sw_req_search     (sw_req_search),
         .sw_req_peak       (sw_req_peak),
         .sw_req_hist       (sw_req_hist),
