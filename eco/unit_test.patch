Release 3.1: the frame synchronizer unit test with header checks that fail, checks ended by a restart, and a check that passes at exactly its bound.

diff --git a/tests/units/frame_sync/vectors.py b/tests/units/frame_sync/vectors.py
index 18b2b78..076f0e9 100644
--- a/tests/units/frame_sync/vectors.py
+++ b/tests/units/frame_sync/vectors.py
@@ -9,7 +9,8 @@ import numpy as np
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
 
 import plframe
-from frame_sync import FLAG_FIELD_LAST, FLAG_HEADER, FLAG_KNOWN, FLAG_REF_SHIFT, FLAG_SOF, SYMBOL_DELAY, FrameSync
+from frame_sync import (CHECK_LAST, FLAG_FIELD_LAST, FLAG_HEADER, FLAG_KNOWN, FLAG_REF_SHIFT, FLAG_SOF,
+                        SYMBOL_DELAY, FrameSync)
 
 RADIUS = 256
 FREQUENCY = 0.0031
@@ -19,6 +20,20 @@ SNR_DB = 12.0
 FIRST = (plframe.SIXTEEN_APSK, 1, 1, 17, 320, 1, 2)
 SECOND = (plframe.QPSK, 1, 0, 200001, 300, 0, 1)
 THIRD = (plframe.EIGHT_PSK, 0, 1, 262141, 340, 2, 3)
+FOURTH = (plframe.QPSK, 1, 0, 5, 320, 0, 1)
+FIFTH = (plframe.QPSK, 1, 1, 9, None, 0, 1)
+
+# The first FIFTH header is sent with four PLS pairs broken, so that its pair sum is about
+# three quarters of a clean one. Its threshold is then set so that the check's bound equals
+# the pair sum's magnitude exactly, which the check must pass.
+BROKEN_PAIRS = (3, 9, 17, 25)
+PROBE_THRESHOLD = 300
+
+# Random symbols at 1.2 times the radius reach the SOF threshold often, so the header check
+# fails many times there, and restarts every RESTART_SPACING slots end some checks early.
+DATA_TAIL = 20000
+DATA_LEVEL = 1.2
+RESTART_SPACING = 157
 
 
 def random_payload(generator, modulation, short):
@@ -52,13 +67,16 @@ def noise_symbols(generator, count):
     return symbols, np.zeros(count, dtype=complex)
 
 
-def build(seed):
+def build(seed, fifth_threshold=PROBE_THRESHOLD):
     """Received symbols, restart pulses, per-slot settings and the reference symbols of the run.
 
     The run locks on FIRST, loses lock in a gap of random symbols, locks again, gets a
     restart in mid-frame, locks once more, and then follows a change to SECOND that is
     written in mid-frame. A second restart under SECOND relocks at the first SOF, and a
-    change to THIRD (8PSK normal frames with pilots) follows without losing lock.
+    change to THIRD (8PSK normal frames with pilots) follows without losing lock. Random symbols
+    at 1.2 times the radius under FOURTH (verify count 0) then start frames whose header check
+    fails, with restarts that end some checks early, and two FOURTH frames lock at the first.
+    FIFTH then locks at a header whose pair sum meets the check's bound exactly.
     """
     generator = np.random.default_rng(seed)
     sent = []
@@ -87,6 +105,18 @@ def build(seed):
     events["change_third"] = base + 3 * second_length + second_length // 2
     third_length = plframe.frame_symbols(*THIRD[:3])
     append(frames(generator, THIRD, 3), range(0, 3 * third_length, third_length))
+    events["change_fourth"] = append(noise_symbols(generator, DATA_TAIL))
+    fourth_length = plframe.frame_symbols(*FOURTH[:3])
+    append(frames(generator, FOURTH, 2), range(0, 2 * fourth_length, fourth_length))
+    append(noise_symbols(generator, 2000))
+    events["change_fifth"] = append(noise_symbols(generator, 1000))
+    fifth_length = plframe.frame_symbols(*FIFTH[:3])
+    fifth_sent, fifth_known = frames(generator, FIFTH, 2)
+    for pair in BROKEN_PAIRS:
+        fifth_sent[plframe.SOF_SYMBOLS + 2 * pair + 1] *= -1
+        fifth_known[plframe.SOF_SYMBOLS + 2 * pair + 1] *= -1
+    events["fifth_frame"] = append((fifth_sent, fifth_known), range(0, 2 * fifth_length, fifth_length))
+    append(noise_symbols(generator, 1000))
     symbols = np.concatenate(sent)
     reference = np.concatenate(known)
 
@@ -98,16 +128,41 @@ def build(seed):
     # so that the clipped input, the saturating quantizer and the saturating negation are used.
     level = np.full(count, float(RADIUS))
     level[gap:gap + 1000] *= 8.2
+    tail = events["change_fourth"]
+    level[tail:tail + DATA_TAIL] *= DATA_LEVEL
     received = (symbols + noise) * rotation * level
     tl_i = np.clip(np.round(received.real), -2048, 2047).astype(int)
     tl_q = np.clip(np.round(received.imag), -2048, 2047).astype(int)
 
+    fifth = FIFTH[:4] + (fifth_threshold,) + FIFTH[5:]
     configs = ([FIRST] * events["change"] + [SECOND] * (events["change_third"] - events["change"])
-               + [THIRD] * (count - events["change_third"]))
+               + [THIRD] * (tail - events["change_third"]) + [FOURTH] * (events["change_fifth"] - tail)
+               + [fifth] * (count - events["change_fifth"]))
     restart = np.zeros(count, dtype=int)
     restart[events["restart_first"]] = 1
     restart[events["restart_second"]] = 1
-    return tl_i, tl_q, restart, configs, reference, rotation, frame_starts
+    restart[tail + 2000:tail + DATA_TAIL - 4000:RESTART_SPACING] = 1
+    return tl_i, tl_q, restart, configs, reference, rotation, frame_starts, events["fifth_frame"]
+
+
+def fifth_threshold(seed):
+    """The threshold whose check bound, threshold + threshold / 8, equals the pair sum magnitude
+    of the first FIFTH header, from a model run with a lower threshold."""
+    tl_i, tl_q, restart, configs, _, _, _, fifth_frame = build(seed)
+    model = FrameSync()
+    magnitude = None
+    for slot, config in enumerate(configs):
+        modulation, short, pilots, code, threshold, verify_count, miss_limit = config
+        if model.checking and model.check_count == CHECK_LAST and slot > fifth_frame:
+            magnitude = model._pair_magnitude()
+            break
+        model.step(tl_i=int(tl_i[slot]), tl_q=int(tl_q[slot]), restart_search=int(restart[slot]),
+                   cfg_modulation=modulation, cfg_short=short, cfg_pilots=pilots, cfg_scrambling=code,
+                   cfg_sof_threshold=threshold, cfg_verify_count=verify_count, cfg_miss_limit=miss_limit)
+    for threshold in range(1, 2048):
+        if threshold + (threshold >> 3) == magnitude:
+            return threshold
+    raise SystemExit(f"vectors: no threshold gives a check bound of {magnitude} at seed {seed}")
 
 
 def run_model(tl_i, tl_q, restart, configs, corrupt=None):
@@ -129,20 +184,34 @@ def check_model(outputs, reference, rotation, frame_starts):
     """Hold the model to the transmitted frames: SOF positions, known-symbol quadrants and descrambling.
 
     A header that starts where no frame was sent is a bridged miss and must carry no known
-    symbol. The inner 16APSK ring is left out of the phase count because noise alone turns
-    many of its symbols by 0.6 rad.
+    symbol, or a found SOF whose header check fails, and then the framing must stop before
+    header symbol 65. The inner 16APSK ring is left out of the phase count because noise alone
+    turns many of its symbols by 0.6 rad.
     """
     starts = set(frame_starts)
     compared = 0
     wrong = 0
     bridged = 0
+    rejected = 0
     header_sent = False
+    unchecked_from = None
     for slot, result in enumerate(outputs):
         flags = result["fs_flags"]
         symbol = slot - SYMBOL_DELAY
         if flags & FLAG_SOF:
             header_sent = symbol in starts
-            bridged += not header_sent
+            unchecked_from = None
+            if not header_sent and flags & FLAG_KNOWN:
+                unchecked_from = symbol
+            else:
+                bridged += not header_sent
+        if unchecked_from is not None:
+            if not flags:
+                rejected += 1
+                unchecked_from = None
+            elif symbol - unchecked_from > 64:
+                raise SystemExit(f"model check: false SOF at symbol {unchecked_from} kept past its header check")
+            continue
         if flags & FLAG_HEADER and not header_sent and flags & (FLAG_KNOWN | FLAG_FIELD_LAST):
             raise SystemExit(f"model check: known symbol in the bridged header at symbol {symbol}")
         if not flags or reference[symbol] == 0:
@@ -165,7 +234,9 @@ def check_model(outputs, reference, rotation, frame_starts):
         raise SystemExit(f"model check: {wrong} of {compared} framed symbols off by more than 0.6 rad")
     if bridged == 0:
         raise SystemExit("model check: no bridged miss in the run")
-    return compared, wrong, bridged
+    if rejected == 0:
+        raise SystemExit("model check: no failed header check in the run")
+    return compared, wrong, bridged, rejected
 
 
 def write(folder, tl_i, tl_q, restart, configs, outputs):
@@ -192,10 +263,12 @@ def main():
     parser.add_argument("--seed", type=int, default=5)
     parser.add_argument("--corrupt", type=int, help="flip one model output bit at this slot")
     arguments = parser.parse_args()
-    tl_i, tl_q, restart, configs, reference, rotation, frame_starts = build(arguments.seed)
+    threshold = fifth_threshold(arguments.seed)
+    tl_i, tl_q, restart, configs, reference, rotation, frame_starts, _ = build(arguments.seed, threshold)
     outputs = run_model(tl_i, tl_q, restart, configs, arguments.corrupt)
-    compared, wrong, bridged = check_model(outputs, reference, rotation, frame_starts)
-    print(f"model check: {compared} framed symbols, {wrong} beyond 0.6 rad, {bridged} bridged headers without known symbols")
+    compared, wrong, bridged, rejected = check_model(outputs, reference, rotation, frame_starts)
+    print(f"model check: {compared} framed symbols, {wrong} beyond 0.6 rad, {bridged} bridged headers without known symbols, "
+          f"{rejected} false SOF headers dropped by their check or a restart")
     write(arguments.folder, tl_i, tl_q, restart, configs, outputs)
 
 
