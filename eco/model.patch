--- a/model/mtx_model.py
+++ b/model/mtx_model.py
@@ -466,10 +466,22 @@
             self.arrivals.append((judged + 1, mismatch_beat(record, entry, self.tick, judged)))
 
     def _serve_config(self, record, judged):
-        self._run_log(judged + 2)
         address = field(record, 23, 16)
-        if field(record, 29, 29):
-            self._write(address, field(record, 15, 0))
+        write = field(record, 29, 29)
+        if write and address == REG_CONTROL:
+            # CONTROL is written one edge before the counters, at the edge that counts the
+            # mismatches of the cycle ahead. Dispatch holds a configuration record while
+            # another is in flight and the model does not, so a write that finds the log
+            # past its edge takes the next one.
+            edge = max(judged, self.log_cycle)
+            self._run_log(edge)
+            self._log_step(edge, control=field(record, 15, 0))
+            self.log_cycle = edge + 1
+            self._run_log(edge + 2)
+        else:
+            self._run_log(judged + 2)
+            if write:
+                self._write(address, field(record, 15, 0))
         self.answers.append((judged + 3, answer_beat(record, self._read(address))))
 
     # counters
@@ -522,7 +534,7 @@
         # a counter write clears its flag, and no other address holds one
         self.saturated.discard(address)
         if address == REG_CONTROL:
-            self.registers[address] = data & 1
+            self.registers[address] = data & 3
             if data & 1:
                 self.armed = True
         elif address == REG_WINDOW:
@@ -563,7 +575,7 @@
             self._log_step(self.log_cycle)
             self.log_cycle += 1
 
-    def _log_step(self, cycle):
+    def _log_step(self, cycle, control=None):
         if self.output is not None and self.log_ready:
             self.log.append(self.output)
             self.output = None
@@ -582,6 +594,7 @@
         arriving = []
         while self.arrivals and self.arrivals[0][0] <= cycle:
             arriving.append(self.arrivals.popleft()[1])
+        stop = bool(arriving) and bool(self.registers[REG_CONTROL] & 2)
         if arriving and self.output is None and not self.ring and not self.queue:
             self.output = arriving.pop(0)
             self.logged = self._add(REG_LOGGED, self.logged, 1)
@@ -591,6 +604,15 @@
             self.logged = self._add(REG_LOGGED, self.logged, 1)
         self.dropped = self._add(REG_DROPPED, self.dropped, max(0, len(arriving) - free))
 
+        # stop on mismatch, judged against bit 1 before this edge
+        if control is not None:
+            # the write wins over a stop at this edge, because the mismatches counted here
+            # come from records ahead of it in the stream
+            self._write(REG_CONTROL, control)
+        elif stop:
+            # the model has no generator, so the stop clears run and nothing more
+            self.registers[REG_CONTROL] &= ~1
+
         # queue to ring, two writes a cycle or one while the ring drains
         moves = 1 if drained else 2
         while moves and self.queue and len(self.ring) < RING_PLACES:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -23,9 +23,9 @@
 )
 
 
-def armed(**options):
+def armed(control=1, **options):
     model = MtxModel(**options)
-    model.configure(0, config_write(mtx.REG_CONTROL, 1))
+    model.configure(0, config_write(mtx.REG_CONTROL, control))
     model.drain()
     model.log.clear()
     return model
@@ -727,3 +727,165 @@
     model.dispatch(1, full_group())
     assert peak(model) == (4, 1)
     assert model.count(0, CLASS_NO_FAULT) == 4
+
+
+# stop on mismatch
+
+def control(model):
+    return model.read_register(mtx.REG_CONTROL)
+
+
+def false_fault(bank=0, seq=0):
+    return load(granule_at(0, bank, 0), 0, fault=1, seq=seq)
+
+
+def test_stop_after_logged_mismatch():
+    model = armed(control=3)
+    read = config_read(mtx.REG_CONTROL)
+    model.dispatch(1, [read, load(granule_at(0, 1, 0), 0, seq=1), false_fault(seq=2), 0])
+    model.dispatch(1, [read, 0, 0, 0])
+    assert model.read_register(mtx.REG_LOGGED) == 1
+    assert model.read_register(mtx.REG_STATUS) & 8
+
+    # completions behind the stop are still checked and logged
+    model.dispatch(2, [false_fault(bank=2, seq=3), load(granule_at(0, 3, 0), 0, seq=4), 0, 0])
+    assert model.class_totals() == [2, 0, 0, 0, 2]
+    assert control(model) == 2
+
+    restart = config_write(mtx.REG_CONTROL, 3)
+    model.configure(3, restart)
+    model.drain()
+    assert model.answer_beats() == [mtx.answer_beat(read, 3), mtx.answer_beat(read, 2),
+                                    mtx.answer_beat(restart, 3)]
+    assert [beat >> 32 & 0x7F for beat in model.mismatch_beats()] == [2, 3]
+    assert model.read_register(mtx.REG_LOGGED) == 2
+
+    model.dispatch(4, [false_fault(bank=4, seq=5), 0, 0, 0])
+    assert control(model) == 2
+
+
+def test_stop_after_dropped_mismatch():
+    model = armed()
+    model.set_log_ready(False)
+    word = granule_at(0, 0, 0)
+    capacity = 1 + mtx.RING_PLACES + mtx.QUEUE_PLACES
+    beats = capacity // 4 + 1
+    for index in range(beats):
+        model.dispatch(5 + index, [load(word, 0, fault=1, seq=(4 * index + lane) % 128) for lane in range(4)])
+    assert model.read_register(mtx.REG_DROPPED) == 4 * beats - capacity
+    assert control(model) == 1
+
+    model.configure(5 + beats, config_write(mtx.REG_CONTROL, 3))
+    assert control(model) == 3
+    model.dispatch(6 + beats, [load(word, 0, fault=1), 0, 0, 0])
+    assert model.read_register(mtx.REG_LOGGED) == capacity
+    assert model.read_register(mtx.REG_DROPPED) == 4 * beats - capacity + 1
+    assert control(model) == 2
+    assert model.read_register(mtx.REG_STATUS) & 8
+
+
+def stream_after_restart(first):
+    model = armed(control=first)
+    read = config_read(mtx.REG_CONTROL)
+    model.dispatch(1, [false_fault(), read, 0, 0])
+    model.configure(2, config_write(mtx.REG_CONTROL, 1))
+    for index in range(40):
+        model.dispatch(5, [false_fault(bank=lane, seq=(4 * index + lane) % 128) for lane in range(4)])
+    model.dispatch(6, [read, config_read(mtx.REG_STATUS), 0, 0])
+    model.drain()
+    return model
+
+
+def test_stop_bit_clear_keeps_release_1_3_behaviour():
+    reference = stream_after_restart(first=1)
+    model = stream_after_restart(first=3)
+    assert [beat & 0xFFFF for beat in reference.answer_beats()[:2]] == [1, 1]
+    assert [beat & 0xFFFF for beat in model.answer_beats()[:2]] == [2, 1]
+    assert model.answer_beats()[2:] == reference.answer_beats()[2:]
+    assert model.answer_beats()[-2] & 0xFFFF == 1
+    assert model.mismatch_beats() == reference.mismatch_beats()
+    registers = [mtx.REG_CONTROL, mtx.REG_LOGGED, mtx.REG_DROPPED, mtx.REG_STATUS]
+    assert [model.read_register(address) for address in registers] == \
+        [reference.read_register(address) for address in registers]
+    assert model.read_register(mtx.REG_DROPPED) > 0
+
+
+# mismatches counted at the edge of the write, one edge later from its own group, or behind it
+@pytest.mark.parametrize("before, written, places, answer, after", [
+    (3, 0, "edge", 0, 0),
+    (3, 1, "edge", 1, 1),
+    (3, 2, "edge", 2, 2),
+    (3, 3, "edge", 3, 3),
+    (1, 3, "edge", 3, 3),
+    (3, 3, "edge+group", 2, 2),
+    (3, 1, "edge+group", 1, 1),
+    (1, 3, "group", 2, 2),
+    (3, 1, "group", 1, 1),
+    (1, 3, "behind", 3, 2),
+    (3, 1, "behind", 1, 1),
+])
+def test_control_write_and_mismatch(before, written, places, answer, after):
+    places = places.split("+")
+    model = armed(control=before)
+    assert control(model) == before
+    write = config_write(mtx.REG_CONTROL, written)
+    if "edge" in places:
+        model.dispatch(1, [load(granule_at(0, bank, 0), 0, fault=int(bank == 3)) for bank in range(4)])
+    group = [false_fault()] if "group" in places else []
+    group.append(write)
+    if "behind" in places:
+        group.append(false_fault(bank=1))
+    model.dispatch(1, group + [0] * (4 - len(group)))
+    model.drain()
+    assert model.answer_beats() == [mtx.answer_beat(write, answer)]
+    assert control(model) == after
+    assert model.read_register(mtx.REG_LOGGED) == len(places)
+
+
+def test_restart_among_mismatches():
+    model = armed(control=3)
+    restart = config_write(mtx.REG_CONTROL, 3)
+    model.dispatch(1, [false_fault(bank=lane, seq=lane) for lane in range(4)])
+    model.dispatch(1, [false_fault(bank=lane, seq=4 + lane) for lane in range(4)])
+    model.dispatch(1, [restart, 0, 0, 0])
+    model.drain()
+    assert model.answer_beats() == [mtx.answer_beat(restart, 3)]
+    assert control(model) == 3
+
+    model.dispatch(2, [false_fault(seq=8), 0, 0, 0])
+    assert control(model) == 2
+    assert model.read_register(mtx.REG_LOGGED) == 9
+
+
+def test_core_reset_clears_stop_bit():
+    model = armed(control=3)
+    assert control(model) == 3
+    model.core_reset()
+    assert control(model) == 0
+    assert not model.read_register(mtx.REG_STATUS) & 8
+
+    model.configure(0, config_write(mtx.REG_CONTROL, 1))
+    model.dispatch(1, [false_fault(), 0, 0, 0])
+    assert model.read_register(mtx.REG_LOGGED) == 1
+    assert control(model) == 1
+
+
+@pytest.mark.parametrize("data, value", [(2, 2), (3, 3), (0xFFFE, 2), (0xFFFF, 3)])
+def test_control_readback(data, value):
+    model = MtxModel()
+    write = config_write(mtx.REG_CONTROL, data)
+    read = config_read(mtx.REG_CONTROL)
+    model.configure(0, write)
+    model.configure(1, read)
+    model.drain()
+    assert model.answer_beats() == [mtx.answer_beat(write, value), mtx.answer_beat(read, value)]
+    # only bit 0 arms the block
+    assert bool(model.read_register(mtx.REG_STATUS) & 8) == bool(data & 1)
+
+
+def test_control_read_sees_only_stops_ahead():
+    model = armed(control=3)
+    read = config_read(mtx.REG_CONTROL)
+    model.dispatch(1, [read, false_fault(), read, 0])
+    model.drain()
+    assert model.answer_beats() == [mtx.answer_beat(read, 3), mtx.answer_beat(read, 2)]
