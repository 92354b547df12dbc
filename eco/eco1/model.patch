diff --git a/model/hcu_model.py b/model/hcu_model.py
index 7232303..d8aad1a 100644
--- a/model/hcu_model.py
+++ b/model/hcu_model.py
@@ -14,6 +14,8 @@ MIN_COUNT_RESET = 256
 THRESHOLD_RESET = 0x7FFF
 WINDOW_LOW_RESET = -65536
 WINDOW_HIGH_RESET = 65535
+ID_BASE = 0x484301
+REVISION = 1
 GENERATOR = "python3 model/hcu_model.py --write tests/cases"
 
 
@@ -121,6 +123,16 @@ class Histogram:
         return bins[2 * index] | (bins[2 * index + 1] << 16)
 
 
+# Registers
+
+def id_value(width=DEFAULT_WIDTH, revision=REVISION):
+    return (ID_BASE << 8) | ((revision & 0x7) << 5) | (width & 0x1F)
+
+
+def irq_level(done, irq_enable, full_irq_enable, full_flags):
+    return bool((done and irq_enable) or (full_irq_enable and full_flags & 0xFFFFFFFF))
+
+
 def pack_word(low, high):
     return (low & 0xFFFF) | ((high & 0xFFFF) << 16)
 
@@ -404,6 +416,16 @@ def self_check():
         ("two-hit centers", rebuild_channel([1, 1] + [0] * 62, 1)[0][:3],
          [16384, 49152, 65535]),
         ("below MIN_COUNT", rebuild_channel([1, 1] + [0] * 62, 3)[0][5], 5632),
+        ("ID at width 16", id_value(16), 0x48430130),
+        ("ID at width 12", id_value(12), 0x4843012C),
+        ("ID at width 18", id_value(18), 0x48430132),
+        ("irq from DONE", irq_level(True, True, False, 0), True),
+        ("irq DONE without IRQ_EN", irq_level(True, False, True, 0), False),
+        ("irq from a lane 0 flag", irq_level(False, False, True, 1 << 5), True),
+        ("irq from a lane 1 flag", irq_level(False, False, True, 1 << 28), True),
+        ("irq flags without FULL_IRQ_EN", irq_level(False, True, False, 0xFFFFFFFF), False),
+        ("irq FULL_IRQ_EN without flags", irq_level(False, True, True, 0), False),
+        ("irq both sources", irq_level(True, True, True, 1 << 31), True),
     ]
     histogram = Histogram()
     for _ in range(COUNT_MAX):
