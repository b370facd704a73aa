Release 3.1: the resets run's landing sweep reads the sync state for 100 slots after it leaves search, since a mixed landing now locks at the end of the header check, and fails where the state goes back to search within them, since that is a header check on a threshold other than the SOF's.

diff --git a/tb/maloja_sync_tb.sv b/tb/maloja_sync_tb.sv
index 9c73412..6ffbd25 100644
--- a/tb/maloja_sync_tb.sv
+++ b/tb/maloja_sync_tb.sv
@@ -1716,10 +1716,12 @@ module maloja_sync_tb;
   // other than search that STATUS shows within the horizon, and when, from the first sample.
   // CCLK is stopped again at the end, so that the next chip reset meets a closed gate.
   task automatic landing_probe(input int offset, input bit with_set, input realtime horizon,
-                               output logic [1:0] state, output realtime seen_after);
+                               output logic [1:0] state, output realtime seen_after,
+                               output bit returned);
     logic [31:0] value;
     realtime stop_edge;
     realtime start;
+    realtime settled;
     real fraction;
 
     chip_reset_in_traffic(0);
@@ -1775,15 +1777,28 @@ module maloja_sync_tb;
     #(stop_edge + 27.5 * pclk_period - $realtime);
     apb.write(CLOCK_STOP, 32'h0);
 
+    // A lock at the SOF slot is declared once the header check passes, 64 slots later, so the
+    // state is read on for 100 slots after it first leaves search and the highest is kept.
+    // returned marks a state that went back to search within those slots, which only a header
+    // check that fails does: the SOF's threshold and its check's differed.
     state = 2'd0;
     seen_after = -1.0;
+    settled = 0.0;
+    returned = 1'b0;
     while ($realtime - start < horizon) begin
       apb.read(STATUS, value);
       if (value[1:0] != 2'd0) begin
-        state = value[1:0];
-        seen_after = $realtime - start;
-        break;
+        if (seen_after < 0.0) begin
+          seen_after = $realtime - start;
+          settled = $realtime + 300.0 * cclk_period;
+        end
+        if (value[1:0] > state)
+          state = value[1:0];
+      end else if (seen_after >= 0.0) begin
+        returned = 1'b1;
       end
+      if (seen_after >= 0.0 && $realtime >= settled)
+        break;
     end
 
     apb.write(CLOCK_STOP, 32'h2);
@@ -1793,10 +1808,13 @@ module maloja_sync_tb;
   // The set of writes.hex makes lock impossible (threshold 65,535) and skips the verify state. It
   // lands whole at the end of a slot, so the slot in which the SOF is found runs on the old set
   // (verify) or on the new one (search goes on), and never with the old threshold and the new
-  // verify count, which would lock at once. A bisection finds the stop offset at which the set's
-  // landing moves past that slot, and the two offsets after it are tried as well.
+  // verify count, which would lock once the SOF's header check passed, or with the old threshold
+  // and a check on the new one, which fails and goes back to search within the check. A
+  // bisection finds the stop offset at which the set's landing moves past that slot, and the two
+  // offsets after it are tried as well.
   task automatic run_landing_sweep();
     logic [1:0] state;
+    bit returned;
     realtime seen;
     realtime horizon;
     int low;
@@ -1804,28 +1822,35 @@ module maloja_sync_tb;
     int middle;
     int probes;
     string mixed = "the SOF slot ran on the old threshold and the new verify count";
+    string checked = "the SOF was found on the old threshold and checked on the new one";
 
-    landing_probe(0, 0, 20000.0, state, seen);
+    landing_probe(0, 0, 20000.0, state, seen, returned);
     sweep_reset_at = last_chip_reset_at;
     if (state != 2'd1) begin
       fail($sformatf("sync state %0d in the sweep's search without the set, not verify", state));
       return;
     end
-    horizon = seen + 300.0 * cclk_period;
+    if (returned)
+      fail("search again within the header check in the sweep's search without the set");
+    horizon = seen + 600.0 * cclk_period;
     high = int'($floor(seen / cclk_period));
     low = 0;
-    landing_probe(low, 1, horizon, state, seen);
+    landing_probe(low, 1, horizon, state, seen, returned);
     if (state != 2'd0)
       fail($sformatf("sync state %0d after the set landed before the first sample", state));
-    landing_probe(high, 1, horizon, state, seen);
+    landing_probe(high, 1, horizon, state, seen, returned);
     if (state != 2'd1)
       fail($sformatf("sync state %0d after the set landed past the SOF, not verify", state));
+    if (returned)
+      fail($sformatf("search again within the header check after the set landed past the SOF: %s", checked));
     probes = 3;
 
     while (high - low > 1) begin
       middle = (low + high) / 2;
-      landing_probe(middle, 1, horizon, state, seen);
+      landing_probe(middle, 1, horizon, state, seen, returned);
       probes++;
+      if (returned)
+        fail($sformatf("search again within the header check with the stop at offset %0d: %s", middle, checked));
       if (state == 2'd0) begin
         low = middle;
       end else begin
@@ -1835,10 +1860,12 @@ module maloja_sync_tb;
       end
     end
     for (int n = 1; n <= 2; n++) begin
-      landing_probe(high + n, 1, horizon, state, seen);
+      landing_probe(high + n, 1, horizon, state, seen, returned);
       probes++;
       if (state > 2'd1)
         fail($sformatf("sync state %0d with the stop at offset %0d: %s", state, high + n, mixed));
+      if (returned)
+        fail($sformatf("search again within the header check with the stop at offset %0d: %s", high + n, checked));
     end
     $display("landing sweep: %0d searches, the set lands before the SOF slot up to stop offset %0d, after it from %0d",
              probes, low, high);
