diff --git a/model/stb_model.py b/model/stb_model.py
index 281709d..6399a27 100644
--- a/model/stb_model.py
+++ b/model/stb_model.py
@@ -149,12 +149,16 @@ class Registers:
     def reset(self):
         self.values = {CTRL: 0, WATERMARK: self.line_entries - 8, TIMEOUT: 64}
 
-    fields = {CTRL: 0x3, WATERMARK: 0x7F, TIMEOUT: 0xFFFF}
+    fields = {CTRL: 0x7, WATERMARK: 0x7F, TIMEOUT: 0xFFFF}
 
     @property
     def no_forward(self):
         return bool(self.values[CTRL] & 2)
 
+    @property
+    def no_cap_forward(self):
+        return bool(self.values[CTRL] & 4)
+
     def write(self, offset, data, strb=0xF):
         offset &= 0xFC
         if offset not in self.fields:
@@ -293,7 +297,8 @@ class StoreBuffer:
             reasons.add(3)
         if same_offset:
             reasons.add(5)
-        if self.registers.no_forward and (matches or holder is not None):
+        refused = self.registers.no_forward or (cap and self.registers.no_cap_forward)
+        if refused and (matches or holder is not None):
             reasons.add(6)
         if bank_taken and held_bytes and not reasons:
             reasons.add(4)
diff --git a/tests/model/test_stb_model.py b/tests/model/test_stb_model.py
index eaa1c90..ec0b317 100644
--- a/tests/model/test_stb_model.py
+++ b/tests/model/test_stb_model.py
@@ -173,10 +173,10 @@ def no_forward(buffer, on=True):
 def test_no_forward_register():
     registers = m.Registers(48)
     assert registers.write(m.CTRL, 0xFFFFFFFF) == m.OKAY
-    assert registers.read(m.CTRL) == (m.OKAY, 0x3)
+    assert registers.read(m.CTRL) == (m.OKAY, 0x7)
     assert registers.no_forward
     assert registers.write(m.CTRL, 0x0, strb=0xE) == m.OKAY
-    assert registers.read(m.CTRL) == (m.OKAY, 0x3)
+    assert registers.read(m.CTRL) == (m.OKAY, 0x7)
     assert registers.write(m.CTRL, 0x2, strb=0x1) == m.OKAY
     assert registers.read(m.CTRL) == (m.OKAY, 0x2)
     registers.reset()
@@ -266,6 +266,118 @@ def test_replay_after_the_drain_is_answered_without_retry():
     assert answer.status == m.STATUS_NONE and buffer.view(0x1342, answer)[1]
 
 
+# NO_CAP_FORWARD
+def write_ctrl(buffer, no_forward=False, no_cap_forward=False):
+    buffer.registers.write(m.CTRL, int(no_forward) << 1 | int(no_cap_forward) << 2, strb=0x1)
+
+
+def test_no_cap_forward_register():
+    registers = m.Registers(48)
+    assert registers.write(m.CTRL, 0xFFFFFFFF) == m.OKAY
+    assert registers.read(m.CTRL) == (m.OKAY, 0x7)
+    assert registers.no_cap_forward and registers.no_forward
+    assert registers.write(m.CTRL, 0x0, strb=0xE) == m.OKAY
+    assert registers.read(m.CTRL) == (m.OKAY, 0x7)
+    assert registers.write(m.CTRL, 0x4, strb=0x1) == m.OKAY
+    assert registers.read(m.CTRL) == (m.OKAY, 0x4)
+    assert registers.no_cap_forward and not registers.no_forward
+    registers.reset()
+    assert registers.read(m.CTRL) == (m.OKAY, 0x0)
+    assert not registers.no_cap_forward
+    assert registers.write(m.CTRL, 0x4, strb=0xE) == m.OKAY
+    assert registers.read(m.CTRL) == (m.OKAY, 0x0)
+
+
+def test_no_cap_forward_retries_a_capability_load_and_forwards_a_plain_one():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1400, 0xFFFF, data16(30), tag=True))
+    answer = buffer.load(0x1400, cap=True)
+    assert answer.status == m.STATUS_SET and answer.mask == 0xFFFF
+    write_ctrl(buffer, no_cap_forward=True)
+    plain = buffer.load(0x1400)
+    assert plain == answer
+    assert not buffer.entries[0].drain_request and buffer.retries == 0
+    refused = buffer.load(0x1400, cap=True)
+    assert refused.status == m.STATUS_RETRY and refused.reasons == {6}
+    assert refused.mask == 0 and not any(refused.data)
+    assert buffer.retries == 1
+    assert buffer.drain_reasons(buffer.entries[0]) == ["retry"]
+
+
+def test_no_cap_forward_retries_a_line_match_without_the_granule():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1500, 0x00FF, data16(31)))
+    assert buffer.load(0x1501, cap=True).status == m.STATUS_NONE
+    write_ctrl(buffer, no_cap_forward=True)
+    assert buffer.load(0x1501).status == m.STATUS_NONE
+    assert not buffer.entries[0].drain_request
+    assert buffer.load(0x1501, cap=True).reasons == {6}
+    assert buffer.entries[0].drain_request
+
+
+def test_no_cap_forward_on_a_tag_holder_and_on_neither():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1605, tag=True, tag_only=True))
+    write_ctrl(buffer, no_cap_forward=True)
+    plain = buffer.load(0x1605)
+    assert plain.status == m.STATUS_SET and plain.mask == 0
+    assert not buffer.entries[0].drain_request
+    assert buffer.load(0x1606, cap=True).status == m.STATUS_NONE
+    assert buffer.load(0x2605, cap=True).status == m.STATUS_NONE
+    assert buffer.retries == 0
+    assert buffer.load(0x1605, cap=True).reasons == {3, 6}
+    assert buffer.entries[0].drain_request
+
+
+def test_no_cap_forward_retries_a_draining_match_and_marks_only_open_entries():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1700, 0xFFFF, data16(32), tag=True))
+    buffer.begin_drain(flush=True)
+    take(buffer, reference, m.Store(0x1703, tag=False, tag_only=True))
+    write_ctrl(buffer, no_cap_forward=True)
+    assert buffer.load(0x1700).status == m.STATUS_SET
+    assert buffer.load(0x1700, cap=True).reasons == {6}
+    assert not buffer.entries[0].drain_request
+    assert buffer.entries[1].drain_request
+
+
+def test_no_forward_governs_no_cap_forward():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1800, 0xFFFF, data16(33), tag=True))
+    for no_forward, no_cap_forward in ((True, False), (True, True)):
+        write_ctrl(buffer, no_forward, no_cap_forward)
+        assert buffer.load(0x1800).reasons == {6}
+        assert buffer.load(0x1800, cap=True).reasons == {6}
+    write_ctrl(buffer, no_cap_forward=True)
+    assert buffer.load(0x1800).status == m.STATUS_SET
+    write_ctrl(buffer)
+    assert buffer.load(0x1800, cap=True).status == m.STATUS_SET
+    assert buffer.retries == 4
+
+
+def test_no_cap_forward_with_other_reasons():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1900, 0xFFFF, data16(34), tag=True))
+    write_ctrl(buffer, no_cap_forward=True)
+    assert buffer.load(0x1900, cap=True, in_pipeline={0x1900 >> 2}).reasons == {1, 6}
+    assert buffer.load(0x1900, cap=True, same_offset=True).reasons == {5, 6}
+    assert buffer.load(0x1900, cap=True, bank_taken=True).reasons == {6}
+    assert buffer.load(0x1900, bank_taken=True).reasons == {4}
+    assert buffer.load(0x1900, in_pipeline={0x1900 >> 2}).reasons == {1}
+
+
+def test_capability_replay_after_the_drain_under_no_cap_forward():
+    buffer, reference = fresh()
+    take(buffer, reference, m.Store(0x1A00, 0xFFFF, data16(35), tag=True))
+    write_ctrl(buffer, no_cap_forward=True)
+    assert buffer.load(0x1A00, cap=True).reasons == {6}
+    assert buffer.begin_drain() is buffer.entries[0]
+    buffer.drain_oldest()
+    answer = buffer.load(0x1A00, cap=True)
+    assert answer.status == m.STATUS_NONE
+    assert buffer.view(0x1A00, answer) == reference.granule(0x1A00)
+
+
 # Random traffic against the newest-store image
 @pytest.mark.parametrize("seed", [1, 2, 3])
 def test_random_traffic_matches_newest_stores(seed):
@@ -289,13 +401,14 @@ def test_random_traffic_matches_newest_stores(seed):
         elif action < 0.7 and buffer.entries and buffer.entries[0].draining:
             buffer.drain_oldest()
         elif action < 0.72:
-            no_forward(buffer, on=rng.random() < 0.5)
+            write_ctrl(buffer, rng.random() < 0.5, rng.random() < 0.5)
         else:
             granule = rng.choice(granules)
             cap = rng.random() < 0.4
             held = any(e.kind == "line" and e.line == m.line_of(granule) or e.holds_granule_tag(granule) for e in buffer.entries)
             answer = buffer.load(granule, cap=cap)
-            assert (6 in answer.reasons) == (buffer.registers.no_forward and held)
+            refused = buffer.registers.no_forward or (cap and buffer.registers.no_cap_forward)
+            assert (6 in answer.reasons) == (refused and held)
             expected_data, expected_tag = reference.granule(granule)
             m.check_answer(buffer, granule, cap, answer, expected_data, expected_tag)
     buffer.flush()
