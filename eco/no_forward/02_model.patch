--- a/model/stb_model.py
+++ b/model/stb_model.py
@@ -101,6 +101,7 @@
     mask: int = 0
     data: bytes = bytes(GRANULE)
     reason: int = 0
+    reasons: frozenset = frozenset()
 
 
 @dataclass
@@ -148,7 +149,11 @@
     def reset(self):
         self.values = {CTRL: 0, WATERMARK: self.line_entries - 8, TIMEOUT: 64}
 
-    fields = {CTRL: 0x1, WATERMARK: 0x7F, TIMEOUT: 0xFFFF}
+    fields = {CTRL: 0x3, WATERMARK: 0x7F, TIMEOUT: 0xFFFF}
+
+    @property
+    def no_forward(self):
+        return bool(self.values[CTRL] & 2)
 
     def write(self, offset, data, strb=0xF):
         offset &= 0xFC
@@ -278,25 +283,27 @@
             older_bytes |= set(e.granule_bytes(granule))
         holds_any = bool(held_bytes) or bool(older_bytes) or holder is not None
 
-        reason = 0
+        # Collect every reason; 4 only for a load that would read its bank
+        reasons = set()
         if line in in_pipeline:
-            reason = 1
-        elif older_bytes - set(held_bytes):
-            reason = 2
-        elif cap and holds_any and not (len(held_bytes) == GRANULE and holder is not None):
-            reason = 3
-        elif bank_taken and held_bytes:
-            reason = 4
-        elif same_offset:
-            reason = 5
-        if reason:
+            reasons.add(1)
+        if older_bytes - set(held_bytes):
+            reasons.add(2)
+        if cap and holds_any and not (len(held_bytes) == GRANULE and holder is not None):
+            reasons.add(3)
+        if same_offset:
+            reasons.add(5)
+        if self.registers.no_forward and (matches or holder is not None):
+            reasons.add(6)
+        if bank_taken and held_bytes and not reasons:
+            reasons.add(4)
+        if reasons:
             self.retries += 1
-            if reason in (2, 3):
-                for e in matches:
-                    e.drain_request = True
-                for e in holders:
-                    e.drain_request = True
-            return Answer(STATUS_RETRY, reason=reason)
+            if reasons & {2, 3, 6}:
+                for e in (self.open_line(line), self.open_region(region_of(granule))):
+                    if e is not None:
+                        e.drain_request = True
+            return Answer(STATUS_RETRY, reason=min(reasons), reasons=frozenset(reasons))
 
         mask = 0
         data = bytearray(GRANULE)
--- a/tests/model/test_stb_model.py
+++ b/tests/model/test_stb_model.py
@@ -165,6 +165,107 @@
     assert registers.read(m.WATERMARK | 3) == (m.OKAY, 40)
 
 
+# NO_FORWARD
+def no_forward(buffer, on=True):
+    buffer.registers.write(m.CTRL, 0x2 if on else 0x0, strb=0x1)
+
+
+def test_no_forward_register():
+    registers = m.Registers(48)
+    assert registers.write(m.CTRL, 0xFFFFFFFF) == m.OKAY
+    assert registers.read(m.CTRL) == (m.OKAY, 0x3)
+    assert registers.no_forward
+    assert registers.write(m.CTRL, 0x0, strb=0xE) == m.OKAY
+    assert registers.read(m.CTRL) == (m.OKAY, 0x3)
+    assert registers.write(m.CTRL, 0x2, strb=0x1) == m.OKAY
+    assert registers.read(m.CTRL) == (m.OKAY, 0x2)
+    registers.reset()
+    assert registers.read(m.CTRL) == (m.OKAY, 0x0)
+    assert not registers.no_forward
+
+
+def test_no_forward_retries_a_line_match_and_marks_the_open_entry():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0xD00, 0x00FF, data16(20)))
+    no_forward(buffer)
+    answer = buffer.load(0xD01)
+    assert answer.status == m.STATUS_RETRY and answer.reasons == {6}
+    assert answer.mask == 0 and not any(answer.data)
+    assert buffer.retries == 1
+    assert buffer.drain_reasons(buffer.entries[0]) == ["retry"]
+
+
+def test_no_forward_retries_a_tag_holder_only():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0xE05, tag=True, tag_only=True))
+    no_forward(buffer)
+    assert buffer.load(0xE05).reasons == {6}
+    assert buffer.entries[0].drain_request
+    assert buffer.load(0xE06).status == m.STATUS_NONE
+    assert buffer.load(0xE06, cap=True).status == m.STATUS_NONE
+    assert buffer.retries == 1
+
+
+def test_no_forward_leaves_a_load_without_match_or_holder():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0xF00, 0xFFFF, data16(21), tag=True))
+    no_forward(buffer)
+    for granule, cap in ((0xF04, False), (0xF04, True), (0x1F00, False)):
+        answer = buffer.load(granule, cap=cap)
+        assert answer.status == m.STATUS_NONE and answer.mask == 0
+    assert buffer.load(0xF04, same_offset=True).reasons == {5}
+    assert buffer.load(0xF04, in_pipeline={0xF04 >> 2}).reasons == {1}
+    assert not buffer.entries[0].drain_request
+
+
+def test_no_forward_retries_a_draining_match_and_marks_only_open_entries():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1100, 0xFFFF, data16(22)))
+    buffer.begin_drain(flush=True)
+    no_forward(buffer)
+    assert buffer.load(0x1100).reasons == {6}
+    assert not buffer.entries[0].drain_request
+    take(buffer, reference, m.Store(0x1101, 0xFFFF, data16(23)))
+    assert buffer.load(0x1100, cap=True).reasons == {2, 3, 6}
+    assert buffer.entries[1].drain_request
+
+
+def test_no_forward_with_other_reasons():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1200, 0xFFFF, data16(24), tag=True))
+    take(buffer, reference, m.Store(0x1207, tag=False, tag_only=True))
+    no_forward(buffer)
+    answer = buffer.load(0x1200, in_pipeline={0x1200 >> 2})
+    assert answer.reasons == {1, 6} and buffer.entries[0].drain_request
+    buffer.entries[0].drain_request = False
+    assert buffer.load(0x1200, same_offset=True).reasons == {5, 6}
+    assert buffer.entries[0].drain_request
+    assert buffer.load(0x1200, bank_taken=True).reasons == {6}
+    assert buffer.load(0x1207, cap=True).reasons == {3, 6}
+    assert buffer.entries[1].drain_request
+    no_forward(buffer, on=False)
+    assert buffer.load(0x1200, bank_taken=True).reasons == {4}
+    assert buffer.load(0x1200, cap=True).status == m.STATUS_SET
+
+
+def test_replay_after_the_drain_is_answered_without_retry():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1300, 0x0FF0, data16(25)))
+    take(buffer, reference, m.Store(0x1342, tag=True, tag_only=True))
+    no_forward(buffer)
+    assert buffer.load(0x1300).reasons == {6}
+    assert buffer.load(0x1342, cap=True).reasons == {3, 6}
+    while buffer.entries:
+        assert buffer.begin_drain() is not None
+        buffer.drain_oldest()
+    assert buffer.retries == 2
+    answer = buffer.load(0x1300)
+    assert answer.status == m.STATUS_NONE
+    assert m.check_answer(buffer, 0x1300, False, answer, *reference.granule(0x1300)) is None
+    answer = buffer.load(0x1342, cap=True)
+    assert answer.status == m.STATUS_NONE and buffer.view(0x1342, answer)[1]
+
+
 # Random traffic against the newest-store image
 @pytest.mark.parametrize("seed", [1, 2, 3])
 def test_random_traffic_matches_newest_stores(seed):
@@ -187,10 +288,14 @@
             buffer.begin_drain(flush=rng.random() < 0.5)
         elif action < 0.7 and buffer.entries and buffer.entries[0].draining:
             buffer.drain_oldest()
+        elif action < 0.72:
+            no_forward(buffer, on=rng.random() < 0.5)
         else:
             granule = rng.choice(granules)
             cap = rng.random() < 0.4
+            held = any(e.kind == "line" and e.line == m.line_of(granule) or e.holds_granule_tag(granule) for e in buffer.entries)
             answer = buffer.load(granule, cap=cap)
+            assert (6 in answer.reasons) == (buffer.registers.no_forward and held)
             expected_data, expected_tag = reference.granule(granule)
             m.check_answer(buffer, granule, cap, answer, expected_data, expected_tag)
     buffer.flush()
