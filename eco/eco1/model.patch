--- a/model/acr_model.py
+++ b/model/acr_model.py
@@ -115,6 +115,8 @@
         self.ki = [0] * TRACKERS
         self.overrun = 0
         self.stopped = 0
+        # sticky loss of lock per tracker, STATUS.LOST_k
+        self.lost = [0] * TRACKERS
 
         # trackers: theta holds θ_k[n], theta_next θ_k[n+1]
         self.theta = [0] * TRACKERS
@@ -151,6 +153,14 @@
     def locked(self, k):
         return self.lock_cnt > 0 and self.cnt[k] >= self.lock_cnt
 
+    def locks(self):
+        return [self.locked(k) for k in range(TRACKERS)]
+
+    def note_falls(self, before):
+        for k in range(TRACKERS):
+            if before[k] and not self.locked(k):
+                self.lost[k] = 1
+
     def read_line_delay1(self, distance):
         if distance < self.fill1:
             return self.line_delay1[(self.pointer - distance) % LINE_WORDS]
@@ -163,6 +173,8 @@
         return ZERO
 
     def step(self, x):
+        before = self.locks()
+
         # e[n] and r[n]
         carrier_sum = ZERO
         for c in self.carrier:
@@ -241,6 +253,7 @@
         self.comb = [self.comb[1], comb_next]
         self.taps = [[self.taps[0][1], y1], [self.taps[1][1], y2]]
 
+        self.note_falls(before)
         return e
 
 
@@ -276,6 +289,14 @@
 
     def write(self, offset, data):
         # returns True for an unmapped offset (PSLVERR)
+        before = self.lane.locks()
+        error = self.write_field(offset, data)
+
+        # LOCK_CNT acts at once
+        self.lane.note_falls(before)
+        return error
+
+    def write_field(self, offset, data):
         lane = self.lane
         offset &= 0xFC
         if offset == CTRL:
@@ -284,6 +305,9 @@
         elif offset == STATUS:
             if (data >> 8) & 1:
                 lane.overrun = 0
+            for k in range(TRACKERS):
+                if (data >> (12 + k)) & 1:
+                    lane.lost[k] = 0
         elif offset == DELAY:
             lane.new_delay(data & 0xFFF)
         elif offset == STEP:
@@ -315,7 +339,8 @@
             return lane.trk_en | lane.comb_en << 3, False
         if offset == STATUS:
             locks = sum(1 << k for k in range(TRACKERS) if lane.locked(k))
-            return locks | lane.stopped << 4 | lane.overrun << 8, False
+            lost = sum(lane.lost[k] << (12 + k) for k in range(TRACKERS))
+            return locks | lane.stopped << 4 | lane.overrun << 8 | lost, False
         if offset == DELAY:
             return lane.delay, False
         if offset == STEP:
