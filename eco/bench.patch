diff --git a/tb/ortler_nbm_tb.sv b/tb/ortler_nbm_tb.sv
index e935e59..75f9107 100644
--- a/tb/ortler_nbm_tb.sv
+++ b/tb/ortler_nbm_tb.sv
@@ -1202,6 +1202,7 @@ module ortler_nbm_tb;
     core_reset(CORE_RESET_MIN + $urandom_range(50, 0));
     first_access_after("core reset during a search", 0);
     expect_drop(0);
+    expect_not_withdrawn("a dropped search");
     settle_beam(0);
 
     phase = "core reset after a report with smp_clk stopped";
@@ -2448,7 +2449,185 @@ module ortler_nbm_tb;
     ready_to_test = 1'b1;
   end
 
+  // release 2.1 registers
+  localparam logic [31:0] REVISION = BASE + 32'h1C;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;
+  localparam logic [31:0] CLEAR_WITHDRAWN = 32'h0000_0100;
+
+  // A repeated tune follows a discard of its search, which fell after the previous tune ended
+  // (when that tune's grant opened) and after the first disturbance since then, unless one was
+  // already under way. WITHDRAWN must read 1 at every repeated tune unless the last clearing
+  // write ended after that point.
+  bit withdrawn_checks = 1'b0;
+  bit withdrawn_busy = 1'b0;
+  int repeats_seen = 0;
+  int discards_checked = 0;
+  int discards_unchecked = 0;
+  real cleared_at = 0.0;
+  real discard_after = 0.0;
+  real last_tune_fall = 0.0;
+  real first_onset = 0.0;
+  bit onset_seen = 1'b0;
+  bit disturbed_at_fall = 1'b0;
+  real quiet_since = 0.0;
+  logic disturbance;
+
+  assign disturbance = !smp_run || smp_hold || !smp_rst_n || !core_rst_n || stop_req || stop_ack || !core_run;
+
+  always @(negedge tune_req) begin
+    last_tune_fall = $realtime;
+    disturbed_at_fall = disturbance;
+    onset_seen = 1'b0;
+  end
+
+  always @(posedge disturbance)
+    if (!onset_seen) begin
+      onset_seen = 1'b1;
+      first_onset = $realtime;
+    end
+
+  always @(posedge tune_req)
+    discard_after = disturbed_at_fall || !onset_seen ? last_tune_fall : first_onset;
+
+  always @(posedge core_rst_n or posedge smp_rst_n or posedge fab_rst_n or negedge stop_ack or posedge fab_run)
+    quiet_since = $realtime;
+
+  // the monitor's accesses wait 1.5 us after a reset or a restart, to stay clear of the accesses
+  // that a test times against it
+  task automatic wait_quiet();
+    while (!(core_rst_n && smp_rst_n && fab_rst_n && fab_run && !stop_req && !stop_ack && !block_resetting
+             && $realtime - quiet_since > 1500.0))
+      #(100ns);
+  endtask
+
+  task automatic access_answered(bit write, logic [31:0] address, logic [31:0] wdata, output logic [31:0] rdata);
+    bit error;
+    int tries;
+    tries = 0;
+    do begin
+      wait_quiet();
+      if (write)
+        try_write(address, wdata, error);
+      else
+        try_read(address, rdata, error);
+      tries++;
+    end while (error && tries < 100);
+    if (error)
+      fail($sformatf("%s %h ends in ERROR 100 times", write ? "write to" : "read of", address));
+  endtask
+
+  task automatic clear_withdrawn();
+    logic [31:0] ctrl;
+    logic [31:0] unused;
+    access_answered(1'b0, CTRL, 32'd0, ctrl);
+    if (ctrl[8])
+      fail($sformatf("CTRL reads %h, with CLEAR_WITHDRAWN set", ctrl));
+    access_answered(1'b1, CTRL, ctrl | CLEAR_WITHDRAWN, unused);
+    cleared_at = $realtime;
+  endtask
+
+  initial begin
+    while (!ready_to_test)
+      #(1ns);
+    withdrawn_checks = test inside {"stop_restart", "core_reset", "smp_reset", "reset_min"};
+    forever begin
+      logic [31:0] status;
+      real discarded_after;
+      while (!(withdrawn_checks && u_receiver.repeats != repeats_seen))
+        #(10ns);
+      if (u_receiver.repeats < repeats_seen) begin
+        repeats_seen = u_receiver.repeats;
+        cleared_at = $realtime;
+        continue;
+      end
+      repeats_seen = u_receiver.repeats;
+      discarded_after = discard_after;
+      withdrawn_busy = 1'b1;
+      access_answered(1'b0, STATUS, 32'd0, status);
+      if (cleared_at < discarded_after) begin
+        discards_checked++;
+        if (!status[14])
+          fail($sformatf("STATUS.WITHDRAWN reads 0 at repeated tune %0d of beam %0d, after the discard of its capture",
+                         repeats_seen, u_receiver.tuned_beam));
+      end else
+        discards_unchecked++;
+      clear_withdrawn();
+      withdrawn_busy = 1'b0;
+    end
+  end
+
+  task automatic expect_not_withdrawn(string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[14])
+      fail($sformatf("STATUS.WITHDRAWN reads 1 after %s", what));
+  endtask
+
+  // at the end of a run every discard has been tuned again, and every repeated tune has been
+  // seen and cleared, or there was none
+  task automatic withdrawn_final();
+    if (!armed)
+      return;
+    while (withdrawn_busy || (withdrawn_checks && u_receiver.repeats != repeats_seen))
+      #(200ns);
+    if (withdrawn_checks || u_receiver.repeats == 0)
+      expect_not_withdrawn(withdrawn_checks ? "the last repeated tune and its clear" : "a run with no repeated tune");
+    if (withdrawn_checks)
+      note($sformatf("WITHDRAWN checked at %0d of %0d repeated tunes, the others following a clear that ended too late",
+                     discards_checked, discards_checked + discards_unchecked));
+    if (withdrawn_checks && discards_checked == 0)
+      fail("WITHDRAWN is not checked at any repeated tune");
+  endtask
+
+  // REVISION running and stopped, and WITHDRAWN through a read-modify-write of CTRL and a clear,
+  // with the slots held so that the grant stays open and no other discard can fall in
+  task automatic test_release_registers();
+    logic [31:0] data;
+    logic [31:0] ctrl;
+    bit error;
+    int tunes;
+    int searches;
+    phase = "revision register";
+    try_read(REVISION, data, error);
+    if (error || data != REVISION_VALUE)
+      fail($sformatf("REVISION read ends in %s with %h, expected OKAY with %h", error ? "ERROR" : "OKAY", data,
+                     REVISION_VALUE));
+    write_expect_error(REVISION, ~REVISION_VALUE, "write to REVISION");
+    read_expect(REVISION, REVISION_VALUE, "REVISION after a write");
+
+    phase = "withdrawn after a core stop";
+    u_receiver.slots_held = 1'b1;
+    tunes = u_receiver.tunes_done;
+    searches = board.last_search + 1;
+    write(CTRL, CTRL_ENABLED);
+    wait_tune(tunes);
+    expect_not_withdrawn("a tune with no discard");
+    stop_core_begin();
+    read_expect_error(REVISION, "read of REVISION with the core stopped");
+    read_expect_error(ID, "read of ID with the core stopped");
+    stop_core_end();
+    wait_tune(tunes + 1);
+    read_status(data);
+    if (!data[14])
+      fail($sformatf("STATUS reads %h after the discard of a capture by a core stop", data));
+    read(CTRL, ctrl);
+    if (ctrl != CTRL_ENABLED)
+      fail($sformatf("CTRL reads %h after the discard, expected %h", ctrl, CTRL_ENABLED));
+    write(CTRL, ctrl & ~32'h1);
+    read_expect(CTRL, CTRL_DISABLED, "CTRL after a read-modify-write of ENABLE");
+    read_status(data);
+    if (!data[14])
+      fail($sformatf("STATUS reads %h after a read-modify-write of CTRL", data));
+    write(CTRL, CTRL_DISABLED | CLEAR_WITHDRAWN);
+    read_expect(CTRL, CTRL_DISABLED, "CTRL after a write of CLEAR_WITHDRAWN");
+    expect_not_withdrawn("a write of CLEAR_WITHDRAWN");
+    read_expect(REVISION, REVISION_VALUE, "REVISION after the restart");
+    u_receiver.slots_held = 1'b0;
+    wait_reported(searches + 1);
+  endtask
+
   task automatic finish_run();
+    withdrawn_final();
     $display("%0d transfers, %0d ERROR answers, worst %0d fabric cycles, %0d reports", u_ahb.transfers,
              u_ahb.error_responses, u_ahb.worst_cycles, board.reports);
     if (u_ahb.worst_error_cycles > 0)
@@ -2532,6 +2711,7 @@ module ortler_nbm_tb;
       #(1ns);
     if (test == "ahb_errors") begin
       test_ahb_errors();
+      test_release_registers();
       finish_run();
     end
   end
