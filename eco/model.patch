diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3e49d0b..e1ce0c6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -499,7 +499,7 @@ def run_snapshot(folder):
     case.idle(1500)
     case.weights(new_weights)
     case.threshold(900)
-    case.write(model.HOLDOFF, 0)
+    case.write(model.HOLDOFF0, 0)
     case.nodes(1000)
     case.write(model.STA_SHIFT, 1)
     case.write(model.LTA_SHIFT, 5)
@@ -519,7 +519,7 @@ def run_snapshot(folder):
     case.weights(new_weights)
     case.nodes(1000)
     case.threshold(2000)
-    case.write(model.HOLDOFF, 3)
+    case.write(model.HOLDOFF0, 3)
     case.write(model.STA_SHIFT, 0)
     case.settle_steps()
     case.sample(trace.levels(7))
@@ -528,7 +528,7 @@ def run_snapshot(folder):
     for step in (8, 9, 10, 11):
         case.sample(trace.levels(step))
         case.settle_steps()
-    case.write(model.HOLDOFF, 0)
+    case.write(model.HOLDOFF0, 0)
     case.sample(trace.levels(12))
     case.settle_steps()
     result = case.finish(folder)
@@ -622,7 +622,7 @@ def run_reload(folder):
 
 
 def run_malformed(folder):
-    """Malformed and truncated packets, stray bytes, unknown types."""
+    """Malformed and truncated packets, stray bytes, unknown types, HOLDOFF1."""
     case = Case("malformed", 5)
     rng = case.rng
     start(case)
@@ -645,7 +645,7 @@ def run_malformed(folder):
         case.send_raw([(kind, True)] + [(rng.randrange(256), False) for _ in range(kind % 4)])
     case.status()
 
-    # Register address out of range, node out of range, reserved command bits
+    # HOLDOFF1 and addresses out of range, node out of range, reserved command bits
     for address in (0x20, 0x38, 0x80, 0xFF):
         case.send(reg_write_bytes(address, 0x00))
     for node in (0x0800, 0x0801, 0x0FFF, 0x8000, 0xFFFF):
@@ -689,6 +689,47 @@ def run_malformed(folder):
     case.status()
     step()
     case.check_idle()
+
+    # Writes at and past HOLDOFF1. WEIGHT0 and WEIGHT1 differ from the values
+    # written to 0x20, 0x21 and 0x80, so that a decode of the low five address
+    # bits shows in the next event.
+    chip = case.chip
+    case.write(0, 0x5A)
+    case.write(1, 0x3C)
+    for address, value in ((0x21, 0x00), (0x3F, 0x0F), (0x80, 0x00), (0xFF, 0x0F)):
+        case.write(address, value)
+    case.write(model.HOLDOFF1, 0x00)
+    case.status()
+    for _ in range(500):
+        levels = random_levels(rng)
+        cf = chip.preview_cf(levels)
+        if cf[0] > 0 and cf[1] > 0:
+            break
+    else:
+        raise AssertionError("malformed: no step with a CF on channels 0 and 1")
+    aliased = []
+
+    def observe(chip, step, choices):
+        for channel in (0, 1):
+            weights = list(step.registers.weights)
+            weights[channel] = 0x00
+            stacks = [(chip.stack(step.number + 1, chip.records[node][-1][1], weights), -node)
+                      for node in range(step.registers.nodes)]
+            peak, node = max(stacks)
+            aliased.append((step.outcomes, (peak, -node)))
+
+    chip.observer = observe
+    case.sample(levels)
+    case.settle_steps()
+    chip.observer = None
+    assert aliased and all((peak, node) not in outcomes for outcomes, (peak, node) in aliased), \
+        "malformed: a wrong weight decode would give the same event"
+
+    # HOLDOFF1 alone holds the next step's event back
+    case.write(model.HOLDOFF1, 0x01)
+    case.status()
+    step()
+    case.check_idle()
     return case.finish(folder)
 
 
@@ -739,11 +780,11 @@ def run_overrun(folder):
     case.check_idle()
 
     # Hold-off
-    case.write(model.HOLDOFF, 2)
+    case.write(model.HOLDOFF0, 2)
     for step in range(13, 23):
         case.sample(trace.levels(step))
         case.idle(400)
-    case.write(model.HOLDOFF, 0)
+    case.write(model.HOLDOFF0, 0)
     case.threshold(1 << 20)
     for step in range(23, 26):
         case.sample(trace.levels(step))
@@ -872,7 +913,7 @@ def run_reset_input(folder):
     def busy():
         """Leave non-default registers, records, rings and counters behind."""
         case.weights([rng.randrange(2, 256) for _ in range(CHANNELS)])
-        case.write(model.HOLDOFF, 7)
+        case.write(model.HOLDOFF0, 7)
         case.write(model.STA_SHIFT, 1)
         case.write(model.LTA_SHIFT, 2)
         case.threshold(0)
@@ -990,7 +1031,7 @@ def run_counters(folder):
 
 
 def run_tracker(folder):
-    """Peak at the first, a middle and the last node, node counts, ties."""
+    """Peak at the first, a middle and the last node, node counts, ties, hold-off."""
     case = Case("tracker", 12)
     rng = case.rng
     chip = case.chip
@@ -1133,18 +1174,130 @@ def run_tracker(folder):
     steps([(5, 3), (2, 1)], [0, 1, 2, 3, 4, 5])
     steps([(2048, 2047), (1000, 999)], [0, 999, 1000, 2047])
     case.wait()
+    peak_steps = chip.step_count
+    peak_entries = len(chip.entries)
+    chip.observer = None
+
+    # Hold-off of 0, 256, 255 and 1,000 steps at one node, with sample packets
+    # back to back. THRESHOLD is 0, so every step is a candidate: the last step
+    # inside each hold-off is blocked and the first step outside declares.
+    case.nodes(1)
+    quiet = random_levels(rng)
+    events = []
+
+    def holdoff(high, low):
+        case.write(model.HOLDOFF1, high)
+        case.write(model.HOLDOFF0, low)
+
+    def inside(count):
+        case.repeat(count, lambda: case.sample(quiet))
+
+    def outside(count=0):
+        """`count` steps inside the hold-off, then the first step outside."""
+        if count:
+            inside(count)
+        events.append(chip.step_count)
+        case.sample(quiet)
+
+    outside()
+    outside()
+    case.write(model.HOLDOFF1, 0x01)
+    outside(256)
+    holdoff(0x00, 0xFF)
+    outside(255)
+    holdoff(0x03, 0xE8)
+    outside(1000)
+
+    # HOLDOFF 65,535 until it is rewritten
+    holdoff(0xFF, 0xFF)
+    inside(4)
+    holdoff(0x00, 0x00)
+    outside()
+
+    # One hold-off byte before and one after a sample packet completes, while
+    # a sweep of the whole grid runs and the packet's step waits behind it.
+    # The held step and the next one each flip their event if they miss a
+    # byte written before their packet or take one written after it.
+    def in_flight(lead, before, after, held_declares, next_declares):
+        holdoff(0x01, 0x00)
+        inside(lead)
+        case.nodes(model.NODES)
+        case.sample(quiet)
+        running = chip.last_step
+        case.write(*before)
+        if held_declares:
+            events.append(chip.step_count)
+        case.sample(quiet)
+        case.write(*after)
+        case.nodes(1)
+        assert case.time(case.cursor + 1) + model.RX_LATENCY < running.end_lo
+        case.idle_until(running.end_hi + 2)
+        if next_declares:
+            events.append(chip.step_count)
+        case.sample(quiet)
+        case.settle_steps()
+
+    in_flight(19, (model.HOLDOFF1, 0x00), (model.HOLDOFF0, 0x20), True, False)
+    outside(31)
+    in_flight(255, (model.HOLDOFF0, 0x05), (model.HOLDOFF1, 0x00), False, True)
+    case.wait()
+
+    # Reset with one step sweeping and one held, HOLDOFF1 set. After it the
+    # hold-off is HOLDOFF0 alone.
+    holdoff(0x01, 0x00)
+    case.nodes(model.NODES)
+    case.sample(quiet)
+    case.sample(quiet)
+    case.idle(300)
+    case.reset(length=5, fall=100, rise=180)
+    case.clear_wait()
+    case.threshold(0)
+    case.nodes(1)
+    outside()
+    outside()
+    case.write(model.HOLDOFF0, 0x02)
+    outside(2)
+    outside(2)
     result = case.finish(folder)
 
-    assert chip.step_count < 400, "tracker: quiet records need fewer steps"
+    added = chip.entries[peak_entries:]
+    declared = [int.from_bytes(bytes(data[1:5]), "big") for kind, data in added
+                if kind < model.KIND_SEGMENT and data[0] == model.EVENT_TYPE]
+    assert all(kind in (model.KIND_REQUIRED, model.KIND_SEGMENT, model.KIND_END)
+               for kind, _ in added), "tracker: optional hold-off entries"
+    assert declared == events, ("tracker: hold-off events", declared, events)
+    print(f"  tracker hold-off events at steps {events}")
+    assert peak_steps < 400, "tracker: quiet records need fewer steps"
     for number, expected in intended.items():
         assert outcomes[number] == [expected], (number, outcomes[number], expected)
     print(f"  tracker {len(intended)} steps, nodes {[intended[n][1] for n in sorted(intended)]}")
     return result
 
 
+def run_holdoff_long(folder):
+    """HOLDOFF 65,535: the last step inside the hold-off and the first outside."""
+    case = Case("holdoff_long", 13)
+    chip = case.chip
+    start(case, threshold=0, nodes=1)
+    quiet = random_levels(case.rng)
+    case.write(model.HOLDOFF0, 0xFF)
+    case.write(model.HOLDOFF1, 0xFF)
+    case.sample(quiet)
+    case.repeat(0xFFFF, lambda: case.sample(quiet))
+    case.sample(quiet)
+    case.sample(quiet)
+    case.settle_steps()
+    case.status()
+    result = case.finish(folder)
+    declared = [int.from_bytes(bytes(data[1:5]), "big") for kind, data in chip.entries
+                if kind == model.KIND_REQUIRED and data[0] == model.EVENT_TYPE]
+    assert declared == [0, 0x10000], declared
+    return result
+
+
 RUNS = [run_workload, run_handshake, run_snapshot, run_reload, run_malformed,
         run_overrun, run_arith, run_reset_output, run_reset_input, run_stack,
-        run_counters, run_tracker]
+        run_counters, run_tracker, run_holdoff_long]
 
 
 def main():
diff --git a/model/msap_model.py b/model/msap_model.py
index a8bbf19..44c7881 100644
--- a/model/msap_model.py
+++ b/model/msap_model.py
@@ -26,14 +26,16 @@ NODES         = 2048
 THRESHOLD0    = 0x18
 THRESHOLD1    = 0x19
 THRESHOLD2    = 0x1A
-HOLDOFF       = 0x1B
+HOLDOFF0      = 0x1B
 NODES0        = 0x1C
 NODES1        = 0x1D
 STA_SHIFT     = 0x1E
 LTA_SHIFT     = 0x1F
+HOLDOFF1      = 0x20
+REGISTERS     = 0x21
 
-REGISTER_MASK    = [0xFF] * 24 + [0xFF, 0xFF, 0x1F, 0xFF, 0xFF, 0x07, 0x0F, 0x0F]
-REGISTER_DEFAULT = [0x01] * 24 + [0xFF, 0xFF, 0x1F, 0x00, 0xFF, 0x07, 0x03, 0x07]
+REGISTER_MASK    = [0xFF] * 24 + [0xFF, 0xFF, 0x1F, 0xFF, 0xFF, 0x07, 0x0F, 0x0F, 0xFF]
+REGISTER_DEFAULT = [0x01] * 24 + [0xFF, 0xFF, 0x1F, 0x00, 0xFF, 0x07, 0x03, 0x07, 0x00]
 
 MANTISSA_TABLE = [0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15]
 
@@ -191,7 +193,7 @@ class Registers:
 
     @property
     def holdoff(self):
-        return self.values[HOLDOFF]
+        return self.values[HOLDOFF1] << 8 | self.values[HOLDOFF0]
 
     @property
     def nodes(self):
@@ -353,7 +355,7 @@ class Chip:
             self.complete_sample(time, packet, measured)
         elif kind == REG_WRITE:
             address, value = packet[1], packet[2]
-            if address >= 0x20:
+            if address >= REGISTERS:
                 self.count_malformed()
                 return
             self.registers[address] = value & REGISTER_MASK[address]
@@ -510,8 +512,10 @@ class Chip:
             peak = max(value for value, _ in candidates)
             node = min(node for value, node in candidates if value == peak)
             outcomes.add((peak, node))
-        holdoff_clear = (self.last_declared is None
-                         or self.last_declared < step.number - registers.holdoff)
+        holdoff_clear = True
+        if self.last_declared is not None:
+            since = (step.number - self.last_declared) & 0xFFFFFFFF
+            holdoff_clear = since > registers.holdoff
         declared = {peak >= registers.threshold and holdoff_clear for peak, _ in outcomes}
         if len(declared) > 1:
             raise AmbiguousTiming(f"step {step.number}: event depends on a record write")
