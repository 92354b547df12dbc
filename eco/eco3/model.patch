diff --git a/model/hcu_model.py b/model/hcu_model.py
index d8aad1a..ffcb269 100644
--- a/model/hcu_model.py
+++ b/model/hcu_model.py
@@ -15,7 +15,7 @@ THRESHOLD_RESET = 0x7FFF
 WINDOW_LOW_RESET = -65536
 WINDOW_HIGH_RESET = 65535
 ID_BASE = 0x484301
-REVISION = 1
+REVISION = 2
 GENERATOR = "python3 model/hcu_model.py --write tests/cases"
 
 
@@ -109,9 +109,10 @@ class Histogram:
     def __init__(self):
         self.counts = [[0] * BINS for _ in range(CHANNELS)]
         self.full = [False] * CHANNELS
+        self.frozen = False
 
     def hit(self, channel, fine):
-        if self.full[channel]:
+        if self.frozen or self.full[channel]:
             return False
         self.counts[channel][fine] += 1
         if self.counts[channel][fine] == COUNT_MAX:
@@ -416,9 +417,9 @@ def self_check():
         ("two-hit centers", rebuild_channel([1, 1] + [0] * 62, 1)[0][:3],
          [16384, 49152, 65535]),
         ("below MIN_COUNT", rebuild_channel([1, 1] + [0] * 62, 3)[0][5], 5632),
-        ("ID at width 16", id_value(16), 0x48430130),
-        ("ID at width 12", id_value(12), 0x4843012C),
-        ("ID at width 18", id_value(18), 0x48430132),
+        ("ID at width 16", id_value(16), 0x48430150),
+        ("ID at width 12", id_value(12), 0x4843014C),
+        ("ID at width 18", id_value(18), 0x48430152),
         ("irq from DONE", irq_level(True, True, False, 0), True),
         ("irq DONE without IRQ_EN", irq_level(True, False, True, 0), False),
         ("irq from a lane 0 flag", irq_level(False, False, True, 1 << 5), True),
@@ -431,6 +432,17 @@ def self_check():
     for _ in range(COUNT_MAX):
         histogram.hit(4, 9)
     checks.append(("full flag", (histogram.full[4], histogram.hit(4, 0)), (True, False)))
+
+    # A frozen hit to a bin at 65534 neither counts nor sets the full flag
+    histogram = Histogram()
+    for _ in range(COUNT_MAX - 1):
+        histogram.hit(7, 33)
+    histogram.frozen = True
+    frozen = (histogram.hit(7, 33), histogram.counts[7][33], histogram.full[7])
+    histogram.frozen = False
+    thawed = (histogram.hit(7, 33), histogram.counts[7][33], histogram.full[7])
+    checks.append(("frozen hit", frozen, (False, COUNT_MAX - 1, False)))
+    checks.append(("hit after the freeze", thawed, (True, COUNT_MAX, True)))
     failures = 0
     for name, value, expected in checks:
         status = "ok" if value == expected else "FAIL"
