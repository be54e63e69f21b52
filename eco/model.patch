diff -ruN a/model/rdo_model.py b/model/rdo_model.py
--- a/model/rdo_model.py	2026-12-22 01:15:20.340896735 +0000
+++ b/model/rdo_model.py	2026-12-22 01:15:20.489464209 +0000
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
