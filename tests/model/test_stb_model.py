"""Vanth-STB reference model tests"""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import stb_model as m  # noqa: E402


def data16(seed):
    return bytes((seed * 7 + b) & 0xFF for b in range(16))


def fresh():
    memory = m.Memory()
    return m.StoreBuffer(memory=memory), m.Reference(memory)


def take(buffer, reference, store):
    reference.store(store)
    return buffer.store(store)


# Merge and allocation
def test_stores_to_one_line_share_an_entry():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x100, 0x00FF, data16(1)))
    take(buffer, reference, m.Store(0x101, 0xFFFF, data16(2), tag=True))
    assert len(buffer.entries) == 1
    entry = buffer.entries[0]
    assert len(entry.bytes) == 24
    assert entry.held[:2] == [True, True]
    assert entry.tags[:2] == [False, True]


def test_partial_write_clears_tag_and_zero_enables_do_nothing():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x200, 0xFFFF, data16(3), tag=True))
    take(buffer, reference, m.Store(0x200, 0x0001, data16(4), tag=True))
    take(buffer, reference, m.Store(0x240, 0x0000, data16(5)))
    assert len(buffer.entries) == 1
    assert buffer.entries[0].tags[0] is False


def test_store_to_draining_line_allocates_new_entry():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x300, 0x00FF, data16(6)))
    assert buffer.begin_drain(flush=True) is buffer.entries[0]
    take(buffer, reference, m.Store(0x300, 0xFF00, data16(7)))
    assert [e.draining for e in buffer.entries] == [True, False]
    answer = buffer.load(0x300)
    assert answer.status == m.STATUS_RETRY and answer.reason == 2


def test_store_waits_for_a_free_entry():
    buffer = m.StoreBuffer(line_entries=2)
    buffer.registers.values[m.WATERMARK] = 100
    assert buffer.store(m.Store(0x10, 0x1, data16(1)))
    assert buffer.store(m.Store(0x20, 0x1, data16(1)))
    assert not buffer.store(m.Store(0x30, 0x1, data16(1)))
    assert buffer.drain_reasons(buffer.entries[0]) == ["waiting"]
    buffer.begin_drain()
    buffer.drain_oldest()
    assert not buffer.waiting and len(buffer.entries) == 2


def test_line_behind_a_store_stream_drains_at_the_hold_timeout():
    buffer, reference = fresh()
    buffer.registers.values[m.TIMEOUT] = 40
    take(buffer, reference, m.Store(0x500, 0x0FF0, data16(8)))
    for cycle in range(39):
        take(buffer, reference, m.Store(0x504, 1 << (cycle % 8), data16(cycle)))
        buffer.tick()
        assert buffer.begin_drain() is None
    take(buffer, reference, m.Store(0x504, 0x1, data16(9)))
    buffer.tick()
    sealed = buffer.begin_drain()
    assert sealed is not None and sealed.line == 0x500 >> 2
    assert buffer.drain_reasons(buffer.entries[1]) == []


# Loads and retry reasons
def test_store_in_input_pipeline_retries():
    buffer, _ = fresh()
    assert buffer.load(0x400, in_pipeline={0x400 >> 2}).reason == 1


def test_capability_rules():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x500, 0x00FF, data16(8), tag=True))
    take(buffer, reference, m.Store(0x501, 0xFFFF, data16(9), tag=False))
    take(buffer, reference, m.Store(0x502, 0xFFFF, data16(10), tag=True))
    take(buffer, reference, m.Store(0x507, tag=True, tag_only=True))
    assert buffer.load(0x500, cap=True).reason == 3
    assert buffer.load(0x501, cap=True).status == m.STATUS_CLEAR
    assert buffer.load(0x502, cap=True).status == m.STATUS_SET
    assert buffer.load(0x507, cap=True).reason == 3
    plain = buffer.load(0x507)
    assert plain.status == m.STATUS_SET and plain.mask == 0
    assert buffer.entries[0].drain_request


def test_bank_taken_and_same_offset():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x600, 0xFFFF, data16(11)))
    assert buffer.load(0x600, bank_taken=True).reason == 4
    assert buffer.load(0x640, bank_taken=True).status == m.STATUS_NONE
    assert buffer.load(0x640, same_offset=True).reason == 5


def test_sealed_line_then_tag_entry_takes_youngest_tag():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x700, 0xFFFF, data16(12), tag=True))
    buffer.begin_drain(flush=True)
    take(buffer, reference, m.Store(0x700, tag=False, tag_only=True))
    assert [e.kind for e in buffer.entries] == ["line", "tag"]
    answer = buffer.load(0x700, cap=True)
    assert answer.status == m.STATUS_CLEAR and answer.mask == 0xFFFF


def test_sealed_tag_entry_then_line_takes_youngest_tag():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x801, tag=True, tag_only=True))
    buffer.begin_drain(flush=True)
    take(buffer, reference, m.Store(0x801, 0xFFFF, data16(13), tag=False))
    answer = buffer.load(0x801, cap=True)
    assert answer.status == m.STATUS_CLEAR and answer.mask == 0xFFFF


def test_data_store_takes_tag_from_open_tag_entry():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x902, tag=True, tag_only=True))
    take(buffer, reference, m.Store(0x902, 0xFFFF, data16(14), tag=False))
    tag_entry, line_entry = buffer.entries
    assert not tag_entry.held[0x902 & 63]
    assert line_entry.held[2]


# Drain order and beats
def test_beats_are_clear_data_set():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0xA01, 0xFFFF, data16(15), tag=True))
    take(buffer, reference, m.Store(0xA02, 0x000F, data16(16)))
    beats = m.StoreBuffer.beats(buffer.entries[0])
    assert [b.port for b in beats] == ["tag", "line", "tag"]
    lane = ((0xA01 >> 2) & 15) * 4
    assert beats[0].mask == 0b110 << lane and beats[0].tags == 0
    assert beats[1].mask == 0xFFFF << 16 | 0xF << 32
    assert beats[2].mask == beats[2].tags == 0b10 << lane


def test_register_map():
    registers = m.Registers(48)
    assert registers.read(m.WATERMARK) == (m.OKAY, 40)
    assert registers.read(m.TIMEOUT) == (m.OKAY, 64)
    assert registers.read(m.PARAMS) == (m.OKAY, 48 | 8 << 8)
    assert registers.write(m.TIMEOUT, 0xABCD5678, strb=0b0010) == m.OKAY
    assert registers.read(m.TIMEOUT) == (m.OKAY, 0x5640)
    assert registers.write(m.STATUS, 1) == m.SLVERR
    assert registers.read(0x18) == (m.SLVERR, 0)
    assert registers.read(m.WATERMARK | 3) == (m.OKAY, 40)


# NO_FORWARD
def no_forward(buffer, on=True):
    buffer.registers.write(m.CTRL, 0x2 if on else 0x0, strb=0x1)


def test_no_forward_register():
    registers = m.Registers(48)
    assert registers.write(m.CTRL, 0xFFFFFFFF) == m.OKAY
    assert registers.read(m.CTRL) == (m.OKAY, 0x7)
    assert registers.no_forward
    assert registers.write(m.CTRL, 0x0, strb=0xE) == m.OKAY
    assert registers.read(m.CTRL) == (m.OKAY, 0x7)
    assert registers.write(m.CTRL, 0x2, strb=0x1) == m.OKAY
    assert registers.read(m.CTRL) == (m.OKAY, 0x2)
    registers.reset()
    assert registers.read(m.CTRL) == (m.OKAY, 0x0)
    assert not registers.no_forward


def test_no_forward_retries_a_line_match_and_marks_the_open_entry():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0xD00, 0x00FF, data16(20)))
    no_forward(buffer)
    answer = buffer.load(0xD01)
    assert answer.status == m.STATUS_RETRY and answer.reasons == {6}
    assert answer.mask == 0 and not any(answer.data)
    assert buffer.retries == 1
    assert buffer.drain_reasons(buffer.entries[0]) == ["retry"]


def test_no_forward_retries_a_tag_holder_only():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0xE05, tag=True, tag_only=True))
    no_forward(buffer)
    assert buffer.load(0xE05).reasons == {6}
    assert buffer.entries[0].drain_request
    assert buffer.load(0xE06).status == m.STATUS_NONE
    assert buffer.load(0xE06, cap=True).status == m.STATUS_NONE
    assert buffer.retries == 1


def test_no_forward_leaves_a_load_without_match_or_holder():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0xF00, 0xFFFF, data16(21), tag=True))
    no_forward(buffer)
    for granule, cap in ((0xF04, False), (0xF04, True), (0x1F00, False)):
        answer = buffer.load(granule, cap=cap)
        assert answer.status == m.STATUS_NONE and answer.mask == 0
    assert buffer.load(0xF04, same_offset=True).reasons == {5}
    assert buffer.load(0xF04, in_pipeline={0xF04 >> 2}).reasons == {1}
    assert not buffer.entries[0].drain_request


def test_no_forward_retries_a_draining_match_and_marks_only_open_entries():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1100, 0xFFFF, data16(22)))
    buffer.begin_drain(flush=True)
    no_forward(buffer)
    assert buffer.load(0x1100).reasons == {6}
    assert not buffer.entries[0].drain_request
    take(buffer, reference, m.Store(0x1101, 0xFFFF, data16(23)))
    assert buffer.load(0x1100, cap=True).reasons == {2, 3, 6}
    assert buffer.entries[1].drain_request


def test_no_forward_with_other_reasons():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1200, 0xFFFF, data16(24), tag=True))
    take(buffer, reference, m.Store(0x1207, tag=False, tag_only=True))
    no_forward(buffer)
    answer = buffer.load(0x1200, in_pipeline={0x1200 >> 2})
    assert answer.reasons == {1, 6} and buffer.entries[0].drain_request
    buffer.entries[0].drain_request = False
    assert buffer.load(0x1200, same_offset=True).reasons == {5, 6}
    assert buffer.entries[0].drain_request
    assert buffer.load(0x1200, bank_taken=True).reasons == {6}
    assert buffer.load(0x1207, cap=True).reasons == {3, 6}
    assert buffer.entries[1].drain_request
    no_forward(buffer, on=False)
    assert buffer.load(0x1200, bank_taken=True).reasons == {4}
    assert buffer.load(0x1200, cap=True).status == m.STATUS_SET


def test_replay_after_the_drain_is_answered_without_retry():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1300, 0x0FF0, data16(25)))
    take(buffer, reference, m.Store(0x1342, tag=True, tag_only=True))
    no_forward(buffer)
    assert buffer.load(0x1300).reasons == {6}
    assert buffer.load(0x1342, cap=True).reasons == {3, 6}
    while buffer.entries:
        assert buffer.begin_drain() is not None
        buffer.drain_oldest()
    assert buffer.retries == 2
    answer = buffer.load(0x1300)
    assert answer.status == m.STATUS_NONE
    assert m.check_answer(buffer, 0x1300, False, answer, *reference.granule(0x1300)) is None
    answer = buffer.load(0x1342, cap=True)
    assert answer.status == m.STATUS_NONE and buffer.view(0x1342, answer)[1]


# NO_CAP_FORWARD
def write_ctrl(buffer, no_forward=False, no_cap_forward=False):
    buffer.registers.write(m.CTRL, int(no_forward) << 1 | int(no_cap_forward) << 2, strb=0x1)


def test_no_cap_forward_register():
    registers = m.Registers(48)
    assert registers.write(m.CTRL, 0xFFFFFFFF) == m.OKAY
    assert registers.read(m.CTRL) == (m.OKAY, 0x7)
    assert registers.no_cap_forward and registers.no_forward
    assert registers.write(m.CTRL, 0x0, strb=0xE) == m.OKAY
    assert registers.read(m.CTRL) == (m.OKAY, 0x7)
    assert registers.write(m.CTRL, 0x4, strb=0x1) == m.OKAY
    assert registers.read(m.CTRL) == (m.OKAY, 0x4)
    assert registers.no_cap_forward and not registers.no_forward
    registers.reset()
    assert registers.read(m.CTRL) == (m.OKAY, 0x0)
    assert not registers.no_cap_forward
    assert registers.write(m.CTRL, 0x4, strb=0xE) == m.OKAY
    assert registers.read(m.CTRL) == (m.OKAY, 0x0)


def test_no_cap_forward_retries_a_capability_load_and_forwards_a_plain_one():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1400, 0xFFFF, data16(30), tag=True))
    answer = buffer.load(0x1400, cap=True)
    assert answer.status == m.STATUS_SET and answer.mask == 0xFFFF
    write_ctrl(buffer, no_cap_forward=True)
    plain = buffer.load(0x1400)
    assert plain == answer
    assert not buffer.entries[0].drain_request and buffer.retries == 0
    refused = buffer.load(0x1400, cap=True)
    assert refused.status == m.STATUS_RETRY and refused.reasons == {6}
    assert refused.mask == 0 and not any(refused.data)
    assert buffer.retries == 1
    assert buffer.drain_reasons(buffer.entries[0]) == ["retry"]


def test_no_cap_forward_retries_a_line_match_without_the_granule():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1500, 0x00FF, data16(31)))
    assert buffer.load(0x1501, cap=True).status == m.STATUS_NONE
    write_ctrl(buffer, no_cap_forward=True)
    assert buffer.load(0x1501).status == m.STATUS_NONE
    assert not buffer.entries[0].drain_request
    assert buffer.load(0x1501, cap=True).reasons == {6}
    assert buffer.entries[0].drain_request


def test_no_cap_forward_on_a_tag_holder_and_on_neither():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1605, tag=True, tag_only=True))
    write_ctrl(buffer, no_cap_forward=True)
    plain = buffer.load(0x1605)
    assert plain.status == m.STATUS_SET and plain.mask == 0
    assert not buffer.entries[0].drain_request
    assert buffer.load(0x1606, cap=True).status == m.STATUS_NONE
    assert buffer.load(0x2605, cap=True).status == m.STATUS_NONE
    assert buffer.retries == 0
    assert buffer.load(0x1605, cap=True).reasons == {3, 6}
    assert buffer.entries[0].drain_request


def test_no_cap_forward_retries_a_draining_match_and_marks_only_open_entries():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1700, 0xFFFF, data16(32), tag=True))
    buffer.begin_drain(flush=True)
    take(buffer, reference, m.Store(0x1703, tag=False, tag_only=True))
    write_ctrl(buffer, no_cap_forward=True)
    assert buffer.load(0x1700).status == m.STATUS_SET
    assert buffer.load(0x1700, cap=True).reasons == {6}
    assert not buffer.entries[0].drain_request
    assert buffer.entries[1].drain_request


def test_no_forward_governs_no_cap_forward():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1800, 0xFFFF, data16(33), tag=True))
    for no_forward, no_cap_forward in ((True, False), (True, True)):
        write_ctrl(buffer, no_forward, no_cap_forward)
        assert buffer.load(0x1800).reasons == {6}
        assert buffer.load(0x1800, cap=True).reasons == {6}
    write_ctrl(buffer, no_cap_forward=True)
    assert buffer.load(0x1800).status == m.STATUS_SET
    write_ctrl(buffer)
    assert buffer.load(0x1800, cap=True).status == m.STATUS_SET
    assert buffer.retries == 4


def test_no_cap_forward_with_other_reasons():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1900, 0xFFFF, data16(34), tag=True))
    write_ctrl(buffer, no_cap_forward=True)
    assert buffer.load(0x1900, cap=True, in_pipeline={0x1900 >> 2}).reasons == {1, 6}
    assert buffer.load(0x1900, cap=True, same_offset=True).reasons == {5, 6}
    assert buffer.load(0x1900, cap=True, bank_taken=True).reasons == {6}
    assert buffer.load(0x1900, bank_taken=True).reasons == {4}
    assert buffer.load(0x1900, in_pipeline={0x1900 >> 2}).reasons == {1}


def test_capability_replay_after_the_drain_under_no_cap_forward():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0x1A00, 0xFFFF, data16(35), tag=True))
    write_ctrl(buffer, no_cap_forward=True)
    assert buffer.load(0x1A00, cap=True).reasons == {6}
    assert buffer.begin_drain() is buffer.entries[0]
    buffer.drain_oldest()
    answer = buffer.load(0x1A00, cap=True)
    assert answer.status == m.STATUS_NONE
    assert buffer.view(0x1A00, answer) == reference.granule(0x1A00)


# Random traffic against the newest-store image
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_traffic_matches_newest_stores(seed):
    rng = random.Random(seed)
    buffer, reference = fresh()
    granules = [0x1000 + rng.randrange(64) for _ in range(24)]
    for step in range(3000):
        action = rng.random()
        if action < 0.5:
            kind = rng.random()
            store = m.Store(rng.choice(granules), data=bytes(rng.randrange(256) for _ in range(16)), tag=rng.random() < 0.5)
            if kind < 0.2:
                store.tag_only = True
            elif kind < 0.5:
                store.be = 0xFFFF
            else:
                store.be = rng.randrange(1, 0xFFFF)
            take(buffer, reference, store)
        elif action < 0.6:
            buffer.begin_drain(flush=rng.random() < 0.5)
        elif action < 0.7 and buffer.entries and buffer.entries[0].draining:
            buffer.drain_oldest()
        elif action < 0.72:
            write_ctrl(buffer, rng.random() < 0.5, rng.random() < 0.5)
        else:
            granule = rng.choice(granules)
            cap = rng.random() < 0.4
            held = any(e.kind == "line" and e.line == m.line_of(granule) or e.holds_granule_tag(granule) for e in buffer.entries)
            answer = buffer.load(granule, cap=cap)
            refused = buffer.registers.no_forward or (cap and buffer.registers.no_cap_forward)
            assert (6 in answer.reasons) == (refused and held)
            expected_data, expected_tag = reference.granule(granule)
            m.check_answer(buffer, granule, cap, answer, expected_data, expected_tag)
    buffer.flush()
    for granule in granules:
        data = bytes(buffer.memory.byte(granule * 16 + b) for b in range(16))
        assert (data, buffer.memory.tag(granule)) == reference.granule(granule)


# The checker must flag a wrong expectation
def test_checker_flags_wrong_expected_tag():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0xB00, 0xFFFF, data16(17), tag=True))
    answer = buffer.load(0xB00, cap=True)
    expected_data, expected_tag = reference.granule(0xB00)
    m.check_answer(buffer, 0xB00, True, answer, expected_data, expected_tag)
    with pytest.raises(m.Mismatch):
        m.check_answer(buffer, 0xB00, True, answer, expected_data, not expected_tag)


def test_checker_flags_forged_capability():
    buffer, reference = fresh()
    take(buffer, reference, m.Store(0xC00, 0xFFFF, data16(18), tag=True))
    buffer.begin_drain(flush=True)
    take(buffer, reference, m.Store(0xC00, tag=False, tag_only=True))
    oldest_holder = buffer.entries[0]
    forged = m.Answer(m.STATUS_SET if oldest_holder.tags[0] else m.STATUS_CLEAR, 0xFFFF, data16(18))
    expected_data, expected_tag = reference.granule(0xC00)
    with pytest.raises(m.Mismatch):
        m.check_answer(buffer, 0xC00, True, forged, expected_data, expected_tag)
