Release 3.1: the overflow and soft reset runs can place their break at a sample of the case, have the front end offer the case's first samples again without a reset, trace the search to its lock and repeat on further cases after a chip reset.

diff --git a/tb/maloja_sync_tb.sv b/tb/maloja_sync_tb.sv
index 267321e..07e6bc1 100644
--- a/tb/maloja_sync_tb.sv
+++ b/tb/maloja_sync_tb.sv
@@ -200,6 +200,15 @@ module maloja_sync_tb;
   int errors = 0;
   realtime watchdog_limit = 5.0e6;
 
+  // A break placed at a sample of the case (+break_sample), and the case's first samples offered
+  // again after its last one (+repeat_samples), let a search run into a given slot of the stream.
+  int break_sample = -1;
+  int repeat_samples = 0;
+  bit repeat_pending = 0;
+
+  // more cases for the overflow and soft reset runs, as case:break_sample:repeat_samples
+  string then_cases = "";
+
   // case data
   logic [21:0] expected [MAX_SYMBOLS];
   logic [21:0] reference [MAX_SYMBOLS];
@@ -219,6 +228,7 @@ module maloja_sync_tb;
   int event_limit [8];
   int whole_frames_needed = 1;
   int check_end = -1;
+  int output_base = 0;
   int replay_start = -1;
   bit output_checked = 0;
 
@@ -433,7 +443,7 @@ module maloja_sync_tb;
   task automatic wait_end();
     int last_count;
     int quiet;
-    while (!source.done())
+    while (!source.done() || repeat_pending)
       @(posedge sclk);
     last_count = -1;
     quiet = 0;
@@ -649,9 +659,14 @@ module maloja_sync_tb;
       if (length < frame_length && next < last) begin
         if (!break_within(position, next) && whole > 0)
           fail($sformatf("frame of %0d symbols at output symbol %0d, with no break in it", length, position));
-        previous_start = -1;
-        position = next;
-        continue;
+
+        // The end of the case cuts the frames that a placed break's search finds last, and
+        // they are checked as well.
+        if (break_sample < 0) begin
+          previous_start = -1;
+          position = next;
+          continue;
+        end
       end
       if (length > frame_length)
         fail($sformatf("frame of %0d symbols at output symbol %0d", length, position));
@@ -704,7 +719,7 @@ module maloja_sync_tb;
 
   task automatic check_output();
     int last = check_end >= 0 ? check_end : sink.count;
-    int position = 0;
+    int position = output_base;
     int expected_position = 0;
     int matched;
     int next_event = 0;
@@ -787,6 +802,47 @@ module maloja_sync_tb;
     end
   endtask
 
+  task automatic wait_break_sample();
+    while (source.index < break_sample)
+      @(posedge sclk);
+    $display("break at sample %0d, output symbol %0d", source.index, sink.count);
+  endtask
+
+  // The repeated samples follow the last one without a reset, so a lock taken near the end of the
+  // case carries on into them.
+  task automatic offer_case_again();
+    repeat_pending = 1;
+    while (!source.done())
+      @(posedge sclk);
+    source.count = repeat_samples < sample_count ? repeat_samples : sample_count;
+    source.index = 0;
+    repeat_pending = 0;
+    mark_event();
+    watchdog_limit = $realtime + real'(source.count) * sclk_period * real'(source.period)
+                     / real'(source.on_count) * 1.5 + 400000.0;
+    $display("first %0d samples offered again from output symbol %0d", source.count, sink.count);
+  endtask
+
+  // frame synchronizer states after a placed break, up to the first lock
+  task automatic trace_search();
+    logic [31:0] value;
+    logic [1:0] state;
+
+    // After an overflow the lock from before it shows until the core runs its next slot, which
+    // waits for room at the output.
+    do
+      apb.read(STATUS, value);
+    while (value[1:0] == 2'd2 && !(source.done() && !repeat_pending));
+    state = 2'd3;
+    while (state != 2'd2 && !(source.done() && !repeat_pending)) begin
+      apb.read(STATUS, value);
+      if (value[1:0] != state) begin
+        state = value[1:0];
+        $display("sync state %0d at sample %0d", state, source.index);
+      end
+    end
+  endtask
+
   // ------------------------------------------------------------------------------------------
   // register checks
 
@@ -1102,22 +1158,30 @@ module maloja_sync_tb;
     write_case_config();
     wait_config_landed("case configuration");
     start_traffic(8, 9, 1, 100);
-    wait_symbols(random_range(200, 600), 2.0e6);
+    if (repeat_samples > 0)
+      fork
+        offer_case_again();
+      join_none
+    if (break_sample >= 0) begin
+      wait_break_sample();
+    end else begin
+      wait_symbols(random_range(200, 600), 2.0e6);
 
-    // a pause within the budget is absorbed: 400 symbols at 40 Mbaud
-    sink.hold_low = 1;
-    #(10000.0);
-    sink.hold_low = 0;
-    apb.read(STICKY, value);
-    expect_value("STICKY after a 10 us pause at 40 Mbaud", value, 32'h0);
-    wait_symbols(sink.count + random_range(500, 1500), 2.0e6);
-
-    // The pause starts where the port is 2,500 to 3,600 symbols into a frame. The core is about
-    // 1,800 symbols ahead of the port (pilot buffer and output FIFO), so the overflow cuts the
-    // next frame within its first pilot period, while the pilot buffer still holds its start.
-    position = random_range(2500, 3600);
-    while (frame_position() != position)
-      @(posedge dclk);
+      // a pause within the budget is absorbed: 400 symbols at 40 Mbaud
+      sink.hold_low = 1;
+      #(10000.0);
+      sink.hold_low = 0;
+      apb.read(STICKY, value);
+      expect_value("STICKY after a 10 us pause at 40 Mbaud", value, 32'h0);
+      wait_symbols(sink.count + random_range(500, 1500), 2.0e6);
+
+      // The pause starts where the port is 2,500 to 3,600 symbols into a frame. The core is about
+      // 1,800 symbols ahead of the port (pilot buffer and output FIFO), so the overflow cuts the
+      // next frame within its first pilot period, while the pilot buffer still holds its start.
+      position = random_range(2500, 3600);
+      while (frame_position() != position)
+        @(posedge dclk);
+    end
     check_mode = CHECK_DECISIONS;
     sink.hold_low = 1;
     @(posedge dclk);
@@ -1128,6 +1192,8 @@ module maloja_sync_tb;
     pause = random_range(0, 40);
     pclk_wait(pause);
     sink.hold_low = 0;
+    if (break_sample >= 0)
+      trace_search();
     poll(STATUS, 32'h3, 32'h2, 20000, "relock after the overflow", value);
     apb.read(STICKY, value);
     expect_value("STICKY after the overflow", value, 32'h1);
@@ -1259,15 +1325,25 @@ module maloja_sync_tb;
     wait_config_landed("case configuration");
     start_traffic(8, 9, 1, domain == DCLK_DOMAIN ? 90 : 100);
     check_mode = domain == DCLK_DOMAIN ? CHECK_RESUME_AT_SOF : CHECK_DECISIONS;
+    if (repeat_samples > 0)
+      fork
+        offer_case_again();
+      join_none
 
-    symbols = random_range(200, 1500);
-    wait_symbols(symbols, 2.0e6);
-    #(real'(random_range(0, 20000)) / 1000.0);
+    if (break_sample >= 0) begin
+      wait_break_sample();
+    end else begin
+      symbols = random_range(200, 1500);
+      wait_symbols(symbols, 2.0e6);
+      #(real'(random_range(0, 20000)) / 1000.0);
+    end
     mark_event();
     withdraw_allowed = domain != SCLK_DOMAIN;
     soft_reset(domain, random_range(0, 30));
     repeat (8) @(posedge dclk);
     withdraw_allowed = 0;
+    if (break_sample >= 0)
+      trace_search();
 
     // a second DCLK reset while the decoder holds sym_ready low, then a long one
     if (domain == DCLK_DOMAIN) begin
@@ -1285,13 +1361,19 @@ module maloja_sync_tb;
       long_dclk_reset();
     end
 
-    // near the end of the case one more break, after which the case is played again
-    if (domain != DCLK_DOMAIN) begin
+    // Near the end of the case one more break, after which the case is played again. After a
+    // placed break it comes once the case has run out, since a frame found late in the case
+    // leaves the port only then.
+    if (domain != DCLK_DOMAIN && repeat_samples == 0) begin
       frames_seen = sink.sof_count;
-      while (source.index < sample_count - random_range(2000, 6000))
-        @(posedge sclk);
-      if (sink.sof_count < frames_seen + 2)
-        fail("fewer than two frames after the first soft reset");
+      if (break_sample >= 0) begin
+        wait_end();
+      end else begin
+        while (source.index < sample_count - random_range(2000, 6000))
+          @(posedge sclk);
+        if (sink.sof_count < frames_seen + 2)
+          fail("fewer than two frames after the first soft reset");
+      end
       whole_frames_needed = 2;
       if (domain == SCLK_DOMAIN)
         flush_across_cclk_stop();
@@ -1631,6 +1713,75 @@ module maloja_sync_tb;
     wait_end();
   endtask
 
+  // ------------------------------------------------------------------------------------------
+  // more cases for the overflow and soft reset runs (+then), each with its break placed
+
+  // The run's own task on one case after a chip reset, checked from the reset on
+  task automatic run_placed_case(input string entry);
+    logic [31:0] value;
+    string field;
+    int colon [2];
+    int found = 0;
+
+    for (int n = 0; n < entry.len() && found < 2; n++)
+      if (entry[n] == ":") begin
+        colon[found] = n;
+        found++;
+      end
+    if (found < 2) begin
+      fail($sformatf("+then entry %s is not case:break_sample:repeat_samples", entry));
+      return;
+    end
+
+    chip_reset();
+    repeat (2) @(posedge pclk);
+    apb.last_done = $realtime;
+    apb.read(ID, value);
+    expect_value("ID in the first cycle after the chip reset", value, ID_VALUE);
+    check_idle_outputs("after the chip reset between cases");
+    monitor_armed = 1'b1;
+
+    case_name = entry.substr(0, colon[0] - 1);
+    field = entry.substr(colon[0] + 1, colon[1] - 1);
+    break_sample = field.atoi();
+    field = entry.substr(colon[1] + 1, entry.len() - 1);
+    repeat_samples = field.atoi();
+    output_base = sink.count;
+    event_count = 0;
+    whole_frames_needed = 1;
+    check_end = -1;
+    output_checked = 0;
+    reference_count = 0;
+    frame_length = 0;
+    data_point_count = 0;
+    known_point_count = 0;
+    check_mode = test_name == "overflow" ? CHECK_EXACT : CHECK_DECISIONS;
+    load_case();
+
+    if (test_name == "overflow")
+      run_overflow();
+    else
+      run_soft_reset(test_name == "soft_reset_sclk" ? SCLK_DOMAIN : CCLK_DOMAIN);
+    check_output();
+    if (test_name != "overflow") begin
+      apb.read(STICKY, value);
+      expect_value("STICKY at the end", value, 32'h0);
+    end
+  endtask
+
+  task automatic run_placed_cases();
+    int start = 0;
+    if (test_name != "overflow" && test_name != "soft_reset_sclk" && test_name != "soft_reset_cclk") begin
+      fail("+then is for the overflow and soft reset runs");
+      return;
+    end
+    for (int n = 0; n <= then_cases.len(); n++)
+      if (n == then_cases.len() || then_cases[n] == ",") begin
+        run_placed_case(then_cases.substr(start, n - 1));
+        start = n + 1;
+      end
+  endtask
+
   // ------------------------------------------------------------------------------------------
   // resets in mid-traffic, and a set of settings swept over the slot in which an SOF is found
 
@@ -2023,6 +2174,12 @@ module maloja_sync_tb;
       ;
     if ($value$plusargs("cases=%s", case_root))
       ;
+    if ($value$plusargs("break_sample=%d", value))
+      break_sample = value;
+    if ($value$plusargs("repeat_samples=%d", value))
+      repeat_samples = value;
+    if ($value$plusargs("then=%s", then_cases))
+      ;
 
     // SCLK at exactly 1.5 CCLK periods makes 45 Mbaud one symbol per three core cycles
     if (test_name == "workload")
@@ -2099,6 +2256,8 @@ module maloja_sync_tb;
         apb.read(STICKY, word);
         expect_value("STICKY at the end", word, 32'h0);
       end
+      if (then_cases != "")
+        run_placed_cases();
     end
 
     errors += apb.errors + monitor.errors + hold_check.errors;
