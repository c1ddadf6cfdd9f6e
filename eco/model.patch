diff -ruN a/model/mtx_model.py b/model/mtx_model.py
--- a/model/mtx_model.py
+++ b/model/mtx_model.py
@@ -15,6 +15,7 @@
 QUEUE_PLACES = 16
 RING_PLACES = 512
 SCRUB_WORDS_PER_TICK = 4
+COUNT_MAX = 0xFFFF
 
 KIND_EMPTY = 0
 KIND_COMPLETION = 1
@@ -45,6 +46,9 @@
 REG_DISCARDED = 0x0A
 REG_PEAK_CHECKS = 0x0B
 REG_PEAK_CYCLES = 0x0C
+REG_SATURATED_0 = 0x0D
+REG_SATURATED_1 = 0x0E
+REG_SATURATED_2 = 0x0F
 REG_COUNT_BASE = 0x40
 
 RESET_VALUES = {
@@ -62,6 +66,15 @@
     return REG_COUNT_BASE + 8 * agent + cls
 
 
+# counters flagged in the flag registers, lowest bit first
+SATURATED_BITS = {
+    REG_SATURATED_0: [count_address(agent, cls) for cls in (0, 1) for agent in range(AGENTS)],
+    REG_SATURATED_1: [count_address(agent, cls) for cls in (2, 3) for agent in range(AGENTS)],
+    REG_SATURATED_2: [count_address(agent, 4) for agent in range(AGENTS)]
+    + [REG_DROPPED, REG_LOGGED, REG_DISCARDED, REG_PEAK_CHECKS, REG_PEAK_CYCLES],
+}
+
+
 # shadow entry and the three rules
 
 class Entry(NamedTuple):
@@ -213,6 +226,7 @@
         self.discarded = 0
         self.peak_checks = 0
         self.peak_cycles = 0
+        self.saturated = set()
         self.armed = False
         self.shadow = [Entry()] * GRANULES
         self.scrubs = [Scrub() for _ in range(BANKS)]
@@ -408,7 +422,7 @@
             records = self.beats[slot]
             for record in records[:used[slot]]:
                 if kind_of(record) == KIND_COMPLETION and not self.armed:
-                    self.discarded = (self.discarded + 1) & 0xFFFF
+                    self.discarded = self._add(REG_DISCARDED, self.discarded, 1)
             self.beats[slot] = records[used[slot]:]
         while self.beats and not self.beats[0]:
             self.beats.popleft()
@@ -426,8 +440,9 @@
         span = max(slots) + 1
         start = self.cycle
         if len(group) == self.lanes:
-            self.peak_checks = (self.peak_checks + len(group)) & 0xFFFF
-            self.peak_cycles = (self.peak_cycles + span) & 0xFFFF
+            # PEAK_CHECKS takes the group's records in its first cycle, PEAK_CYCLES one in each
+            for step in range(span):
+                self._count_peak(len(group) if step == 0 else 0, 1)
         order = sorted(range(len(group)), key=lambda lane: (slots[lane], lane))
         for lane in order:
             record = group[lane]
@@ -444,7 +459,7 @@
         agent = field(record, 29, 27)
         entry = self.shadow[granule]
         cls = verdict(entry, self.tick, self.window, op, field(record, 23, 20), field(record, 24, 24))
-        self.counts[agent][cls] = (self.counts[agent][cls] + 1) & 0xFFFF
+        self.counts[agent][cls] = self._add(count_address(agent, cls), self.counts[agent][cls], 1)
         self.verdicts.append((record, cls))
         if is_mismatch(cls):
             self.mismatches += 1
@@ -457,6 +472,23 @@
             self._write(address, field(record, 15, 0))
         self.answers.append((judged + 3, answer_beat(record, self._read(address))))
 
+    # counters
+
+    def _add(self, address, value, step):
+        if value + step > COUNT_MAX:
+            self.saturated.add(address)
+            return COUNT_MAX
+        return value + step
+
+    def _count_peak(self, checks, cycles):
+        if {REG_PEAK_CHECKS, REG_PEAK_CYCLES} & self.saturated:
+            return
+        stop = self.peak_checks + checks > COUNT_MAX or self.peak_cycles + cycles > COUNT_MAX
+        self.peak_checks = min(self.peak_checks + checks, COUNT_MAX)
+        self.peak_cycles = min(self.peak_cycles + cycles, COUNT_MAX)
+        if stop:
+            self.saturated |= {REG_PEAK_CHECKS, REG_PEAK_CYCLES}
+
     # registers
 
     def _status(self):
@@ -478,12 +510,17 @@
             return self.peak_checks
         if address == REG_PEAK_CYCLES:
             return self.peak_cycles
+        if address in SATURATED_BITS:
+            return sum(1 << bit for bit, counter in enumerate(SATURATED_BITS[address])
+                       if counter in self.saturated)
         offset = address - REG_COUNT_BASE
         if 0 <= offset < 8 * AGENTS and offset % 8 < CLASSES:
             return self.counts[offset // 8][offset % 8]
         return 0
 
     def _write(self, address, data):
+        # a counter write clears its flag, and no other address holds one
+        self.saturated.discard(address)
         if address == REG_CONTROL:
             self.registers[address] = data & 1
             if data & 1:
@@ -547,12 +584,12 @@
             arriving.append(self.arrivals.popleft()[1])
         if arriving and self.output is None and not self.ring and not self.queue:
             self.output = arriving.pop(0)
-            self.logged = (self.logged + 1) & 0xFFFF
+            self.logged = self._add(REG_LOGGED, self.logged, 1)
         free = QUEUE_PLACES - len(self.queue)
         for beat in arriving[:free]:
             self.queue.append(beat)
-            self.logged = (self.logged + 1) & 0xFFFF
-        self.dropped = (self.dropped + max(0, len(arriving) - free)) & 0xFFFF
+            self.logged = self._add(REG_LOGGED, self.logged, 1)
+        self.dropped = self._add(REG_DROPPED, self.dropped, max(0, len(arriving) - free))
 
         # queue to ring, two writes a cycle or one while the ring drains
         moves = 1 if drained else 2
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -402,7 +402,7 @@
     model.configure(3, config_write(mtx.count_address(3, 0), 0xFFFF))
     model.dispatch(3, [mtx.completion(3, mtx.OP_RETAG, 0, word), config_read(mtx.count_address(3, 0)), 0, 0])
     model.drain()
-    assert model.log[-1] & 0xFFFFFFFF == 0
+    assert model.log[-1] & 0xFFFFFFFF == 0xFFFF
 
 
 def test_counter_read_sees_only_records_ahead():
@@ -473,3 +473,257 @@
     subprocess.run([sys.executable, str(REPOSITORY / "model" / "make_verdict_vectors.py"),
                     "--output", str(output)], check=True, capture_output=True)
     assert output.read_text() == (REPOSITORY / "tests" / "cases" / "verdict_vectors.hex").read_text()
+
+
+# saturating counters
+
+def preset(model, address, value, tick=1):
+    model.configure(tick, config_write(address, value))
+
+
+def flags(model):
+    return [model.read_register(address)
+            for address in (mtx.REG_SATURATED_0, mtx.REG_SATURATED_1, mtx.REG_SATURATED_2)]
+
+
+def full_group(agent=0, row=0):
+    return [load(granule_at(row, bank, 0), 0, agent=agent) for bank in range(4)]
+
+
+def record_of_class(model, agent, cls, tick):
+    granule = granule_at(agent, cls, 0)
+    if cls == CLASS_RACE:
+        model.issue_update(tick, granule, 5)
+        return load(granule, 5, agent=agent)
+    tag, fault = {CLASS_NO_FAULT: (0, 0), CLASS_FAULT: (3, 1), CLASS_MISSED: (3, 0), CLASS_FALSE: (0, 1)}[cls]
+    return load(granule, tag, fault, agent)
+
+
+def peak(model):
+    return model.read_register(mtx.REG_PEAK_CHECKS), model.read_register(mtx.REG_PEAK_CYCLES)
+
+
+def test_count_stops_at_limit_within_a_group():
+    model = armed()
+    address = mtx.count_address(2, CLASS_NO_FAULT)
+    preset(model, address, 0xFFFD)
+    model.dispatch(2, full_group(agent=2))
+    assert model.read_register(address) == 0xFFFF
+    assert flags(model) == [1 << 2, 0, 0]
+
+
+def test_step_ending_on_limit_leaves_flag_clear():
+    model = armed()
+    address = mtx.count_address(5, CLASS_NO_FAULT)
+    preset(model, address, 0xFFFB)
+    model.dispatch(2, full_group(agent=5))
+    assert model.read_register(address) == 0xFFFF
+    assert flags(model) == [0, 0, 0]
+    model.dispatch(3, [load(granule_at(1, 0, 0), 0, agent=5), 0, 0, 0])
+    assert model.read_register(address) == 0xFFFF
+    assert flags(model) == [1 << 5, 0, 0]
+
+
+def test_dropped_stops_at_limit():
+    model = armed()
+    preset(model, mtx.REG_DROPPED, 0xFFFE, tick=5)
+    # the last two beats find the queue full and lose three mismatches each
+    for index in range(8):
+        model.dispatch(5, [load(granule_at(0, lane, 0), 0, fault=1, seq=4 * index + lane) for lane in range(4)])
+    assert model.read_register(mtx.REG_DROPPED) == 0xFFFF
+    assert model.read_register(mtx.REG_LOGGED) == 26
+    assert flags(model) == [0, 0, 1 << 8]
+
+
+def test_logged_stops_at_limit():
+    model = armed()
+    preset(model, mtx.REG_LOGGED, 0xFFFE)
+    model.dispatch(2, [load(granule_at(0, bank, 0), 0, fault=1, seq=bank) for bank in range(4)])
+    assert model.read_register(mtx.REG_LOGGED) == 0xFFFF
+    assert model.read_register(mtx.REG_DROPPED) == 0
+    assert flags(model) == [0, 0, 1 << 9]
+    model.drain()
+    assert len(model.mismatch_beats()) == 4
+
+
+def test_discarded_stops_at_limit():
+    model = MtxModel()
+    preset(model, mtx.REG_DISCARDED, 0xFFFA, tick=0)
+    # two beats of completions, discarded in one cycle
+    model.dispatch(0, full_group())
+    model.dispatch(0, full_group(row=1))
+    assert model.read_register(mtx.REG_DISCARDED) == 0xFFFF
+    assert flags(model) == [0, 0, 1 << 10]
+
+
+def test_peak_pair_stops_together_and_keeps_its_ratio():
+    model = armed()
+    preset(model, mtx.REG_PEAK_CHECKS, 0xFFF8)
+    preset(model, mtx.REG_PEAK_CYCLES, 0x3FFE)
+    for row in range(4):
+        model.dispatch(2, full_group(row=row))
+    checks, cycles = peak(model)
+    assert (checks, cycles) == (0xFFFF, 0x4000)
+    assert abs(checks / cycles - mtx.LANES) < 1e-4 * mtx.LANES
+    assert flags(model) == [0, 0, 3 << 11]
+
+
+def test_peak_pair_stops_on_cycles_and_restarts_after_both_writes():
+    model = armed()
+    preset(model, mtx.REG_PEAK_CHECKS, 0x0100)
+    preset(model, mtx.REG_PEAK_CYCLES, 0xFFFF)
+    model.dispatch(2, full_group())
+    model.dispatch(2, full_group(row=1))
+    assert peak(model) == (0x0104, 0xFFFF)
+    assert flags(model) == [0, 0, 3 << 11]
+
+    preset(model, mtx.REG_PEAK_CHECKS, 0, tick=3)
+    model.dispatch(3, full_group())
+    assert peak(model) == (0, 0xFFFF)
+    assert flags(model) == [0, 0, 1 << 12]
+
+    preset(model, mtx.REG_PEAK_CYCLES, 0, tick=4)
+    model.dispatch(4, full_group())
+    assert peak(model) == (4, 1)
+    assert flags(model) == [0, 0, 0]
+
+
+def test_peak_checks_stop_in_first_cycle_of_a_slow_group():
+    model = armed()
+    preset(model, mtx.REG_PEAK_CHECKS, 0xFFFC)
+    preset(model, mtx.REG_PEAK_CYCLES, 0x0010)
+    # four records on one bank keep the lanes for four cycles
+    model.dispatch(2, [load(granule_at(row, 5, 0), 0) for row in range(4)])
+    assert peak(model) == (0xFFFF, 0x0011)
+    assert flags(model) == [0, 0, 3 << 11]
+
+
+def test_peak_pair_stopped_by_records_ahead_of_a_write():
+    model = armed()
+    preset(model, mtx.REG_PEAK_CHECKS, 0xFFFC)
+    preset(model, mtx.REG_PEAK_CYCLES, 5)
+    write = config_write(mtx.REG_PEAK_CHECKS, 0x0010)
+    model.dispatch(2, full_group()[:3] + [write])
+    model.drain()
+    assert model.answer_beats()[-1] == mtx.answer_beat(write, 0x0010)
+    assert peak(model) == (0x0010, 6)
+    model.dispatch(3, full_group(row=1))
+    assert peak(model) == (0x0010, 6)
+    assert flags(model) == [0, 0, 1 << 12]
+
+    preset(model, mtx.REG_PEAK_CYCLES, 0, tick=4)
+    model.dispatch(4, full_group(row=2))
+    assert peak(model) == (0x0014, 1)
+    assert flags(model) == [0, 0, 0]
+
+
+@pytest.mark.parametrize("agent, cls, register, bit", [
+    (0, CLASS_NO_FAULT, 0, 0),
+    (7, CLASS_FAULT, 0, 15),
+    (3, CLASS_RACE, 1, 3),
+    (4, CLASS_MISSED, 1, 12),
+    (6, CLASS_FALSE, 2, 6),
+])
+def test_count_flag_position(agent, cls, register, bit):
+    model = armed()
+    address = mtx.count_address(agent, cls)
+    preset(model, address, 0xFFFF)
+    model.dispatch(2, [record_of_class(model, agent, cls, 2), 0, 0, 0])
+    assert classes(model) == [cls]
+    assert model.read_register(address) == 0xFFFF
+    expected = [0, 0, 0]
+    expected[register] = 1 << bit
+    assert flags(model) == expected
+
+
+def test_every_count_flag_reads_back():
+    model = armed()
+    for agent in range(mtx.AGENTS):
+        for cls in range(mtx.CLASSES):
+            preset(model, mtx.count_address(agent, cls), 0xFFFF, tick=2)
+            model.dispatch(2, [record_of_class(model, agent, cls, 2), 0, 0, 0])
+    assert model.class_totals() == [0xFFFF * mtx.AGENTS] * mtx.CLASSES
+    assert flags(model) == [0xFFFF, 0xFFFF, 0x00FF]
+
+
+def test_flag_read_sees_only_records_ahead():
+    model = armed()
+    address = mtx.count_address(1, CLASS_NO_FAULT)
+    preset(model, address, 0xFFFE)
+    read = config_read(mtx.REG_SATURATED_0)
+    model.dispatch(2, [load(granule_at(0, 0, 0), 0, agent=1), read, load(granule_at(0, 1, 0), 0, agent=1), read])
+    model.drain()
+    assert model.answer_beats()[-2:] == [mtx.answer_beat(read, 0), mtx.answer_beat(read, 1 << 1)]
+    assert model.read_register(address) == 0xFFFF
+
+
+def test_counter_write_clears_its_flag():
+    model = armed()
+    address = mtx.count_address(2, CLASS_NO_FAULT)
+    preset(model, address, 0xFFFF)
+    model.dispatch(2, [load(granule_at(0, 0, 0), 0, agent=2), 0, 0, 0])
+    assert model.read_register(address) == 0xFFFF
+    assert flags(model) == [1 << 2, 0, 0]
+
+    preset(model, address, 0x0020, tick=3)
+    assert flags(model) == [0, 0, 0]
+    model.dispatch(3, [load(granule_at(0, 1, 0), 0, agent=2), 0, 0, 0])
+    assert model.read_register(address) == 0x0021
+
+
+def test_counter_write_of_limit_leaves_flag_clear():
+    model = armed()
+    address = mtx.count_address(4, CLASS_NO_FAULT)
+    preset(model, address, 0xFFFF)
+    assert flags(model) == [0, 0, 0]
+
+    # the record ahead of the write would set the flag in the cycle of the write
+    write = config_write(address, 0xFFFF)
+    model.dispatch(2, [load(granule_at(0, 0, 0), 0, agent=4), write, 0, 0])
+    model.drain()
+    assert model.answer_beats()[-1] == mtx.answer_beat(write, 0xFFFF)
+    assert flags(model) == [0, 0, 0]
+
+    model.dispatch(3, [load(granule_at(0, 1, 0), 0, agent=4), 0, 0, 0])
+    assert model.read_register(address) == 0xFFFF
+    assert flags(model) == [1 << 4, 0, 0]
+
+
+def test_flag_register_writes_are_ignored():
+    model = armed()
+    address = mtx.count_address(1, CLASS_FAULT)
+    preset(model, address, 0xFFFF)
+    model.dispatch(2, [record_of_class(model, 1, CLASS_FAULT, 2), 0, 0, 0])
+    assert model.read_register(address) == 0xFFFF
+    writes = [config_write(mtx.REG_SATURATED_0, 0), config_write(mtx.REG_SATURATED_1, 0xFFFF),
+              config_write(mtx.REG_SATURATED_2, 0xFFFF)]
+    for write in writes:
+        model.configure(3, write)
+    model.drain()
+    assert model.answer_beats()[-3:] == [mtx.answer_beat(writes[0], 1 << 9), mtx.answer_beat(writes[1], 0),
+                                         mtx.answer_beat(writes[2], 0)]
+    assert flags(model) == [1 << 9, 0, 0]
+    assert model.read_register(address) == 0xFFFF
+
+
+def test_core_reset_clears_counters_and_flags():
+    model = armed()
+    for cls in (CLASS_NO_FAULT, CLASS_RACE, CLASS_FALSE):
+        preset(model, mtx.count_address(0, cls), 0xFFFF, tick=2)
+        model.dispatch(2, [record_of_class(model, 0, cls, 2), 0, 0, 0])
+    preset(model, mtx.REG_LOGGED, 0xFFFF, tick=2)
+    preset(model, mtx.REG_PEAK_CYCLES, 0xFFFF, tick=2)
+    model.dispatch(2, full_group(row=1))
+    model.dispatch(2, [load(granule_at(2, 0, 0), 0, fault=1), 0, 0, 0])
+    assert flags(model) == [1, 1, 1 | 1 << 9 | 3 << 11]
+
+    model.core_reset()
+    registers = [mtx.REG_DROPPED, mtx.REG_LOGGED, mtx.REG_DISCARDED, mtx.REG_PEAK_CHECKS, mtx.REG_PEAK_CYCLES]
+    assert [model.read_register(address) for address in registers] == [0] * 5
+    assert model.class_totals() == [0] * mtx.CLASSES
+    assert flags(model) == [0, 0, 0]
+
+    model.configure(0, config_write(mtx.REG_CONTROL, 1))
+    model.dispatch(1, full_group())
+    assert peak(model) == (4, 1)
+    assert model.count(0, CLASS_NO_FAULT) == 4
