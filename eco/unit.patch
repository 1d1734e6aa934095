diff --git a/tests/unit/ctrl_b/tb_config_regs.sv b/tests/unit/ctrl_b/tb_config_regs.sv
index 4792a62..5f5f50e 100644
--- a/tests/unit/ctrl_b/tb_config_regs.sv
+++ b/tests/unit/ctrl_b/tb_config_regs.sv
@@ -32,6 +32,7 @@ module tb_config_regs;
     logic [15:0] dropped_count = 16'h0012;
     logic [15:0] dropped_last = 16'hA5A5;
     logic [31:0] reported = 32'h1234_5678;
+    logic        discard = 1'b0;
     logic        sw_req_search;
     logic        sw_req_peak;
     logic        sw_req_hist;
@@ -275,6 +276,66 @@ module tb_config_regs;
     endfunction
 
     localparam logic [31:0] STATUS_START = {18'd0, 3'd4, 1'b1, 1'b0, 2'd1, 2'd3, 1'b1, 4'd5};
+    localparam logic [31:0] WITHDRAWN = 32'h0000_4000;
+    localparam logic [31:0] CLEAR_WITHDRAWN = 32'h0000_0100;
+
+    function automatic logic [31:0] status_fields();
+        return {18'd0, report_count, tuning, sweeping, buffer1_state, buffer0_state, searching, queue_count};
+    endfunction
+
+    // core edges, the edge of each discard and the edge at which a CTRL write took effect
+    int edges = 0;
+    int discard_edge = -1;
+    int enable_edge = -1;
+
+    always @(posedge clk) begin
+        edges++;
+        if (discard) begin
+            discard_edge = edges;
+        end
+    end
+
+    always @(enable) begin
+        enable_edge = edges;
+    end
+
+    task automatic pulse_discard();
+        @(negedge clk);
+        discard = 1'b1;
+        @(negedge clk);
+        discard = 1'b0;
+    endtask
+
+    task automatic expect_withdrawn(input logic set, input string what);
+        logic        error;
+        logic [31:0] rdata;
+        access(1'b0, 20'h00004, 32'd0, error, rdata);
+        if (error || (rdata !== (status_fields() | (set ? WITHDRAWN : 32'd0)))) begin
+            fail($sformatf("STATUS reads %h after %s, WITHDRAWN %b expected", rdata, what, set));
+        end
+    endtask
+
+    // a clearing CTRL write that toggles ENABLE, with a discard K edges after the request
+    task automatic clear_against_discard(input int k, output int offset);
+        logic [31:0] ctrl;
+        logic        error;
+        logic [31:0] rdata;
+        ctrl = {23'd0, 1'b1, 1'b0, 3'd5, 3'd0, !enable};
+        fork
+            access(1'b1, 20'h00000, ctrl, error, rdata);
+            begin
+                wait (core_req);
+                repeat (k) begin
+                    @(posedge clk);
+                end
+                pulse_discard();
+            end
+        join
+        if (error || (enable !== ctrl[0])) begin
+            fail($sformatf("clearing write %h not applied", ctrl));
+        end
+        offset = discard_edge - enable_edge;
+    endtask
 
     initial begin
         logic [19:0] address;
@@ -299,7 +360,8 @@ module tb_config_regs;
         expect_access(1'b0, 20'h00010, 32'd0, 1'b0, 32'hA5A5_0012);
         expect_access(1'b0, 20'h00014, 32'd0, 1'b0, 32'h1234_5678);
         expect_access(1'b0, 20'h00018, 32'd0, 1'b0, 32'h4E42_4D08);
-        for (int offset = 'h04; offset <= 'h18; offset += 4) begin
+        expect_access(1'b0, 20'h0001C, 32'd0, 1'b0, 32'h0000_0201);
+        for (int offset = 'h04; offset <= 'h1C; offset += 4) begin
             if (offset != 'h08) begin
                 expect_access(1'b1, 20'(offset), 32'hFFFF_FFFF, 1'b1, 32'd0);
             end
@@ -341,7 +403,7 @@ module tb_config_regs;
         requests_before = memory_requests;
         begin
             logic [19:0] unmapped [12];
-            unmapped = '{20'h0001C, 20'h0003C, 20'h00040, 20'h0FFFC, 20'h10400, 20'h21000, 20'h32000,
+            unmapped = '{20'h00020, 20'h0003C, 20'h00040, 20'h0FFFC, 20'h10400, 20'h21000, 20'h32000,
                          20'h41800, 20'h50000, 20'h58000, 20'h60000, 20'hF0000};
             foreach (unmapped[n]) begin
                 expect_access(1'b0, unmapped[n], 32'd0, 1'b1, 32'd0);
@@ -414,6 +476,72 @@ module tb_config_regs;
         end
         expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0051);
 
+        // withdrawn captures: set by a discard, kept by CTRL writes with bit 8 at 0
+        expect_withdrawn(1'b0, "the reset");
+        pulse_discard();
+        expect_withdrawn(1'b1, "a discard");
+        expect_access(1'b1, 20'h00000, 32'h0000_0051, 1'b0, 32'd0);
+        expect_withdrawn(1'b1, "a CTRL write of its own value");
+        expect_access(1'b1, 20'h00000, 32'h0000_0050, 1'b0, 32'd0);
+        expect_withdrawn(1'b1, "a CTRL write that clears ENABLE");
+        if (enable) begin
+            fail("ENABLE set after a write of 0");
+        end
+        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0050);
+        expect_access(1'b1, 20'h00004, CLEAR_WITHDRAWN, 1'b1, 32'd0);
+        expect_access(1'b1, 20'h00001, CLEAR_WITHDRAWN, 1'b1, 32'd0);
+        expect_withdrawn(1'b1, "refused writes of bit 8");
+        stopping = 1'b1;
+        expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h51, 1'b1, 32'd0);
+        stopping = 1'b0;
+        expect_withdrawn(1'b1, "a clearing write while stopping");
+
+        // cleared by a write of 1 to bit 8, which reads 0 and still sets the other fields
+        expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h61, 1'b0, 32'd0);
+        expect_withdrawn(1'b0, "a clearing write");
+        expect_access(1'b0, 20'h00000, 32'd0, 1'b0, 32'h0000_0061);
+        expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h61, 1'b0, 32'd0);
+        expect_withdrawn(1'b0, "a clearing write with nothing to clear");
+        pulse_discard();
+        pulse_discard();
+        expect_withdrawn(1'b1, "two discards");
+        expect_access(1'b1, 20'h1C, 32'h0000_0000, 1'b1, 32'd0);
+        expect_access(1'b0, 20'h1C, 32'd0, 1'b0, 32'h0000_0201);
+        block_rst_n = 1'b0;
+        @(negedge clk);
+        block_rst_n = 1'b1;
+        @(negedge clk);
+        expect_withdrawn(1'b0, "the block reset");
+
+        // a discard before, in and after the cycle of a clearing write; in the same cycle the
+        // discard wins
+        begin
+            int earlier;
+            int same;
+            int later;
+            earlier = 0;
+            same = 0;
+            later = 0;
+            for (int k = 0; k < 10; k++) begin
+                int offset;
+                expect_access(1'b1, 20'h00000, CLEAR_WITHDRAWN | 32'h51, 1'b0, 32'd0);
+                clear_against_discard(k, offset);
+                expect_withdrawn(offset >= 0, $sformatf("a discard %0d edges after a clearing write", offset));
+                if (offset < 0) begin
+                    earlier++;
+                end else if (offset == 0) begin
+                    same++;
+                end else begin
+                    later++;
+                end
+            end
+            if ((earlier == 0) || (same == 0) || (later == 0)) begin
+                fail($sformatf("discards %0d before, %0d in and %0d after the cycle of a clearing write", earlier,
+                    same, later));
+            end
+            $display("discards %0d before, %0d in and %0d after the cycle of a clearing write", earlier, same, later);
+        end
+
         if (errors == 0) begin
             $display("PASS tb_config_regs: %0d memory requests", memory_requests);
         end else begin
diff --git a/tests/unit/ctrl_b/tb_scheduler.sv b/tests/unit/ctrl_b/tb_scheduler.sv
index f92946d..827165d 100644
--- a/tests/unit/ctrl_b/tb_scheduler.sv
+++ b/tests/unit/ctrl_b/tb_scheduler.sv
@@ -38,6 +38,7 @@ module tb_scheduler;
     logic [15:0] next_search;
     logic [15:0] dropped_count;
     logic [15:0] dropped_last;
+    logic        discard;
     logic        busy;
 
     int errors = 0;
@@ -242,6 +243,23 @@ module tb_scheduler;
         end
     end
 
+    // discards: one cycle each, of a granted buffer, and each followed by one repeated tune
+    int discards = 0;
+    logic discard_before = 1'b0;
+
+    always @(posedge clk) begin
+        if (discard) begin
+            discards++;
+            if (discard_before) begin
+                fail("discard high in two cycles in a row");
+            end
+            if ((buffer0_state != 2'd1) && (buffer1_state != 2'd1)) begin
+                fail("discard with no buffer granted");
+            end
+        end
+        discard_before = discard;
+    end
+
     // coverage of the corner cases
     int stale_pushes = 0;
     int filled_waits = 0;
@@ -401,6 +419,9 @@ module tb_scheduler;
         if ((buffer0_state != 2'd0) || (buffer1_state != 2'd0) || busy || tuning || searching) begin
             fail("not idle at the end");
         end
+        if (discards != repeated_tunes) begin
+            fail($sformatf("%0d discards, %0d repeated tunes", discards, repeated_tunes));
+        end
         if ((stale_pushes == 0) || (filled_waits == 0) || (both_full == 0) || (repeated_tunes == 0)) begin
             fail($sformatf("corner cases not reached: %0d stale pushes, %0d filled waits, %0d both full, %0d repeated tunes",
                 stale_pushes, filled_waits, both_full, repeated_tunes));
