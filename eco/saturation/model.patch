--- a/model/sailingship_model.py
+++ b/model/sailingship_model.py
@@ -21,6 +21,8 @@
 LFSR_SEEDS = (0x00000001, 0x2545F491, 0x9E3779B9, 0x7F4A7C15)
 LFSR_TAPS = 0x80200003
 
+COMPOSITE_LIMIT = 32767
+
 SINE_QUARTER = [math.floor(65535 * math.sin(math.pi * i / 512) + 0.5) for i in range(257)]
 
 
@@ -38,6 +40,15 @@
     return max(low, min(high, value))
 
 
+# The composite saturates symmetrically, so -32768 is never an output
+def clip(value):
+    return max(-COMPOSITE_LIMIT, min(COMPOSITE_LIMIT, value))
+
+
+def out_of_range(value):
+    return clip(value) != value
+
+
 def signed(value, bits):
     value &= (1 << bits) - 1
     if value >> (bits - 1):
@@ -123,6 +134,7 @@
 
         self.slot_error = False
         self.update_overrun = False
+        self.output_saturated = False
         self.aligned = False
         self.next_slot = 0
         self.current = []
@@ -148,6 +160,7 @@
         self.phase = [[None] * paths for _ in range(SLOTS)]
 
         self.composite = (0, 0)
+        self.frame_sum = (0, 0)
         self.updates = 0
 
     def _count(self, name):
@@ -193,6 +206,8 @@
                 self.slot_error = False
             if data & 2:
                 self.update_overrun = False
+            if data & 16:
+                self.output_saturated = False
             return
 
         s = self._setting_index(address, PATH_ENABLE)
@@ -240,6 +255,7 @@
                 raise ModelError("settings_pending is unknown")
             # Bit 3 (update_busy) depends on cycle timing and reads as 0 here.
             value = int(self.slot_error) | int(self.update_overrun) << 1 | int(self.settings_pending) << 2
+            value |= int(self.output_saturated) << 4
         elif address == UPDATE_CYCLES:
             if self.updates:
                 raise ModelError("UPDATE_CYCLES is not modelled once an update has run")
@@ -339,6 +355,7 @@
         # sum the taps
         sum_i = 0
         sum_q = 0
+        partial_clip = False
         for s in range(SLOTS):
             if not enabled[s] or not self.gains_valid[s]:
                 continue
@@ -360,11 +377,18 @@
                 sum_q += imag
                 self._count("taps")
 
+            # The accumulator holds this partial sum after the satellite's slot
+            partial_clip = partial_clip or out_of_range(sum_i) or out_of_range(sum_q)
+
         if not -(1 << 19) <= sum_i < (1 << 19) or not -(1 << 19) <= sum_q < (1 << 19):
             raise ModelError("frame sum leaves 20 bits")
-        self.composite = (sat(sum_i, 16), sat(sum_q, 16))
+        self.frame_sum = (sum_i, sum_q)
+        self.composite = (clip(sum_i), clip(sum_q))
         if self.composite != (sum_i, sum_q):
+            self.output_saturated = True
             self._count("saturated_composites")
+        elif partial_clip:
+            self._count("partial_clips")
 
         # advance the counts
         for s in range(SLOTS):
