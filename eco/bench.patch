--- a/tb/receiver.sv
+++ b/tb/receiver.sv
@@ -13,7 +13,8 @@
   output logic        iq_valid,
   output logic        iq_slot,
   input  longint      core_cycles,
-  input  logic        checking
+  input  logic        checking,
+  output logic        smp_hold
 );
 
   timeunit 1ns;
@@ -54,6 +55,12 @@
   bit clean = 1'b0;
   int awaiting_search = 0;
 
+  // captures that lost rising edges of smp_clk, by search number, and whether the search was
+  // tuned again after the loss
+  int edges_removed [int];
+  int removed_at [int];
+  bit tuned_again [int];
+
   // frame state
   bit in_window = 1'b0;
   int gap_left = 64;
@@ -85,6 +92,9 @@
     repeats = 0;
     clean_capture.delete();
     awaiting = 1'b0;
+    edges_removed.delete();
+    removed_at.delete();
+    tuned_again.delete();
   endfunction
 
   initial begin
@@ -93,6 +103,7 @@
     iq_q = '0;
     iq_valid = 1'b0;
     iq_slot = 1'b0;
+    smp_hold = 1'b0;
   end
 
   // four-phase answer to the tune request
@@ -139,6 +150,8 @@
       window_after_tune = window_serial;
       tunes_done++;
       clean_capture.delete(tuned_search);
+      if (edges_removed.exists(tuned_search))
+        tuned_again[tuned_search] = 1'b1;
       awaiting = 1'b1;
       awaiting_search = tuned_search;
       clean = 1'b1;
@@ -181,6 +194,23 @@
     end
   end
 
+  // smp_clk held low for exactly COUNT rising edges, from the edge that would take the value
+  // just driven. The frame goes on, so the samples of those edges are lost.
+  task automatic remove_edges(int count);
+    int removed;
+    edges_removed[window_search] = count;
+    removed_at[window_search] = driven_index;
+    tuned_again[window_search] = 1'b0;
+    smp_hold = 1'b1;
+    removed = 0;
+    while (removed < count) begin
+      @(posedge smp_time);
+      if (!smp_gate)
+        removed++;
+    end
+    smp_hold = 1'b0;
+  endtask
+
   // the frame runs on its own time, so a stop of smp_clk drops the samples of its length
   always @(posedge smp_time) begin
     if (last_driven) begin
--- a/tb/ortler_nbm_tb.sv
+++ b/tb/ortler_nbm_tb.sv
@@ -35,6 +35,7 @@
   logic core_clk = 1'b0;
   logic smp_time = 1'b0;
   logic smp_gate = 1'b1;
+  logic smp_hold;
   logic smp_clk;
   logic fab_clk = 1'b0;
   logic scan_clk = 1'b0;
@@ -160,7 +161,8 @@
     .iq_valid    (iq_valid),
     .iq_slot     (iq_slot),
     .core_cycles (core_cycles),
-    .checking    (checking)
+    .checking    (checking),
+    .smp_hold    (smp_hold)
   );
 
   neighbor u_neighbor (
@@ -190,7 +192,7 @@
     forever begin
       #(smp_period * (1.0 - smp_high)) smp_time = 1'b1;
       #(smp_period * smp_high) smp_time = 1'b0;
-      smp_gate = smp_run;
+      smp_gate = smp_run && !smp_hold;
     end
   end
 
@@ -227,14 +229,43 @@
   // must also come from a capture that no stop or sample reset interrupted
   bit contiguous_only = 1'b0;
 
+  // searches whose capture lost rising edges of smp_clk must be tuned again and report once
+  bit edge_loss_taken [int];
+
+  function automatic string edges_text(int edges);
+    return edges == 1 ? "1 rising edge" : $sformatf("%0d rising edges", edges);
+  endfunction
+
+  function automatic string edge_loss_case(int search);
+    return $sformatf("edge loss of search %0d (beam %0d, %s of smp_clk removed at sample %0d)", search,
+                     board.beam_of[search], edges_text(u_receiver.edges_removed[search]),
+                     u_receiver.removed_at[search]);
+  endfunction
+
   always @(u_neighbor.report_taken) begin
     while (u_neighbor.taken.size() > 0) begin
       logic [63:0] word;
       longint taken_core;
       int beam;
+      int search;
       word = u_neighbor.taken.pop_front();
       taken_core = u_neighbor.taken_core.pop_front();
       beam = int'(word[47:42]);
+      search = int'(word[63:48]);
+      foreach (u_receiver.edges_removed[lost])
+        if (lost < search && !edge_loss_taken.exists(lost)) begin
+          fail({edge_loss_case(lost), $sformatf(": no report before that of search %0d", search)});
+          edge_loss_taken[lost] = 1'b1;
+        end
+      if (u_receiver.edges_removed.exists(search)) begin
+        logic [63:0] expected;
+        edge_loss_taken[search] = 1'b1;
+        expected = expected_fields(search, board.beam_of[search]);
+        if (!u_receiver.tuned_again[search])
+          fail({edge_loss_case(search), $sformatf(": reported as %h without a new tune", word)});
+        if (beam != board.beam_of[search] || word[41:28] != expected[41:28] || word[21:0] != expected[21:0])
+          fail({edge_loss_case(search), $sformatf(": reports %h, expected fields of %h", word, expected)});
+      end
       if (contiguous_only && !(u_receiver.clean_capture.exists(int'(word[63:48]))
                                && u_receiver.clean_capture[int'(word[63:48])]))
         fail($sformatf("search %0d of beam %0d is reported, but the capture after its last tune was not contiguous",
@@ -948,6 +979,7 @@
     int beams [$];
     int used [$];
     int orders [6][3];
+    real deadline;
     beams = '{13, 8, 0, 9, 14, 15, 11, 10};
     orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
     foreach (beams[index])
@@ -1068,13 +1100,41 @@
         end
       endcase
     end
+
+    // smp_clk held low for one, two and three rising edges, at a random sample and in the first
+    // and the last eight samples, with the single edge twice in each place. A single lost edge
+    // leaves the heartbeat quiet for about 8.3 core cycles, which the watchdog must still see.
+    for (int episode = 0; episode < 12; episode++) begin
+      int edges;
+      int place;
+      int at;
+      int searches;
+      edges = episode % 4 < 2 ? 1 : episode % 4;
+      place = episode / 4;
+      at = place == 0 ? $urandom_range(1015, 8) : place == 1 ? $urandom_range(7, 0) : $urandom_range(1023, 1016);
+      phase = $sformatf("edge loss of %s at sample %0d", edges_text(edges), at);
+      searches = u_receiver.searches;
+      queue_beams('{used[(21 + episode) % used.size()]});
+      wait_search(searches);
+      wait_sample(at);
+      u_receiver.remove_edges(edges);
+    end
+
+    phase = "edge loss reports";
+    wait_pushed();
+    deadline = $realtime + 300000.0;
+    while (board.last_search < board.beam_of.size() - 1 && $realtime < deadline)
+      #(200ns);
+    foreach (u_receiver.edges_removed[lost])
+      if (!edge_loss_taken.exists(lost))
+        fail({edge_loss_case(lost), ": never reported"});
     contiguous_only = 1'b0;
 
     phase = "stop_restart drain";
     wait_pushed();
     wait_reported(board.beam_of.size());
-    if (u_receiver.repeats < 21)
-      fail($sformatf("%0d repeated tunes after 21 interrupted captures", u_receiver.repeats));
+    if (u_receiver.repeats < 33)
+      fail($sformatf("%0d repeated tunes after 33 interrupted captures", u_receiver.repeats));
     note($sformatf("%0d tunes, %0d of them repeated", u_receiver.tunes, u_receiver.repeats));
     poll_status = 1'b0;
     final_checks(0);
