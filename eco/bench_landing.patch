Release 3.1: the resets run's landing sweep reads the sync state for 100 slots after it leaves search, since a mixed landing now locks at the end of the header check.

diff --git a/tb/maloja_sync_tb.sv b/tb/maloja_sync_tb.sv
index 9c73412..267321e 100644
--- a/tb/maloja_sync_tb.sv
+++ b/tb/maloja_sync_tb.sv
@@ -1720,6 +1720,7 @@ module maloja_sync_tb;
     logic [31:0] value;
     realtime stop_edge;
     realtime start;
+    realtime settled;
     real fraction;
 
     chip_reset_in_traffic(0);
@@ -1775,14 +1776,22 @@ module maloja_sync_tb;
     #(stop_edge + 27.5 * pclk_period - $realtime);
     apb.write(CLOCK_STOP, 32'h0);
 
+    // A lock at the SOF slot is declared once the header check passes, 64 slots later, so the
+    // state is read on for 100 slots after it first leaves search and the highest is kept.
     state = 2'd0;
     seen_after = -1.0;
+    settled = 0.0;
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
+        if ($realtime >= settled)
+          break;
       end
     end
 
@@ -1793,8 +1802,9 @@ module maloja_sync_tb;
   // The set of writes.hex makes lock impossible (threshold 65,535) and skips the verify state. It
   // lands whole at the end of a slot, so the slot in which the SOF is found runs on the old set
   // (verify) or on the new one (search goes on), and never with the old threshold and the new
-  // verify count, which would lock at once. A bisection finds the stop offset at which the set's
-  // landing moves past that slot, and the two offsets after it are tried as well.
+  // verify count, which would lock once the SOF's header check passed. A bisection finds the
+  // stop offset at which the set's landing moves past that slot, and the two offsets after it
+  // are tried as well.
   task automatic run_landing_sweep();
     logic [1:0] state;
     realtime seen;
@@ -1811,7 +1821,7 @@ module maloja_sync_tb;
       fail($sformatf("sync state %0d in the sweep's search without the set, not verify", state));
       return;
     end
-    horizon = seen + 300.0 * cclk_period;
+    horizon = seen + 600.0 * cclk_period;
     high = int'($floor(seen / cclk_period));
     low = 0;
     landing_probe(low, 1, horizon, state, seen);
