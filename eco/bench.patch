--- a/tb/ortler_nbm_tb.sv
+++ b/tb/ortler_nbm_tb.sv
@@ -19,6 +19,12 @@
   localparam logic [31:0] CTRL_ENABLED = 32'h0000_0031;
   localparam logic [31:0] CTRL_DISABLED = 32'h0000_0030;
 
+  // every CTRL write of the bench carries WATCHDOG (CTRL bits 11:9) from +watchdog=N, as a
+  // driver writes the value for its core clock
+  int watchdog_field = 0;
+  logic [31:0] watchdog_bits;
+  assign watchdog_bits = {20'd0, 3'(watchdog_field), 9'd0};
+
   // minimum reset lengths of the reset and clock-stop specification
   localparam real CORE_RESET_MIN = 100.0;
   localparam real SMP_RESET_MIN = 4 * 32.552 + 0.01;
@@ -363,12 +369,12 @@
   endtask
 
   task automatic enable(int filter_shift);
-    write(CTRL, {25'd0, 3'(filter_shift), 3'd0, 1'b1});
+    write(CTRL, {20'd0, 3'(watchdog_field), 2'd0, 3'(filter_shift), 3'd0, 1'b1});
     board.tables.filter_shift = filter_shift;
   endtask
 
   task automatic disable_block();
-    write(CTRL, {25'd0, 3'(board.tables.filter_shift), 3'd0, 1'b0});
+    write(CTRL, {20'd0, 3'(watchdog_field), 2'd0, 3'(board.tables.filter_shift), 3'd0, 1'b0});
   endtask
 
   // tables of the beams in use
@@ -807,6 +813,8 @@
     u_receiver.clear_tunes();
     armed = 1'b1;
     served_within(CTRL, 1000.0, "first block reset");
+    read_expect(CTRL, CTRL_DISABLED, "CTRL after the first block reset");
+    write(CTRL, CTRL_DISABLED | watchdog_bits);
     phase = "programming";
     foreach (beams[index])
       program_beam(beams[index]);
@@ -892,7 +900,7 @@
       capture_of[search] = search;
     board.exact = 1'b1;
     board.measure = 1'b1;
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
 
     phase = "workload";
     queue_beams(beams);
@@ -986,7 +994,7 @@
       add_unique(used, beams[index]);
     start_block(used);
     u_receiver.extra_slot_percent = 40;
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
     init_scratch();
     queue_beams(beams);
     poll_status = 1'b1;
@@ -1266,7 +1274,7 @@
     smp_high = 0.4;
     beams = '{9, 15, 10, 8, 9, 15, 10};
     start_block('{0, 8, 9, 10, 15});
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
     contiguous_only = 1'b1;
 
     tunes = u_receiver.tunes_done;
@@ -1337,7 +1345,7 @@
     bit error;
     int cycles;
     start_block('{9});
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
     init_scratch();
     queue_beams('{9});
     wait_reported(1);
@@ -1452,7 +1460,7 @@
     check_reset_values();
 
     phase = "search after the idle resets";
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
     queue_beams('{9});
     wait_reported(1);
     final_checks(0);
@@ -1561,7 +1569,7 @@
       if (data != value && data != old_value)
         fail($sformatf("%s: the word reads %h, neither the old %h nor the new %h", phase, data, old_value, value));
       scratch_value[offset % 12] = data;
-      read_expect(CTRL, CTRL_DISABLED, phase);
+      read_expect(CTRL, CTRL_DISABLED | watchdog_bits, phase);
     end
 
     // the sample bridge numbers its accesses modulo 4, and a random number of reads ahead of
@@ -1598,7 +1606,7 @@
     check_reset_values();
     init_scratch();
 
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
     tunes = u_receiver.tunes_done;
     for (int index = 0; index < 6; index++)
       to_push.push_back(beams[index]);
@@ -1751,7 +1759,7 @@
     logic [31:0] status;
     beams_searched = '{9, 15};
     start_block('{9, 15});
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
     init_scratch();
 
     phase = "read-only registers";
@@ -1781,7 +1789,7 @@
     write_expect_error(CTRL + 1, CTRL_DISABLED, "unaligned write");
     write_expect_error(CTRL + 2, CTRL_DISABLED, "unaligned write");
     read_expect_error(uw_address(36) + 2, "unaligned read");
-    read_expect(CTRL, CTRL_ENABLED, "CTRL after refused writes");
+    read_expect(CTRL, CTRL_ENABLED | watchdog_bits, "CTRL after refused writes");
 
     phase = "unmapped addresses";
     unmapped = '{BASE + 32'h00100, BASE + 32'h08000, BASE + 32'h10400, BASE + 32'h21000, BASE + 32'h32000,
@@ -1815,7 +1823,7 @@
     served_within(CTRL, 1000.0, "restart after a stop");
     check_scratch();
     read_expect(NEXT_SEARCH, 32'd2, "NEXT_SEARCH after refused pushes");
-    read_expect(CTRL, CTRL_ENABLED, "CTRL after refused writes");
+    read_expect(CTRL, CTRL_ENABLED | watchdog_bits, "CTRL after refused writes");
 
     phase = "core in reset";
     board.core_resets++;
@@ -1835,7 +1843,7 @@
     #(SMP_RESET_MIN);
     read_expect_error(SAMPLE_ID, "read of a sample domain in reset");
     read_expect_error(SAMPLE_STATUS, "read of a sample domain in reset");
-    read_expect(CTRL, CTRL_ENABLED, "CTRL during a sample reset");
+    read_expect(CTRL, CTRL_ENABLED | watchdog_bits, "CTRL during a sample reset");
     smp_rst_n = 1'b1;
     served_within(SAMPLE_ID, 1000.0, "sample reset release");
 
@@ -1851,7 +1859,7 @@
     u_ahb.access_pair(1'b0, SAMPLE_ID, 32'd0, 1'b0, CTRL, 32'd0, first_data, first_error, second_data, second_error);
     if (!first_error)
       fail("a sample read with the bridge still open ends in OKAY");
-    if (second_error || second_data != CTRL_ENABLED)
+    if (second_error || second_data != (CTRL_ENABLED | watchdog_bits))
       fail($sformatf("a core read beside the open sample bridge ends in %s with %h", second_error ? "ERROR" : "OKAY",
                      second_data));
     if (u_ahb.worst_error_cycles != 16)
@@ -1864,7 +1872,7 @@
 
     // every sample of both buffers, alternating between them and between their halves
     phase = "capture buffers while disabled";
-    write(CTRL, CTRL_DISABLED);
+    write(CTRL, CTRL_DISABLED | watchdog_bits);
     #(1us);
     check_sample_idle(phase);
     for (int buffer = 0; buffer < 2; buffer++) begin
@@ -1887,11 +1895,11 @@
     // served, and the sample status follows the capture
     phase = "capture buffer granted while disabled";
     u_receiver.slots_held = 1'b1;
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
     tunes = u_receiver.tunes_done;
     queue_beams('{9});
     wait_tune(tunes);
-    write(CTRL, CTRL_DISABLED);
+    write(CTRL, CTRL_DISABLED | watchdog_bits);
     #(1us);
     read_status(status);
     if (status[6:5] == 2'd1 && status[8:7] == 2'd0)
@@ -2092,7 +2100,7 @@
     u_receiver.extra_slot_percent = 40;
     foreach (used[index])
       program_beam(used[index]);
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
 
     phase = "reads during searches";
     queue_beams('{0, 13, 8, NCO_BEAM, 0, 11});
@@ -2437,10 +2445,15 @@
       core_period = period;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("watchdog=%d", watchdog_field));
     void'($urandom(seed));
     board = new();
     load_cases();
-    $display("test %s, seed %0d, core_clk %0.4f ns", test, seed, core_period);
+    $display("test %s, seed %0d, core_clk %0.4f ns, WATCHDOG %0d", test, seed, core_period, watchdog_field);
+    if (!(watchdog_field inside {[0:7]})) begin
+      fail($sformatf("+watchdog=%0d is outside the field's 0 to 7", watchdog_field));
+      finish_run();
+    end
     if (!(test inside {"workload", "stop_restart", "core_reset", "smp_reset", "fab_reset", "idle_reset", "reset_min",
                        "ahb_errors", "mem_access", "backpressure", "sram_reset"})) begin
       fail({"unknown test ", test});
@@ -2451,7 +2464,7 @@
 
   // release 2.1 registers
   localparam logic [31:0] REVISION = BASE + 32'h1C;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0401;
   localparam logic [31:0] CLEAR_WITHDRAWN = 32'h0000_0100;
 
   // A repeated tune follows a discard of its search, which fell after the previous tune ended
@@ -2599,7 +2612,7 @@
     u_receiver.slots_held = 1'b1;
     tunes = u_receiver.tunes_done;
     searches = board.last_search + 1;
-    write(CTRL, CTRL_ENABLED);
+    write(CTRL, CTRL_ENABLED | watchdog_bits);
     wait_tune(tunes);
     expect_not_withdrawn("a tune with no discard");
     stop_core_begin();
@@ -2611,21 +2624,57 @@
     if (!data[14])
       fail($sformatf("STATUS reads %h after the discard of a capture by a core stop", data));
     read(CTRL, ctrl);
-    if (ctrl != CTRL_ENABLED)
-      fail($sformatf("CTRL reads %h after the discard, expected %h", ctrl, CTRL_ENABLED));
+    if (ctrl != (CTRL_ENABLED | watchdog_bits))
+      fail($sformatf("CTRL reads %h after the discard, expected %h", ctrl, CTRL_ENABLED | watchdog_bits));
     write(CTRL, ctrl & ~32'h1);
-    read_expect(CTRL, CTRL_DISABLED, "CTRL after a read-modify-write of ENABLE");
+    read_expect(CTRL, CTRL_DISABLED | watchdog_bits, "CTRL after a read-modify-write of ENABLE");
     read_status(data);
     if (!data[14])
       fail($sformatf("STATUS reads %h after a read-modify-write of CTRL", data));
-    write(CTRL, CTRL_DISABLED | CLEAR_WITHDRAWN);
-    read_expect(CTRL, CTRL_DISABLED, "CTRL after a write of CLEAR_WITHDRAWN");
+    write(CTRL, CTRL_DISABLED | watchdog_bits | CLEAR_WITHDRAWN);
+    read_expect(CTRL, CTRL_DISABLED | watchdog_bits, "CTRL after a write of CLEAR_WITHDRAWN");
     expect_not_withdrawn("a write of CLEAR_WITHDRAWN");
     read_expect(REVISION, REVISION_VALUE, "REVISION after the restart");
     u_receiver.slots_held = 1'b0;
     wait_reported(searches + 1);
   endtask
 
+  // WATCHDOG at every value, kept by a read-modify-write of CTRL and cleared by the block reset,
+  // then the start sequence of drivers before release 4.1, whose CTRL write of 0x0000_0031
+  // leaves the field at 0, through searches to their reports
+  task automatic test_watchdog_field();
+    logic [31:0] ctrl;
+    logic [31:0] expected;
+    phase = "WATCHDOG read back";
+    for (int value = 0; value < 8; value++) begin
+      expected = CTRL_DISABLED | (32'(value) << 9);
+      write(CTRL, expected);
+      read_expect(CTRL, expected, $sformatf("CTRL after a write of WATCHDOG %0d", value));
+    end
+
+    phase = "WATCHDOG through a read-modify-write";
+    write(CTRL, CTRL_DISABLED | 32'h0000_0C00);
+    read(CTRL, ctrl);
+    write(CTRL, (ctrl & ~32'h0000_0071) | 32'h0000_0050);
+    read_expect(CTRL, 32'h0000_0C50, "CTRL after a read-modify-write of FILTER_SHIFT and ENABLE");
+
+    phase = "WATCHDOG after a block reset";
+    block_reset(SMP_RESET_MIN + 20.0);
+    u_ahb.release_bus();
+    served_within(CTRL, 1000.0, phase);
+    check_reset_values();
+
+    phase = "start sequence of earlier drivers";
+    program_beam(9);
+    program_beam(15);
+    write(CTRL, CTRL_ENABLED);
+    read_expect(CTRL, CTRL_ENABLED, "CTRL after the start sequence of earlier drivers");
+    queue_beams('{9, 15, 9, 15});
+    wait_pushed();
+    wait_reported(4);
+    final_checks(0);
+  endtask
+
   task automatic finish_run();
     withdrawn_final();
     $display("%0d transfers, %0d ERROR answers, worst %0d fabric cycles, %0d reports", u_ahb.transfers,
@@ -2712,6 +2761,7 @@
     if (test == "ahb_errors") begin
       test_ahb_errors();
       test_release_registers();
+      test_watchdog_field();
       finish_run();
     end
   end
