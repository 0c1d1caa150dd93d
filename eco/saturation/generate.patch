--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -187,6 +187,10 @@
         self.held_until = -1.0
         self.last_composite = -1.0
         self.cycles = 0
+        self.clips = collections.deque()
+        self.flag_events = 0
+        self.flag_reads = set()
+        self.sums = []
 
     def _update_end(self):
         return -1.0 if self.trigger_clk is None else self.trigger_clk + UPDATE_MAX
@@ -229,13 +233,24 @@
     def _compute_reset(self, t):
         if t <= self.last_composite:
             raise ValueError("%s: compute reset before the last composite has left" % self.case.name)
+        self._settle(t)
         self.engine.reset()
+        self.clips.clear()
         self.trigger_clk = None
         self.held_until = -1.0
 
+    # The engine sets output_saturated when the composite loads, COMPOSITE_LATENCY cycles after slot 11,
+    # so the model's flag is held back until then and bus commands see it in that order.
+    def _settle(self, t):
+        while self.clips and self.clips[0] <= t:
+            self.clips.popleft()
+            self.engine.output_saturated = True
+            self.flag_events += 1
+
     def _apply(self, op, line, t):
         e = self.engine
         kind = op[0]
+        self._settle(t)
         if kind == "W":
             e.write(op[1], op[2])
             self.bus[line] = "W %03x %x" % (op[1], op[2])
@@ -243,8 +258,12 @@
             address, mask, value = op[1], op[2], op[3]
             if address == model.STATUS and mask & 8 and not self._update_idle(t):
                 raise model.ModelError("%s: STATUS.update_busy read while an update may run" % self.case.name)
+            if address == model.STATUS and self.flag_events and not mask & 16:
+                raise ValueError("%s: STATUS read without output_saturated after the flag was set" % self.case.name)
             if value is None:
                 value = e.read(address)
+            if address == model.STATUS and mask & 16:
+                self.flag_reads.add(value >> 4 & 1)
             self.bus[line] = "R %03x %x %x" % (address, value & mask, mask)
         elif kind == "P":
             self.bus[line] = "P %03x %x %x" % (op[1], op[2], op[3])
@@ -390,11 +409,16 @@
             self.ignore -= 1
         else:
             updates = self.engine.updates
+            flagged = self.engine.output_saturated
             composite = self.engine.sample(slot, i, q)
             if composite is not None:
                 self.expect.append("%d %04x %04x" % (index, composite[0] & 0xFFFF, composite[1] & 0xFFFF))
                 self.composites.append(composite)
+                self.sums.append(self.engine.frame_sum)
                 self.last_composite = now + COMPOSITE_LATENCY
+                if composite != self.engine.frame_sum:
+                    self.engine.output_saturated = flagged
+                    self.clips.append(now + COMPOSITE_LATENCY)
             if self.engine.updates != updates:
                 self.trigger_clk = now + COMPOSITE_LATENCY
         self.index += 1
@@ -503,6 +527,57 @@
     return sum(1 << s for s in satellites)
 
 
+# Composite edges and a plain full-scale gain
+EDGE_SUMS = (-32769, -32768, -32767, 32767, 32768)
+FULL_GAIN = 2047
+
+
+def plain_words():
+    # Satellites that restart from zero state on these words get the gain (2047, 0) on path 0 and
+    # none on the other paths, so each frame sum is the sum of the products below.
+    words = {}
+    for s in ALL:
+        for p in range(PATHS):
+            words[PMAP.step(s, p)] = 0
+            words[PMAP.power(s, p)] = field18(0x1FFFF if p == 0 else 0)
+        for x in range(3):
+            words[PMAP.threshold(s, x)] = 0xFFFFFFFF
+        for c in range(6):
+            words[PMAP.scint(s, c)] = 0
+    for c in range(3):
+        words[PMAP.diffuse(c)] = 0
+    for x in range(3):
+        words[PMAP.los(x)] = field18(0x1FFFF)
+    return words
+
+
+def product(x):
+    return model.tap_product(x, 0, FULL_GAIN, 0)[0]
+
+
+PRODUCT_SAMPLE = {product(x): x for x in range(-2048, 2048)}
+
+
+def samples_for(target, head=()):
+    # Fill the slots after head with samples whose products add up to target: all but the last two
+    # take an equal share, and the last two close the sum exactly
+    values = list(head)
+    rest = model.SLOTS - len(values)
+    share = round((target - sum(product(x) for x in values)) / rest / 2)
+    for step in range(64):
+        for base in (share + step, share - step):
+            filled = values + [max(-2048, min(2047, base))] * (rest - 2)
+            remainder = target - sum(product(x) for x in filled)
+            for first in sorted(PRODUCT_SAMPLE, key=lambda value: abs(2 * value - remainder)):
+                if remainder - first in PRODUCT_SAMPLE:
+                    return filled + [PRODUCT_SAMPLE[first], PRODUCT_SAMPLE[remainder - first]]
+    raise ValueError("no samples add up to %d" % target)
+
+
+def frame_with_sums(sum_i, sum_q, head_i=(), head_q=()):
+    return list(zip(samples_for(sum_i, head_i), samples_for(sum_q, head_q)))
+
+
 def run_workload():
     case = Case("workload", 101)
     rng = case.rng
@@ -1007,7 +1082,65 @@
             case.frame([(rng.choice(full), rng.choice(full)) for _ in ALL])
     case.gap(12)
     case.pause()
-    case.read(model.STATUS, 0x3)
+    case.read(model.STATUS, 0x13)
+
+    # restart every satellite on the plain gain
+    # A new enable clears the Doppler phases that the wild steps left, and update 383 starts from zero,
+    # so the gains are plain from frame 448.
+    quiet = Signal(803)
+    program(case, plain_words())
+    set_delays(case, {s: [0] * PATHS for s in ALL})
+    case.write(model.SAT_ENABLE, 0)
+    case.resume()
+    case.frame(quiet.frame())
+    case.pause()
+    case.write(model.SAT_ENABLE, 0xFFF)
+    case.read(model.STATUS, 0x13)
+    case.resume()
+    case.frames(quiet, 448 - case.frames_sent)
+
+    def check_then_clear(clear, quiet_frames=2):
+        case.frames(quiet, quiet_frames)
+        case.gap(12)
+        case.pause()
+        case.read(model.STATUS, 0x13)
+        case.write(model.STATUS, clear)
+        case.read(model.STATUS, 0x13)
+        case.resume()
+
+    # clear output_saturated by bit 4 alone
+    check_then_clear(0xF)
+    check_then_clear(0x10)
+
+    # send edge sums in range and partial sums out of range
+    small = [rng.between(-9000, 9000) for _ in range(8)]
+    case.frame(frame_with_sums(32767, small[0]))
+    case.frame(frame_with_sums(-32767, small[1]))
+    case.frame(frame_with_sums(small[2], 32767))
+    case.frame(frame_with_sums(small[3], -32767))
+    case.frame(frame_with_sums(25000, -25000, [2047] * 9, [-2048] * 9))
+    case.frame(frame_with_sums(32767, small[4], [2047] * 9))
+    case.frame(frame_with_sums(small[5], -32767, (), [-2048] * 9))
+    case.frame(frame_with_sums(-32767, 32767, [-2048] * 9, [2047] * 9))
+    check_then_clear(0x10)
+
+    # set it with one clipped sum at a time, and hold it over quiet frames
+    for value in (-32769, -32768, 32768):
+        case.frame(frame_with_sums(value, small[6]))
+        check_then_clear(0x10, 22 if value == -32769 else 2)
+        case.frame(frame_with_sums(small[7], value))
+        check_then_clear(0x10)
+
+    # clear it while every frame clips
+    # Twelve clears back to back land in changing cycles of the frame, so that one can meet a clip. Clips
+    # go on past the latest landing, so the flag must read 1 after them in any order.
+    for n in range(36):
+        if n == 2:
+            case.at()
+            for _ in range(12):
+                case.write(model.STATUS, 0x10)
+        case.frame(frame_with_sums(rng.between(32768, 45000), rng.between(-45000, -32768)))
+    check_then_clear(0x10)
     return case
 
 
@@ -1088,14 +1221,42 @@
     case.frames(signal, 12)
     case.gap(12)
     case.pause()
-    case.read(model.STATUS, 0xF)
+    case.read(model.STATUS, 0x1F)
     case.write(model.STATUS, 0)
-    case.read(model.STATUS, 0xF)
+    case.read(model.STATUS, 0x1F)
     case.write(model.STATUS, 0xE)
-    case.read(model.STATUS, 0xF)
+    case.read(model.STATUS, 0x1F)
     case.write(model.STATUS, 1)
-    case.read(model.STATUS, 0xF)
+    case.read(model.STATUS, 0x1F)
     case.read(model.FRAME_COUNT)
+
+    # set output_saturated beside slot_error
+    # Frame 22 enables every satellite and update 63 starts from zero, so frame 128 has the first gains.
+    # Bit 3 stays out of the masks, because update 127 may still run.
+    program(case, plain_words())
+    set_delays(case, {s: [0] * PATHS for s in ALL})
+    set_paths(case, {s: 0x1 for s in ALL})
+    case.write(model.SAT_ENABLE, 0xFFF)
+    case.resume()
+    case.frames(signal, 128 - 22)
+    case.frame(frame_with_sums(-40000, 40000))
+    case.frame(signal.frame(), slots=[0, 1, 2, 7])
+    case.frames(signal, 2)
+    case.gap(12)
+    case.pause()
+    case.read(model.STATUS, 0x17)
+
+    # clear the sticky bits one at a time
+    case.write(model.STATUS, 0)
+    case.read(model.STATUS, 0x17)
+    case.write(model.STATUS, 0xE)
+    case.read(model.STATUS, 0x17)
+    case.write(model.STATUS, 1)
+    case.read(model.STATUS, 0x17)
+    case.write(model.STATUS, 0xFFFFFFEF)
+    case.read(model.STATUS, 0x17)
+    case.write(model.STATUS, 0x10)
+    case.read(model.STATUS, 0xFFFFFFF7)
     return case
 
 
@@ -1122,7 +1283,7 @@
     case.bus("N", model.SAT_ENABLE, 0)
     case.bus("I", 2)
     case.read(model.SAT_ENABLE)
-    case.read(model.STATUS, 0x3)
+    case.read(model.STATUS, 0x13)
     case.frames(signal, 70)
 
     # reset compute in mid-frame
@@ -1144,12 +1305,12 @@
     case.pause()
     case.bus("P", model.BLOCK_STATUS, 0, 1)
     case.read(model.FRAME_COUNT)
-    case.read(model.STATUS, 0xF)
+    case.read(model.STATUS, 0x1F)
     case.read(model.SAT_ENABLE)
     case.read(model.PATH_DELAY + 4 * 4)
     case.read(model.UPDATE_CYCLES)
     setup(mask_of(satellites[:5]))
-    case.read(model.STATUS, 0x7)
+    case.read(model.STATUS, 0x17)
     case.resume()
     case.frames(signal, 145)
 
@@ -1171,8 +1332,43 @@
     case.frames(signal, 140)
     case.gap(12)
     case.pause()
-    case.read(model.STATUS, 0x3)
+    case.read(model.STATUS, 0x13)
     case.read(model.FRAME_COUNT)
+
+    # restart every satellite on the plain gain
+    # Frame 141 enables them again and update 191 starts from zero, so frame 256 has the first gains.
+    program(case, plain_words())
+    set_delays(case, {s: [0] * PATHS for s in ALL})
+    set_paths(case, {s: 0x1 for s in ALL})
+    case.write(model.SAT_ENABLE, 0)
+    case.resume()
+    case.frames(signal, 1)
+    case.pause()
+    case.write(model.SAT_ENABLE, 0xFFF)
+    case.resume()
+    case.frames(signal, 256 - 141)
+
+    # keep output_saturated over a fabric reset
+    case.frame(frame_with_sums(-40000, 40000))
+    case.frames(signal, 2)
+    case.gap(12)
+    case.pause()
+    case.read(model.STATUS, 0x17)
+    case.bus("X", "H", 4)
+    case.recover()
+    case.read(model.STATUS, 0x17)
+    case.resume()
+
+    # clear it by a compute reset in the stream
+    case.frame(frame_with_sums(40000, -40000))
+    case.frames(signal, 2)
+    case.gap(12)
+    case.compute_reset()
+    case.frames(signal, 2)
+    case.gap(12)
+    case.pause()
+    case.bus("P", model.BLOCK_STATUS, 0, 1)
+    case.read(model.STATUS, 0x17)
     return case
 
 
@@ -1338,14 +1534,23 @@
         values = set()
         for i, q in result.composites:
             values.update((i, q))
-        for value in (32767, -32768):
+        for value in (32767, -32767):
             if value not in values:
                 raise ValueError("extremes: no composite at %d" % value)
         for counter in ("gain_saturations", "filter_saturations", "rotation_saturations",
-                        "amplitude_saturations", "saturated_composites",
+                        "amplitude_saturations", "saturated_composites", "partial_clips",
                         "markov_state_0", "markov_state_1", "markov_state_2"):
             if not stats.get(counter):
                 raise ValueError("extremes: %s never happens" % counter)
+
+        # find every edge sum on I alone and on Q alone
+        for value in EDGE_SUMS:
+            for channel, label in ((0, "I"), (1, "Q")):
+                if not any(sums[channel] == value and not model.out_of_range(sums[1 - channel])
+                           for sums in result.sums):
+                    raise ValueError("extremes: no frame sum of %d on %s alone" % (value, label))
+    if name in ("extremes", "ahb", "resets") and result.flag_reads != {0, 1}:
+        raise ValueError("%s: output_saturated is not read both set and clear" % name)
     if name in ("workload", "partial", "gaps", "idle"):
         if stats.get("saturated_composites"):
             raise ValueError("%s: saturated composites in a realistic run" % name)
