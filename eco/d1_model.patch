diff -ruN a/model/hhd_model.py b/model/hhd_model.py
--- a/model/hhd_model.py
+++ b/model/hhd_model.py
@@ -23,6 +23,13 @@
 PAIR_CYCLES = 2
 CROSSING_SPACING = 4        # new crossings of one slice must be this many cycles apart
 
+# RECORD PORT
+OWED_LIMIT = 15
+REPORT_DELAY = 6            # boundary edge at the ports to the reporter's cycle T
+DEADLINE_LEAD = CLEAR_LEAD + 2  # deadline before T + L
+NO_JOIN = 17                # a walk that starts this close to its deadline reports no pair
+LEAVE_CYCLES = 2
+
 # RECORD FLAGS
 FLAG_LAST = 0x10
 FLAG_EMPTY = 0x08
@@ -416,6 +423,50 @@
         return self.records
 
 
+# STALLS OF THE RECORD PORT
+def stall_finals(length, held, release, walk_cycles):
+    """Final records of the windows after `held`, whose final record the engine takes at
+    counted cycle `release` after a stall, at a constant window length. Returns a list of
+    (window, outcome) up to the first window walked in full, and the windows lost
+    without a record. An outcome is "owed", "cut" or "walked"."""
+    finals = []
+    skipped = []
+    owed = 0
+    next_leave = release
+    window = held
+    while True:
+        window += 1
+        start_of_walk = (window + 1) * length + REPORT_DELAY
+        ready = start_of_walk + DRAIN
+        deadline = start_of_walk + length - DEADLINE_LEAD
+        leaving = False
+        if release <= deadline:
+            while owed > 0 and next_leave < deadline:
+                owed -= 1
+                next_leave += LEAVE_CYCLES
+            if owed == 0:
+                start = max(ready, next_leave)
+                if start + walk_cycles <= deadline:
+                    finals.append((window, "walked"))
+                    return finals, skipped
+                if start >= deadline - NO_JOIN and start < deadline:
+                    finals.append((window, "cut"))
+                    continue
+                if start < deadline:
+                    raise ValueError("window %d: walk starts %d cycles before its deadline" % (window, deadline - start))
+            leaving = owed > 0 and next_leave == deadline
+
+        # A loss at the limit is owed only when an owed record leaves in the same cycle.
+        if owed < OWED_LIMIT or leaving:
+            finals.append((window, "owed"))
+            owed += 1
+        else:
+            skipped.append(window)
+        if leaving:
+            owed -= 1
+            next_leave += LEAVE_CYCLES
+
+
 # FILES
 class Stimulus:
     def __init__(self):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -311,6 +311,13 @@
         self.assertEqual(run.windows[2].config.seeds[0], (SEED0 & ~hm.MASK32) | 0x12345678)
         self.assertEqual([r.flags & hm.FLAG_EMPTY for r in records], [hm.FLAG_EMPTY, 0, 0, hm.FLAG_EMPTY])
 
+    def test_seed_row_two_ignored(self):
+        config = hm.Config(4096, [SEED0, SEED1], thresholds_with(1000))
+        config.write(0x020, 0x1234)
+        config.write(0x024, 0x5678)
+        self.assertEqual((config.window_length, config.seeds, config.thresholds),
+                         (4096, [SEED0, SEED1], thresholds_with(1000)))
+
     def test_walk_uses_own_window_seeds(self):
         src, dst = address("10.0.0.1"), address("20.0.0.1")
         changed = model(thresholds_with(NEVER, t0=1000))
@@ -325,6 +332,55 @@
         self.assertNotEqual(changed.windows[1].config.seeds, steady.windows[1].config.seeds)
 
 
+class RecordPortTest(unittest.TestCase):
+    L = 4096
+
+    def deadline(self, window):
+        return (window + 2) * self.L + hm.REPORT_DELAY - hm.DEADLINE_LEAD
+
+    def outcomes(self, finals):
+        return [outcome for _, outcome in finals]
+
+    def test_loss_at_limit_with_record_leaving(self):
+        release = self.deadline(17)
+        finals, skipped = hm.stall_finals(self.L, 0, release, 1200)
+        self.assertEqual(skipped, [16])
+        self.assertEqual(self.outcomes(finals), ["owed"] * 16 + ["walked"])
+        self.assertEqual([window for window, _ in finals], list(range(1, 16)) + [17, 18])
+
+    def test_loss_at_limit_one_cycle_apart(self):
+        finals, skipped = hm.stall_finals(self.L, 0, self.deadline(17) + 1, 1200)
+        self.assertEqual(skipped, [16, 17])
+        self.assertEqual(self.outcomes(finals), ["owed"] * 15 + ["walked"])
+        finals, skipped = hm.stall_finals(self.L, 0, self.deadline(17) - 1, 1200)
+        self.assertEqual(skipped, [16])
+        self.assertEqual(self.outcomes(finals), ["owed"] * 16 + ["walked"])
+
+    def test_drain_past_deadline(self):
+        # Fifteen owed records take 30 cycles, so a release 20 cycles before the waiting walk's
+        # deadline loses that window as well.
+        finals, skipped = hm.stall_finals(self.L, 0, self.deadline(16) - 20, 1200)
+        self.assertEqual(skipped, [])
+        self.assertEqual(self.outcomes(finals), ["owed"] * 16 + ["walked"])
+
+    def test_early_release(self):
+        finals, skipped = hm.stall_finals(self.L, 0, 3 * self.L + 40, 1200)
+        self.assertEqual(finals, [(1, "owed"), (2, "walked")])
+        finals, skipped = hm.stall_finals(self.L, 0, 2 * self.L + 10, 1200)
+        self.assertEqual(finals, [(1, "walked")])
+
+    def test_walk_cut_before_first_answer(self):
+        finals, skipped = hm.stall_finals(self.L, 3, self.deadline(5) - 8, 1200)
+        self.assertEqual(finals, [(4, "owed"), (5, "cut"), (6, "walked")])
+        with self.assertRaises(ValueError):
+            hm.stall_finals(self.L, 3, self.deadline(5) - 300, 1200)
+
+    def test_long_stall_stays_at_limit(self):
+        finals, skipped = hm.stall_finals(self.L, 0, 60 * self.L, 1200)
+        self.assertEqual(self.outcomes(finals), ["owed"] * hm.OWED_LIMIT + ["walked"])
+        self.assertEqual(len(finals) - 1 + len(skipped), 58)
+
+
 class CaseFileTest(unittest.TestCase):
     def test_committed_cases_reproduce(self):
         stims = sorted(glob.glob(os.path.join(CASES, "*.stim")))
