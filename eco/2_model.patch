ECO 1 of release 1.1, reference model: a PILOT_PHASE write restarts the
warm-up only when its bits 1:0 differ from the held offset, and ID reads
0x4D50_5402. The phase_seed case rewrites the held offset and then changes
bit 0 alone and bit 1 alone, and the model tests cover the new rule.

--- a/model/mpt_model.py
+++ b/model/mpt_model.py
@@ -56,7 +56,7 @@
 ECC_UNCORRECTABLE = 0x04C
 ECC_INJECT = 0x050
 
-ID_VALUE = 0x4D505401
+ID_VALUE = 0x4D505402
 WORD_ADDRESS = {INTEG_AZ: 0, INTEG_EL: 1, SLOPE_AZ: 2, SLOPE_EL: 3}
 COUNTERS = (SYMBOL_COUNT, DROP_COUNT, LOW_POWER_COUNT, ECC_CORRECTED, ECC_UNCORRECTABLE)
 LOOP_REGISTERS = (ERROR_AZ, ERROR_EL, LOW_POWER_COUNT, SLOPE_AZ, SLOPE_EL, INTEG_AZ, INTEG_EL,
@@ -376,7 +376,7 @@
         self.group = None
         self.input_phase = 0
         self.warm_left = WARM_UP_SYMBOLS
-        self.phase_written = False
+        self.phase_changed = False
         self.in_flight = []
         self.scrub_next = release + SCRUB_PERIOD
 
@@ -454,8 +454,10 @@
         elif address == PRBS_SEED:
             self.seed = data & 0x7FF
         elif address == PILOT_PHASE:
+            # A rewrite of the held offset leaves the warm-up alone
+            if data & 3 != self.pilot_phase:
+                self.phase_changed = True
             self.pilot_phase = data & 3
-            self.phase_written = True
         elif address == LOOP_KP:
             self.kp = data & 0xFFFF
         elif address == LOOP_KI:
@@ -524,8 +526,8 @@
 
     # INPUT SIDE
     def _open_group(self, cycle):
-        if self.phase_written:
-            self.phase_written = False
+        if self.phase_changed:
+            self.phase_changed = False
             self.warm_left = WARM_UP_SYMBOLS
             self._window(cycle, cycle + 5, "STATUS.live")
         phase = (self.input_phase + self.pilot_phase) & 3
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -219,18 +219,29 @@
 
 
 def case_phase_seed(taps):
-    # The transmitter runs two symbols ahead of the input phase and changes its seed at symbol 6.
+    # The transmitter runs two symbols ahead of the input phase and changes its seed at
+    # symbol 6. Its pilot phase moves on by one at symbol 14 and back by two at symbol 23,
+    # and PILOT_PHASE follows each move inside the symbol before.
     case = Case("phase_seed", 303, phase_offset=2, az=0.1, el=0.1)
-    offsets = [[case.rng.randrange(4) for _ in range(4)] for _ in range(14)]
+    offsets = [[case.rng.randrange(4) for _ in range(4)] for _ in range(32)]
     offsets[3] = [0, 16, 5, 9]
     offsets[6] = [16, 0, 0, 7]
     offsets[12] = [4, 16, 0, 2]
+    offsets[14] = [9, 0, 16, 4]
+    offsets[23] = [16, 3, 0, 11]
     starts = starts_for(offsets)
     case.write(100, m.LOOP_KP, 1024)
+    case.write(160, m.LOOP_KI, 64)
     records = []
+    phases = []
     for n, (start, offset) in enumerate(zip(starts, offsets)):
         if n == 6:
             case.tx.seed = 0x2A5
+        if n == 14:
+            case.tx.phase_offset = 3
+        if n == 23:
+            case.tx.phase_offset = 1
+        phases.append(case.tx.phase())
         records.append(case.send(start, offset))
         if n == 1:
             case.write(start + 400, m.PILOT_PHASE, 2)
@@ -239,16 +250,30 @@
             case.reads(start + 500, [m.PRBS_SEED, m.PILOT_PHASE])
         if n == 11:
             case.write(start + 350, m.PILOT_PHASE, 2)
+        if n == 13:
+            case.write(start + 350, m.PILOT_PHASE, 3)
+        if n == 22:
+            case.write(start + 350, m.PILOT_PHASE, 1)
 
     case.reads(quiet(records, 0), [m.STATUS])
     case.reads(quiet(records, 10), [m.STATUS, m.SYMBOL_COUNT])
+    case.reads(quiet(records, 11), [m.INTEG_AZ, m.INTEG_EL])
+    case.reads(quiet(records, 12), [m.STATUS, m.INTEG_AZ, m.INTEG_EL])
+    case.reads(quiet(records, 20), [m.STATUS])
+    case.reads(quiet(records, 21), [m.STATUS, m.PILOT_PHASE])
     cycle = case.reads(quiet(records, len(records) - 1), [m.STATUS, m.PILOT_PHASE, m.SYMBOL_COUNT])
     stim, ops, block = case.run(cycle + 100, taps)
 
-    warm = [s.warm_up for s in block.symbols]
-    expect(warm == [True] * 10 + [False] * 2 + [True] * 2, f"phase_seed warm-up pattern {warm}")
-    expect([s.phase for s in block.symbols[2:]] == [(n + 2) & 3 for n in range(2, 14)],
-           "phase_seed phase in use follows the transmitter after the write")
+    symbols = block.symbols
+    warm = [s.warm_up for s in symbols]
+    expect(warm == [True] * 10 + [False] * 4 + [True] * 8 + [False] + [True] * 8 + [False],
+           f"phase_seed warm-up pattern {warm}")
+    expect([s.phase for s in symbols[2:]] == phases[2:],
+           "phase_seed phase in use follows the transmitter after the first write")
+    expect(all(s.held == (False, False) for s in symbols[10:14]), "the loop runs across the rewrite of the offset")
+    moved = [symbols[n].integ != symbols[n - 1].integ for n in (12, 13)]
+    moved += [symbols[n].steer_az != symbols[n - 1].steer_az for n in (12, 13)]
+    expect(all(moved), "v and theta move on the symbols after the rewrite")
     return stim, ops, block
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -122,3 +122,29 @@
     block = two_symbols(128, quadrant=2)
     assert not block.drops
     assert len(block.symbols) == 2
+
+
+# PILOT PHASE
+@pytest.mark.parametrize("held, written, restarts", [
+    (2, 2, False), (0, 4, False), (3, 0xFFFFFFFF, False), (2, 3, True), (3, 1, True), (0, 2, True),
+])
+def test_pilot_phase_write_restarts_warm_up_only_on_a_change(held, written, restarts):
+    block = m.Block()
+    block._register_write(m.PILOT_PHASE, held)
+    block._open_group(400)
+    block.warm_left = 0
+
+    block._register_write(m.PILOT_PHASE, written)
+    group = block._open_group(1552)
+    assert block.warm_left == (m.WARM_UP_SYMBOLS if restarts else 0)
+    assert group.phase == (1 + written) & 3
+    assert block._register_read(m.PILOT_PHASE) == written & 3
+
+
+def test_second_write_back_to_the_held_offset_still_restarts():
+    block = m.Block()
+    block.warm_left = 0
+    block._register_write(m.PILOT_PHASE, 2)
+    block._register_write(m.PILOT_PHASE, 0)
+    block._open_group(400)
+    assert block.warm_left == m.WARM_UP_SYMBOLS
