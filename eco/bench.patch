--- a/model/bbf_model.py
+++ b/model/bbf_model.py
@@ -65,9 +65,10 @@
 
 
 class Bbf:
-    def __init__(self, taps=8):
+    def __init__(self, taps=8, eco=False):
         assert 6 <= taps <= 8
         self.taps = taps
+        self.eco  = eco
         self.reset()
 
     # ----------------------------------------------------------------
@@ -219,7 +220,8 @@
         clamp = not mask and y != sat
         kick = 0 if mask else sat
 
-        if flag and slot.countdown == 0:
+        # The ECO revision also restarts a blanking that is under way
+        if flag and (self.eco or slot.countdown == 0):
             slot.countdown = self.blank_turns
             slot.step = 0
         elif slot.countdown != 0:
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -68,12 +68,13 @@
 # One run as seen by one landing variant
 # --------------------------------------------------------------------
 
+# The cases of the ECO revision follow its rule for a re-injection
 class Run:
-    def __init__(self, taps, seed, late):
+    def __init__(self, taps, seed, late, eco=True):
         self.taps    = taps
         self.seed    = seed
         self.late    = late
-        self.model   = Bbf(taps)
+        self.model   = Bbf(taps, eco=eco)
         self.noise   = Xorshift(seed)
         self.rng     = random.Random(seed)
         self.lines   = []
@@ -883,6 +884,120 @@
 
 
 # --------------------------------------------------------------------
+# Re-injection during blanking
+# --------------------------------------------------------------------
+
+REINJECT_BLANK = 4
+
+# Bucket and detection turns of each bunch. Every bunch starts at step 31
+# from the history clear. The clamp bunch climbs back to step 2, clamps
+# there on its large samples and is injected at the held step before it
+# is re-injected. The top bunch climbs the whole schedule first. The short
+# bunch is injected after BLANK_TURNS has dropped to 1, so its only
+# blanking turn is both the first and the last.
+REINJECT_CASES = {
+    "first":   (3 * 40,      (1, 2)),
+    "middle":  (3 * 80 + 1,  (1, 3)),
+    "last":    (3 * 120 + 2, (1, 5)),
+    "clamp":   (3 * 160,     (1, 10, 12)),
+    "again":   (3 * 200 + 1, (1, 3, 5)),
+    "control": (3 * 240 + 2, (1,)),
+    "top":     (3 * 280,     (1, 38)),
+    "short":   (3 * 320 + 1, (44, 45)),
+}
+REINJECT_CLAMP_TURNS = (8, 9)
+REINJECT_SHORT_TURN  = 43
+
+
+def reinject(run):
+    detections, lines = reinject_turns(run)
+
+    # State of each bunch before its detections
+    states = defaultdict(list)
+    for name, _, countdown, step, clamps in detections:
+        states[name].append((countdown, step, clamps))
+    assert all(found[0] == (0, 31, 0) for found in states.values())
+    assert states["first"][1][0] == REINJECT_BLANK
+    assert 1 < states["middle"][1][0] < REINJECT_BLANK
+    assert states["last"][1][0] == 1
+    countdown, step, clamps = states["clamp"][1]
+    assert countdown == 0 and 0 < step < 31 and clamps > 0, "clamp bunch not held by its clamp"
+    assert 1 < states["clamp"][2][0] < REINJECT_BLANK
+    assert [found[0] for found in states["again"]] == [0, 3, 3]
+    assert states["top"][1] == (0, 31, 0)
+    assert states["short"][1] == (1, 0, 0)
+    assert len(states["control"]) == 1
+    assert run.model.detect_count == len(detections)
+
+    # Every re-injection during blanking changes a kick against the base
+    # rule, and bunches detected only outside blanking keep every kick
+    base = Run(run.taps, run.seed, run.late, eco=False)
+    reinject_turns(base)
+
+    def changed(name, turns):
+        lane = REINJECT_CASES[name][0] % 3
+        return any(run.lines[line + LATENCY]["kicks"][lane] != base.lines[line + LATENCY]["kicks"][lane]
+                   for line in lines[name][turns])
+
+    for name, turn, countdown, _, _ in detections:
+        if countdown:
+            assert changed(name, slice(turn, turn + REINJECT_BLANK + 1)), f"{name} in turn {turn}"
+    for name in ("control", "top"):
+        assert not changed(name, slice(None)), name
+
+
+def reinject_turns(run):
+    gains = [3000 + 200 * step for step in range(32)]
+    gains[2] = 16000
+    coefs = [[16000, 2000, -1000, 500, -250, 100, -50, 25][:run.taps] for _ in range(3)]
+    run.boot()
+    run.configure(threshold=200, arm=1, blank=REINJECT_BLANK, limit=0, coefs=coefs, gains=gains)
+    run.start()
+    run.cycles(BUNCHES - 1, amp=5)
+
+    detections = []
+    lines = defaultdict(list)
+    last = max(max(turns) for _, turns in REINJECT_CASES.values()) + REINJECT_BLANK + 2
+    for turn in range(1, last + 1):
+        chosen = {}
+        events = {}
+        for name, (bucket, turns) in REINJECT_CASES.items():
+            value = 150
+            if turn in turns:
+                value = -450
+                events[bucket // 3 - 3] = bucket
+            elif name == "clamp" and turn in REINJECT_CLAMP_TURNS:
+                value = 500
+            chosen[bucket // 3] = (name, bucket % 3, value, turn in turns)
+
+        for position in range(BUNCHES):
+            fid = int(position == 0)
+            event = events.get(position)
+            if turn == REINJECT_SHORT_TURN and position == 350:
+                run.write(BLANK_TURNS, 1, mode="timed")
+            if position not in chosen:
+                run.cycle(amp=5, fid=fid, event=event)
+                continue
+
+            name, lane, value, detected = chosen[position]
+            slot = run.model.slots[lane][position]
+            before = (slot.countdown, slot.step, slot.clamps)
+            count = run.model.detect_count
+            drawn = list(run.explicit_noise(5))
+            drawn[lane] = value
+            lines[name].append(run.now)
+            run.cycle(samples=drawn, fid=fid, event=event)
+            assert run.model.detect_count == count + int(detected), f"{name} in turn {turn}"
+            if detected:
+                detections.append((name, turn) + before)
+
+    run.cycles(20, amp=5)
+    run.read(DETECT_COUNT, mode="timed")
+    run.cycles(60, amp=5)
+    return detections, lines
+
+
+# --------------------------------------------------------------------
 # Merging the two landing variants
 # --------------------------------------------------------------------
 
@@ -986,6 +1101,7 @@
     "bus":       (bus, 67),
     "hreset":    (hreset, 71),
     "corereset": (corereset, 83),
+    "reinject":  (reinject, 97),
 }
 
 
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=events",
       "+test=bus",
       "+test=hreset",
-      "+test=corereset"
+      "+test=corereset",
+      "+test=reinject"
     ]
   },
   "spec": "doc/interface.rst",
