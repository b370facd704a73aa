Release 3.1: the overflow and resets cases again at the generator seeds whose 16APSK data reaches the SOF threshold away from the SOFs (design review V2), made without the screen and required to hold such a slot.

diff --git a/model/make_cases.py b/model/make_cases.py
index 79e3dd0..dbe7841 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -46,7 +46,8 @@ class Case:
                  scrambling=0, verify_count=None, es_n0_db=20.0, frequency_offset=2e-4, phase=0.7,
                  phase_noise=0.001, timing_offset=0.3, clock_offset_ppm=40.0, skip_pilots=False,
                  register_change=False, extra_writes=(), lost_sofs=(), faded_sofs=(), fade=1.0,
-                 sweep=False, left_half_plane=False, search_anywhere=False, seed=1):
+                 sweep=False, left_half_plane=False, search_anywhere=False, false_sofs=False,
+                 seed=1):
         self.name = name
         self.format = FrameFormat(modulation, short, pilots)
         self.frames = frames
@@ -64,6 +65,7 @@ class Case:
         self.sweep = sweep
         self.left_half_plane = left_half_plane
         self.search_anywhere = search_anywhere
+        self.false_sofs = false_sofs
         self.seed = seed
         self.channel = Channel(es_n0_db=es_n0_db, frequency_offset=frequency_offset, phase=phase,
                                phase_noise=phase_noise, timing_offset=timing_offset,
@@ -135,6 +137,13 @@ CASES = [
          frequency_offset=0.1, extra_writes=((FREQ_AVERAGE, 1),), left_half_plane=True, seed=21),
 ]
 
+# The overflow and resets cases again at seeds whose data reaches the threshold away from the SOFs,
+# for searches that run into such a slot
+CASES += [Case("overflow_%d" % seed, APSK16, True, True, frames=6, verify_count=0, scrambling=3,
+               false_sofs=True, seed=seed) for seed in (4, 11, 14, 56)]
+CASES += [Case("resets_%d" % seed, APSK16, True, True, frames=4, tail=3600, verify_count=0,
+               scrambling=11, sweep=True, false_sofs=True, seed=seed) for seed in (17, 20, 21)]
+
 
 def sync_states(samples, writes, changes):
     """Frame synchronizer state in every slot, with each change of state listed once."""
@@ -147,13 +156,18 @@ def sync_states(samples, writes, changes):
     return states, sequence
 
 
-def check_false_sofs(samples, writes, stream):
-    """The correlator reaches the threshold only at the SOFs, so a search that starts anywhere in
-    the stream finds the next SOF. Returns the highest metric away from the SOFs."""
+def metrics_off_sofs(samples, writes, stream):
+    """Correlator metric of every slot that is not an SOF's peak, by slot."""
     with MetricRecorder() as recorder:
         maloja_sync.run(samples, writes)
     peaks = {start + frame_sync.SYMBOL_DELAY for start in stream.frame_starts}
-    others = {slot: metric for slot, metric in enumerate(recorder.metrics) if slot not in peaks}
+    return {slot: metric for slot, metric in enumerate(recorder.metrics) if slot not in peaks}
+
+
+def check_false_sofs(samples, writes, stream):
+    """The correlator reaches the threshold only at the SOFs, so a search that starts anywhere in
+    the stream finds the next SOF. Returns the highest metric away from the SOFs."""
+    others = metrics_off_sofs(samples, writes, stream)
     highest = max(others.values())
     hits = [slot for slot, metric in others.items() if metric >= THRESHOLD]
     if hits:
@@ -162,6 +176,17 @@ def check_false_sofs(samples, writes, stream):
     return highest
 
 
+def find_false_sofs(samples, writes, stream):
+    """Slots away from the SOFs in which the correlator reaches the threshold, with their metric.
+    A case that is meant to hold such a slot and has none fails."""
+    others = metrics_off_sofs(samples, writes, stream)
+    hits = [(slot, metric) for slot, metric in others.items() if metric >= THRESHOLD]
+    if not hits:
+        raise ValueError("the correlator stays below the threshold away from the SOFs, at most %d"
+                         % max(others.values()))
+    return hits
+
+
 def check_sweep(samples, writes, symbols):
     """Facts about the resets case that its testbench run rests on.
 
@@ -276,6 +301,10 @@ def make_case(case, folder):
         note = ", SOF found in slot %d" % found
     if case.search_anywhere:
         note += ", correlator at most %d away from the SOFs" % check_false_sofs(samples, writes, stream)
+    if case.false_sofs:
+        hits = find_false_sofs(samples, writes, stream)
+        note += ", threshold reached away from the SOFs in slot " + ", ".join(
+            "%d (%d)" % hit for hit in hits)
 
     folder.mkdir(parents=True, exist_ok=True)
     write_lines(folder / "samples.hex", sample_words(samples))
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 2b7a6e2..2b8028b 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -126,6 +126,14 @@ Cases
      - 37,320
      - 8,594
      - every fine estimate from the left half plane, saturated
+   * - ``overflow_4``, ``overflow_11``, ``overflow_14``, ``overflow_56``, ``resets_17``,
+       ``resets_20``, ``resets_21``
+     - ``overflow`` and ``resets`` at the generator seed in the name
+     - as ``overflow`` and ``resets``
+     - 50,781 and 41,136
+     - 19,482 and 14,660
+     - data that reaches the threshold away from the SOFs, which the generator requires
+       (design review finding V2)
 
 Es/N0 is given in dB. Every stimulus starts 120 symbols before an SOF, with a timing offset of
 0.3 symbol (0.6 in ``apsk16``), a sample clock 40 ppm fast and phase noise of 0.001 rad per
