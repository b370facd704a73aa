Release 3.1: the header check in the frame synchronizer, in the RTL and the reference model, and the resets case's sweep check that lock comes a frame after verify.

diff --git a/model/frame_sync.py b/model/frame_sync.py
index 14a5e4f..b7c6f5e 100644
--- a/model/frame_sync.py
+++ b/model/frame_sync.py
@@ -36,6 +36,10 @@ Y_Q_TAPS = (5, 6, 8, 9, 10, 11, 12, 13, 14, 15)
 SOF_BITS = plframe.sof_bits()
 SOF_QUADRANTS = plframe.sof_quadrants()
 
+# header check: slots in a check, and the sign of each PLS pair product without the pilot bit
+CHECK_LAST = 63
+PLS_PAIRS = 32
+
 
 def correlator_signs():
     """Sign of each differential product m = 1..25 in the correlation sum."""
@@ -49,6 +53,21 @@ def correlator_signs():
 SIGNS = correlator_signs()
 
 
+def pair_negatives():
+    """1 where the product of PLS symbols 2i and 2i+1 enters the pair sum negated.
+
+    The two bits of a pair differ by the pilot bit and by the PLS scrambling, and the product of
+    two header symbols at an odd product index keeps the sign that the correlator gives it. The
+    signs here are those of a header without pilots. With pilots every sign turns, which leaves
+    the magnitude of the sum as it is, so the check needs no setting.
+    """
+    scrambling = [(plframe.PLS_SCRAMBLING >> (63 - k)) & 1 for k in range(64)]
+    return [scrambling[2 * pair] ^ scrambling[2 * pair + 1] for pair in range(PLS_PAIRS)]
+
+
+PAIR_NEGATIVES = pair_negatives()
+
+
 def saturate(value, width):
     high = (1 << (width - 1)) - 1
     low = -(1 << (width - 1))
@@ -92,6 +111,12 @@ class FrameSync:
         self.delay = deque([(0, 0)] * SYMBOL_DELAY, maxlen=SYMBOL_DELAY)
 
         self.state = SEARCH
+        self.checking = False
+        self.lock_target = False
+        self.check_count = 0
+        self.pair = (0, 0)
+        self.pair_pass = False
+        self.check_threshold = 0
         self.tracking = False
         self.holdoff = 0
         self.verified = 0
@@ -132,6 +157,10 @@ class FrameSync:
         a, b = abs(self.sums[0]), abs(self.sums[1])
         return max(a, b) + (min(a, b) >> 1)
 
+    def _pair_magnitude(self):
+        a, b = abs(self.pair[0]), abs(self.pair[1])
+        return max(a, b) + (min(a, b) >> 1)
+
     # scrambling code of the frame
 
     def _load_gold(self, code):
@@ -191,8 +220,10 @@ class FrameSync:
             if sof_field:
                 flags |= SOF_QUADRANTS[self.symbol] << FLAG_REF_SHIFT
 
-        # correlator pipeline
+        # correlator pipeline and header check
         hit = self.metric >= threshold
+        self.pair_pass = self._pair_magnitude() >= self.check_threshold
+        lagged = self.window[-2]
         metric = self._magnitude()
         sums = self._correlate()
         product = self._product(tl_i, tl_q)
@@ -204,24 +235,37 @@ class FrameSync:
 
         # synchronization state
         old_state = self.state
+        old_checking = self.checking
+        old_count = self.check_count
         start = False
         if restart_search:
             self.state = SEARCH
             self.tracking = False
+            self.checking = False
             self.holdoff = RESTART_HOLDOFF
+        elif self.checking:
+            if self.check_count == CHECK_LAST:
+                self.checking = False
+                if not self.pair_pass:
+                    self.state = SEARCH
+                    self.tracking = False
+                elif self.lock_target:
+                    self.state = LOCK
         elif self.state == SEARCH:
             if self.holdoff == 0 and hit:
                 start = True
-                self.state = LOCK if verify_count == 0 else VERIFY
+                self.state = VERIFY
+                self.checking = True
+                self.lock_target = verify_count == 0
             if self.holdoff:
                 self.holdoff -= 1
         elif frame_end:
             if self.state == VERIFY:
                 if hit:
                     start = True
-                    if self.verified + 1 >= verify_count:
-                        self.state = LOCK
-                    else:
+                    self.checking = True
+                    self.lock_target = self.verified + 1 >= verify_count
+                    if not self.lock_target:
                         self.verified += 1
                 else:
                     self.state = SEARCH
@@ -243,17 +287,16 @@ class FrameSync:
             self.missed = 0
 
         # frame counters and scrambling registers
+        # a frame that locks once its check passes is marked locked from its start
         if start:
             self.tracking = True
             self.field = FIELD_HEADER
             self.symbol = 0
             self.slot = 0
-            self.frame_locked = self.state == LOCK
+            self.frame_locked = self.state == LOCK or (self.checking and self.lock_target)
             self.frame_valid = old_state == LOCK and self.state == LOCK
             if self.frame_valid:
                 self.frame_count = (self.frame_count + 1) & 0xFFFF
-            elif self.state == LOCK:
-                self.frame_count = 0
         elif self.tracking:
             if self.field == FIELD_HEADER:
                 if self.symbol == plframe.HEADER_SYMBOLS - 2:
@@ -283,6 +326,19 @@ class FrameSync:
         if not self.tracking:
             self.frame_valid = False
             self.frame_locked = False
+        if old_state != LOCK and self.state == LOCK:
+            self.frame_count = 0
+
+        # check progress and pair sums
+        if start:
+            self.check_count = 0
+            self.check_threshold = threshold + (threshold >> 3)
+            self.pair = (0, 0)
+        elif old_checking:
+            if old_count % 2 == 0:
+                sign = -1 if PAIR_NEGATIVES[old_count // 2] else 1
+                self.pair = (self.pair[0] + sign * lagged[0], self.pair[1] + sign * lagged[1])
+            self.check_count = (old_count + 1) % 64
 
         # registers loaded by the closing edge
         self.metric = metric
diff --git a/model/make_cases.py b/model/make_cases.py
index dd1b4f8..79e3dd0 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -168,7 +168,8 @@ def check_sweep(samples, writes, symbols):
     The settings may land up to LATE_LANDING_SLOT, together or one register at a time, without
     changing the output. With SWEEP_BEFORE added, the SOF is found in slot P; the set of
     SWEEP_SET landing in P or earlier keeps the search going throughout, landing in P + 1 gives
-    verify and then search again, and landing later gives verify and then lock. Returns P.
+    verify and then search again, and landing later gives verify and then lock a frame later,
+    not at the end of the SOF's header check. Returns P.
     """
     late = [(LATE_LANDING_SLOT, address, data) for address, data in writes
             if address in maloja_sync.CCLK_REGISTERS]
@@ -187,9 +188,11 @@ def check_sweep(samples, writes, symbols):
     outcomes = {found - 40: [0], found: [0], found + 1: [0, 1, 0], found + 2: [0, 1, 2]}
     for landing, wanted in outcomes.items():
         changes = [(landing, address, data) for address, data in SWEEP_SET]
-        _, sequence = sync_states(samples, before, changes)
+        states, sequence = sync_states(samples, before, changes)
         if sequence[:len(wanted)] != wanted or (wanted == [0] and len(sequence) > 1):
             raise ValueError("the set landing in slot %d gives states %s" % (landing, sequence))
+        if 2 in wanted and states.index(2) - states.index(1) <= 2 * frame_sync.CHECK_LAST:
+            raise ValueError("the set landing in slot %d locks at the header check" % landing)
     return found
 
 
diff --git a/rtl/frame_sync.sv b/rtl/frame_sync.sv
index 2d7aa03..eb0ec8f 100644
--- a/rtl/frame_sync.sv
+++ b/rtl/frame_sync.sv
@@ -1,7 +1,8 @@
 // Frame synchronizer: finds the DVB-S2 SOF with a differential correlator, goes from search
 // through verify to lock, follows header, slots and pilot blocks with counters, and descrambles
 // every symbol after the header. Symbols are delayed by 30 slots before the output register so
-// that the SOF symbols can be flagged once the correlator has seen the end of the SOF.
+// that the SOF symbols can be flagged once the correlator has seen the end of the SOF. A frame
+// started in search or verify is held in verify until its PLS code passes the header check.
 module frame_sync
   import maloja_pkg::*;
 (
@@ -104,8 +105,10 @@ module frame_sync
   end
 
   // correlator
-  logic [10:0] metric;
-  logic        hit;
+  logic [10:0]       metric;
+  logic              hit;
+  logic signed [5:0] lagged_re;
+  logic signed [5:0] lagged_im;
 
   frame_sync_correlator u_correlator (
     .clk        (clk),
@@ -113,7 +116,9 @@ module frame_sync
     .slot_phase (slot_phase),
     .tl_i       (tl_i),
     .tl_q       (tl_q),
-    .metric     (metric)
+    .metric     (metric),
+    .lagged_re  (lagged_re),
+    .lagged_im  (lagged_im)
   );
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -124,6 +129,46 @@ module frame_sync
     end
   end
 
+  // Header check. In slot k of the check the correlator's next-to-newest product is that of
+  // header symbols 26 + k and 27 + k. For even k these are the two symbols of one PLS pair,
+  // whose bits differ only by the pilot bit and the PLS scrambling, so the sign of their
+  // product is known up to the pilot bit, which turns all 32 signs alike and leaves the
+  // magnitude of their sum unchanged. The check passes when that magnitude reaches the SOF
+  // threshold plus an eighth. The threshold is the one that found the SOF, kept from the frame
+  // start, so that a set applied at that start changes neither the SOF decision nor its check.
+  localparam logic [31:0] PAIR_NEGATIVE = 32'hCA93C1B9;
+  localparam logic [5:0]  CHECK_LAST = 6'd63;
+
+  logic               checking;
+  logic               lock_target;
+  logic [5:0]         check_count;
+  logic signed [11:0] pair_re;
+  logic signed [11:0] pair_im;
+  logic               pair_negative;
+  logic signed [11:0] pair_term_re;
+  logic signed [11:0] pair_term_im;
+  logic [10:0]        pair_abs_re;
+  logic [10:0]        pair_abs_im;
+  logic [11:0]        pair_magnitude;
+  logic [16:0]        check_threshold;
+  logic               pair_pass;
+
+  assign pair_negative = PAIR_NEGATIVE[check_count[5:1]];
+  assign pair_term_re = pair_negative ? -12'(lagged_re) : 12'(lagged_re);
+  assign pair_term_im = pair_negative ? -12'(lagged_im) : 12'(lagged_im);
+
+  assign pair_abs_re = pair_re[11] ? 11'(-pair_re) : pair_re[10:0];
+  assign pair_abs_im = pair_im[11] ? 11'(-pair_im) : pair_im[10:0];
+  assign pair_magnitude = (pair_abs_re > pair_abs_im) ? 12'(pair_abs_re) + 12'(pair_abs_im >> 1)
+                                                      : 12'(pair_abs_im) + 12'(pair_abs_re >> 1);
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pair_pass <= 1'b0;
+    end else if (phase[0]) begin
+      pair_pass <= {5'd0, pair_magnitude} >= check_threshold;
+    end
+  end
+
   // Symbol delay line as a ring of 30 words: the word at the pointer was written 30 slots ago,
   // and is read in phase 0 before it is overwritten at the end of the slot. Only one word
   // loads in a slot, where a shift register would clock all of them. The pointer never
@@ -188,32 +233,51 @@ module frame_sync
   logic        next_tracking;
   logic [3:0]  next_verified;
   logic [3:0]  next_missed;
+  logic        next_checking;
+  logic        next_lock_target;
+  logic        confirmed;
   logic        start;
   logic [3:0]  miss_bound;
 
   assign miss_bound = (miss_limit == 4'd0) ? 4'd1 : miss_limit;
+  assign confirmed = verified + 4'd1 >= verify_count;
 
   always_comb begin
     next_state = state;
     next_tracking = tracking;
     next_verified = verified;
     next_missed = missed;
+    next_checking = checking;
+    next_lock_target = lock_target;
     start = 1'b0;
     if (restart_search) begin
       next_state = SEARCH;
       next_tracking = 1'b0;
+      next_checking = 1'b0;
+    end else if (checking) begin
+      if (check_count == CHECK_LAST) begin
+        next_checking = 1'b0;
+        if (!pair_pass) begin
+          next_state = SEARCH;
+          next_tracking = 1'b0;
+        end else if (lock_target) begin
+          next_state = LOCK;
+        end
+      end
     end else if (state == SEARCH) begin
       if (holdoff == 5'd0 && hit) begin
         start = 1'b1;
-        next_state = (verify_count == 4'd0) ? LOCK : VERIFY;
+        next_state = VERIFY;
+        next_checking = 1'b1;
+        next_lock_target = verify_count == 4'd0;
       end
     end else if (frame_end) begin
       if (state == VERIFY) begin
         if (hit) begin
           start = 1'b1;
-          if (verified + 4'd1 >= verify_count) begin
-            next_state = LOCK;
-          end else begin
+          next_checking = 1'b1;
+          next_lock_target = confirmed;
+          if (!confirmed) begin
             next_verified = verified + 4'd1;
           end
         end else begin
@@ -249,6 +313,8 @@ module frame_sync
   logic [3:0] decided_verified;
   logic [3:0] decided_missed;
   logic       decided_start;
+  logic       decided_checking;
+  logic       decided_lock_target;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -257,12 +323,43 @@ module frame_sync
       decided_verified <= '0;
       decided_missed <= '0;
       decided_start <= 1'b0;
+      decided_checking <= 1'b0;
+      decided_lock_target <= 1'b0;
     end else if (phase[1]) begin
       decided_state <= next_state;
       decided_tracking <= next_tracking;
       decided_verified <= next_verified;
       decided_missed <= next_missed;
       decided_start <= start;
+      decided_checking <= next_checking;
+      decided_lock_target <= next_lock_target;
+    end
+  end
+
+  // check progress and pair sums
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      checking <= 1'b0;
+      lock_target <= 1'b0;
+      check_count <= '0;
+      check_threshold <= '0;
+      pair_re <= '0;
+      pair_im <= '0;
+    end else if (slot_end) begin
+      checking <= decided_checking;
+      lock_target <= decided_lock_target;
+      if (decided_start) begin
+        check_count <= '0;
+        check_threshold <= 17'(threshold) + 17'(threshold[15:3]);
+        pair_re <= '0;
+        pair_im <= '0;
+      end else if (checking) begin
+        check_count <= check_count + 6'd1;
+        if (!check_count[0]) begin
+          pair_re <= pair_re + pair_term_re;
+          pair_im <= pair_im + pair_term_im;
+        end
+      end
     end
   end
 
@@ -290,18 +387,20 @@ module frame_sync
         holdoff <= holdoff - 5'd1;
       end
 
+      // A frame that will lock once its check passes is marked locked from its start, so the
+      // loops take its SOF as they did before the check existed.
       if (decided_start) begin
-        frame_locked <= decided_state == LOCK;
+        frame_locked <= decided_state == LOCK || (decided_checking && decided_lock_target);
         frame_valid <= state == LOCK && decided_state == LOCK;
-        if (state == LOCK && decided_state == LOCK) begin
-          frame_count <= frame_count + 16'd1;
-        end else if (decided_state == LOCK) begin
-          frame_count <= '0;
-        end
       end else if (!decided_tracking) begin
         frame_locked <= 1'b0;
         frame_valid <= 1'b0;
       end
+      if (decided_start && state == LOCK && decided_state == LOCK) begin
+        frame_count <= frame_count + 16'd1;
+      end else if (state != LOCK && decided_state == LOCK) begin
+        frame_count <= '0;
+      end
     end
   end
 
diff --git a/rtl/frame_sync_correlator.sv b/rtl/frame_sync_correlator.sv
index c4266cc..c29beb6 100644
--- a/rtl/frame_sync_correlator.sv
+++ b/rtl/frame_sync_correlator.sv
@@ -1,13 +1,16 @@
 // Differential SOF correlator: one product of consecutive symbols a slot into a 25-deep window,
 // and the signed sum of the window against the SOF's differential pattern in three groups, one
 // group a cycle. The cheap magnitude of the sum is ready four slots after the symbol arrived.
+// The next-to-newest product also goes out to the header check.
 module frame_sync_correlator (
   input  logic               clk,
   input  logic               rst_n,
   input  logic [1:0]         slot_phase,
   input  logic signed [11:0] tl_i,
   input  logic signed [11:0] tl_q,
-  output logic [10:0]        metric
+  output logic [10:0]        metric,
+  output logic signed [5:0]  lagged_re,
+  output logic signed [5:0]  lagged_im
 );
 
   localparam int TERMS = 25;
@@ -118,6 +121,9 @@ module frame_sync_correlator (
     end
   end
 
+  assign lagged_re = window_re[TERMS - 2];
+  assign lagged_im = window_im[TERMS - 2];
+
   // group sums in two halves: products 1 to 9 in phase 0, 10 to 18 in phase 1, 19 to 25 in phase 2
   logic signed [9:0] lower_re;
   logic signed [9:0] lower_im;
