diff --git a/model/ccd_release.py b/model/ccd_release.py
index 6ebdeeb..08b97f2 100644
--- a/model/ccd_release.py
+++ b/model/ccd_release.py
@@ -3,7 +3,7 @@
 from dataclasses import dataclass, field
 
 FRAME_MODULUS = 1 << 16
-COUNTER_MODULUS = 1 << 16
+COUNTER_TOP = 0xFFFF
 SLOTS = 4
 BEATS = 512
 BEHIND_WINDOW = 8
@@ -64,7 +64,7 @@ class ReleaseModel:
                 self.counters[f"{link}_{name}"] = 0
 
     def count(self, name, amount=1):
-        self.counters[name] = (self.counters[name] + amount) % COUNTER_MODULUS
+        self.counters[name] = min(self.counters[name] + amount, COUNTER_TOP)
 
     def forward(self, frame):
         return (frame - self.last_released - 1) % FRAME_MODULUS
diff --git a/model/test_model.py b/model/test_model.py
index 0ced9b8..7d9da2f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -479,6 +479,21 @@ def test_release_accepts_frame_after_long_outage():
     assert outage_problems(*run_release(script, SignedWindow)) != []
 
 
+class WrappingCounters(release.ReleaseModel):
+    def count(self, name, amount=1):
+        self.counters[name] = (self.counters[name] + amount) % (1 << 16)
+
+
+def test_release_gap_saturates():
+    # two outages of 40,000 frames pass 0xFFFF, and a third holds it there
+    frames = [100, 101, 40100, 40101, 14566, 14567, 54566]
+    script = both_links(frames)
+    releases, counters = run_release(script)
+    assert [r.frame for r in releases] == frames
+    assert counters["gap"] == 0xFFFF
+    assert run_release(script, WrappingCounters)[1]["gap"] != 0xFFFF
+
+
 def lone_problems(releases, counters, timeout):
     problems = []
     if [(r.frame, r.copies) for r in releases] != [(1, "ab"), (2, "a"), (3, "ab"), (4, "b")]:
