diff -ruN a/model/rdo_model.py b/model/rdo_model.py
--- a/model/rdo_model.py	2026-12-22 03:26:41.281123320 +0000
+++ b/model/rdo_model.py	2026-12-22 03:26:41.283264935 +0000
@@ -298,7 +298,7 @@
 ID = 0x006
 RATE_BASE = 0x200
 KERNEL_BASE = 0x400
-ID_VALUE = 0x52444F01
+ID_VALUE = 0x52444F02
 REGISTERS = {
     'CTRL': CTRL,
     'QP': QP,
@@ -329,6 +329,7 @@
         self.lam = 0
         self.cand_mask = 0x7F
         self.dropped = 0
+        self.saturated = 0
 
     def write(self, addr, data):
         addr &= 0xFFF
@@ -341,6 +342,8 @@
             self.lam = data & 0xFFFFFF
         elif addr == CAND_MASK:
             self.cand_mask = (data & 0x7F) | 0x1
+        elif addr == STATUS:
+            self.saturated = 0
         elif addr == DROPPED:
             self.dropped = 0
         elif RATE_BASE <= addr < RATE_BASE + RATE_WORDS or KERNEL_BASE <= addr < KERNEL_BASE + KERNEL_PARTS:
@@ -358,7 +361,7 @@
             QP: self.qp,
             LAMBDA: self.lam,
             CAND_MASK: self.cand_mask,
-            STATUS: 0x3,   # blocks are scored and output at once here
+            STATUS: 0x3 | self.saturated << 2,   # blocks are scored and output at once here
             DROPPED: self.dropped,
             ID: ID_VALUE,
         }
@@ -391,9 +394,12 @@
         winner = select_winner(candidates)
         best = candidates[winner]
         count = size * size
+        record = cost_record(best['cost'], winner)
+        if record & RECORD_COST_MAX == RECORD_COST_MAX:
+            self.saturated = 1
         return {
             'winner': winner,
-            'cost_record': cost_record(best['cost'], winner),
+            'cost_record': record,
             'lvl': pack16(best['levels'][:count]),
             'rec': pack16(best['recon'][:count]),
             'candidates': candidates,
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 03:26:41.281174065 +0000
+++ b/model/test_model.py	2026-12-22 03:26:41.404677870 +0000
@@ -536,7 +536,7 @@
 def test_register_reset_values():
     cluster = Cluster()
     expected = {0x000: 0x1, 0x001: 0x00, 0x002: 0x000000, 0x003: 0x7F,
-                0x004: 0x3, 0x005: 0x0000, 0x006: 0x52444F01}
+                0x004: 0x3, 0x005: 0x0000, 0x006: 0x52444F02}
     for addr, value in expected.items():
         assert cluster.read(addr) == value, hex(addr)
     for addr in (0x007, 0x100, 0x200, 0x21F, 0x400, 0x7FF, 0x800, 0xFFF):
@@ -548,7 +548,30 @@
     cluster.write(0x004, 0)
     cluster.write(0x006, 0)
     assert cluster.read(0x001) == 0x3F and cluster.read(0x002) == 0xFFFFFF
-    assert cluster.read(0x004) == 0x3 and cluster.read(0x006) == 0x52444F01
+    assert cluster.read(0x004) == 0x3 and cluster.read(0x006) == 0x52444F02
+
+
+def test_saturated_flag():
+    # Worst rates at the lowest QP and the largest lambda saturate an 8x8 block's cost.
+    tables = Tables([255] * 128, Tables.random(7).kernels8, Tables.random(7).kernels4)
+    rng = random.Random(63)
+    cluster = Cluster()
+    cluster.load(tables)
+    cluster.write(0x002, (1 << 24) - 1)
+    small = cluster.push_block([1] * 16, 4, 0, 0)
+    assert small['cost_record'] & 0x1FFFFFFF != 0x1FFFFFFF
+    assert cluster.read(0x004) == 0x3
+    record = cluster.push_block(random_block(rng, 8), 8, 1, 0)['cost_record']
+    assert record & 0x1FFFFFFF == 0x1FFFFFFF
+    assert cluster.read(0x004) == 0x7
+    cluster.push_block([1] * 16, 4, 0, 0)
+    assert cluster.read(0x004) == 0x7
+    cluster.write(0x004, 0x5A5A5A5A)
+    assert cluster.read(0x004) == 0x3
+    cluster.push_block(random_block(rng, 8), 8, 1, 0)
+    assert cluster.read(0x004) == 0x7
+    cluster.reset()
+    assert cluster.read(0x004) == 0x3
 
 
 def test_dropped_counter():
