"""Vanth-STB reference model"""

from dataclasses import dataclass, field

GRANULE = 16
LINE = 64
REGION = 1024
TAG_ENTRIES = 8

STATUS_NONE = 0
STATUS_CLEAR = 1
STATUS_SET = 2
STATUS_RETRY = 3

OKAY = 0
SLVERR = 2

CTRL = 0x00
WATERMARK = 0x04
TIMEOUT = 0x08
STATUS = 0x0C
RETRIES = 0x10
PARAMS = 0x14


def line_of(granule):
    return granule >> 2


def region_of(granule):
    return granule >> 6


@dataclass
class Store:
    granule: int
    be: int = 0
    data: bytes = bytes(GRANULE)
    tag: bool = False
    tag_only: bool = False

    @property
    def full(self):
        return not self.tag_only and self.be == 0xFFFF

    @property
    def writes(self):
        return not self.tag_only and self.be != 0


@dataclass
class LineEntry:
    line: int
    order: int
    draining: bool = False
    bytes: dict = field(default_factory=dict)
    tags: list = field(default_factory=lambda: [False] * 4)
    held: list = field(default_factory=lambda: [False] * 4)
    drain_request: bool = False

    kind = "line"

    def holds_granule_tag(self, granule):
        return line_of(granule) == self.line and self.held[granule & 3]

    def tag_of(self, granule):
        return self.tags[granule & 3]

    def granule_bytes(self, granule):
        base = (granule & 3) * GRANULE
        return {b: self.bytes[base + b] for b in range(GRANULE) if base + b in self.bytes}

    def complete(self):
        return len(self.bytes) == LINE


@dataclass
class TagEntry:
    region: int
    order: int
    draining: bool = False
    tags: list = field(default_factory=lambda: [False] * 64)
    held: list = field(default_factory=lambda: [False] * 64)
    drain_request: bool = False

    kind = "tag"

    def holds_granule_tag(self, granule):
        return region_of(granule) == self.region and self.held[granule & 63]

    def tag_of(self, granule):
        return self.tags[granule & 63]

    def complete(self):
        return all(self.held)


@dataclass
class Answer:
    status: int
    mask: int = 0
    data: bytes = bytes(GRANULE)
    reason: int = 0
    reasons: frozenset = frozenset()


@dataclass
class Beat:
    port: str
    address: int
    mask: int
    data: bytes = b""
    tags: int = 0


class Memory:
    """L1D and tag-cache images below the buffer"""

    def __init__(self, fill=None, tag_fill=None):
        self.bytes = {}
        self.tags = {}
        self.fill = fill or (lambda address: (address * 0x9E3779B1 >> 13) & 0xFF)
        self.tag_fill = tag_fill or (lambda granule: False)

    def byte(self, address):
        return self.bytes.get(address, self.fill(address))

    def tag(self, granule):
        return self.tags.get(granule, self.tag_fill(granule))

    def apply(self, beat):
        if beat.port == "line":
            for b in range(LINE):
                if beat.mask >> b & 1:
                    self.bytes[beat.address * LINE + b] = beat.data[b]
        else:
            for i in range(64):
                if beat.mask >> i & 1:
                    self.tags[beat.address * 64 + i] = bool(beat.tags >> i & 1)


class Registers:
    """Configuration registers as the AXI4-Lite port sees them"""

    def __init__(self, line_entries=48):
        self.line_entries = line_entries
        self.reset()

    def reset(self):
        self.values = {CTRL: 0, WATERMARK: self.line_entries - 8, TIMEOUT: 64}

    fields = {CTRL: 0x7, WATERMARK: 0x7F, TIMEOUT: 0xFFFF}

    @property
    def no_forward(self):
        return bool(self.values[CTRL] & 2)

    @property
    def no_cap_forward(self):
        return bool(self.values[CTRL] & 4)

    def write(self, offset, data, strb=0xF):
        offset &= 0xFC
        if offset not in self.fields:
            return SLVERR
        bytes_mask = sum(0xFF << (8 * i) for i in range(4) if strb >> i & 1)
        old = self.values[offset]
        self.values[offset] = ((old & ~bytes_mask) | (data & bytes_mask)) & self.fields[offset]
        return OKAY

    def read(self, offset, buffer=None):
        offset &= 0xFC
        if offset in self.values:
            return OKAY, self.values[offset]
        if offset == PARAMS:
            return OKAY, self.line_entries | TAG_ENTRIES << 8
        if offset == STATUS:
            if buffer is None:
                return OKAY, 1 << 16
            lines = sum(1 for e in buffer.entries if e.kind == "line")
            tags = sum(1 for e in buffer.entries if e.kind == "tag")
            empty = not buffer.entries and not buffer.waiting
            return OKAY, lines | tags << 8 | int(empty) << 16
        if offset == RETRIES:
            return OKAY, 0 if buffer is None else buffer.retries & 0xFFFFFFFF
        return SLVERR, 0


class StoreBuffer:
    """Entries, forwarding and drain of the block, one store or event at a time"""

    def __init__(self, line_entries=48, memory=None, registers=None):
        self.line_entries = line_entries
        self.memory = memory or Memory()
        self.registers = registers or Registers(line_entries)
        self.entries = []
        self.waiting = []
        self.order = 0
        self.retries = 0
        self.idle = 0
        self.hold = 0

    # Entries
    def open_line(self, line):
        for e in self.entries:
            if e.kind == "line" and e.line == line and not e.draining:
                return e
        return None

    def open_region(self, region):
        for e in self.entries:
            if e.kind == "tag" and e.region == region and not e.draining:
                return e
        return None

    def count(self, kind):
        return sum(1 for e in self.entries if e.kind == kind)

    def allocate(self, entry_class, key):
        limit = self.line_entries if entry_class is LineEntry else TAG_ENTRIES
        kind = "line" if entry_class is LineEntry else "tag"
        if self.count(kind) >= limit:
            return None
        self.order += 1
        entry = entry_class(key, self.order)
        self.entries.append(entry)
        return entry

    def clear_other_holders(self, granule, keeper):
        for e in self.entries:
            if e is not keeper and not e.draining and e.holds_granule_tag(granule):
                e.held[granule & (3 if e.kind == "line" else 63)] = False

    # Stores wait in order behind one that found no free entry
    def store(self, s):
        self.idle = 0
        if self.waiting or not self.merge(s):
            self.waiting.append(s)
            return False
        return True

    def retry_waiting(self):
        while self.waiting and self.merge(self.waiting[0]):
            self.waiting.pop(0)

    # Merge or allocate; False when no entry of the kind is free
    def merge(self, s):
        if not s.tag_only and s.be == 0:
            return True
        line = line_of(s.granule)
        entry = self.open_line(line)
        if s.tag_only and entry is None:
            tag_entry = self.open_region(region_of(s.granule))
            if tag_entry is None:
                tag_entry = self.allocate(TagEntry, region_of(s.granule))
            if tag_entry is None:
                return False
            tag_entry.tags[s.granule & 63] = s.tag
            tag_entry.held[s.granule & 63] = True
            return True
        if entry is None:
            entry = self.allocate(LineEntry, line)
        if entry is None:
            # A data store takes the tag from the region's open tag entry at its first compare, even when it waits
            self.clear_other_holders(s.granule, None)
            return False
        g = s.granule & 3
        if s.tag_only:
            entry.tags[g] = s.tag
        else:
            for b in range(GRANULE):
                if s.be >> b & 1:
                    entry.bytes[g * GRANULE + b] = s.data[b]
            entry.tags[g] = s.tag if s.full else False
        entry.held[g] = True
        self.clear_other_holders(s.granule, entry)
        return True

    # Load answer; in_pipeline holds the lines of stores not yet merged
    def load(self, granule, cap=False, in_pipeline=(), bank_taken=False, same_offset=False):
        line = line_of(granule)
        matches = [e for e in self.entries if e.kind == "line" and e.line == line]
        youngest = matches[-1] if matches else None
        held_bytes = youngest.granule_bytes(granule) if youngest else {}
        holders = [e for e in self.entries if e.holds_granule_tag(granule)]
        holder = holders[-1] if holders else None
        older_bytes = set()
        for e in matches[:-1]:
            older_bytes |= set(e.granule_bytes(granule))
        holds_any = bool(held_bytes) or bool(older_bytes) or holder is not None

        # Collect every reason; 4 only for a load that would read its bank
        reasons = set()
        if line in in_pipeline:
            reasons.add(1)
        if older_bytes - set(held_bytes):
            reasons.add(2)
        if cap and holds_any and not (len(held_bytes) == GRANULE and holder is not None):
            reasons.add(3)
        if same_offset:
            reasons.add(5)
        refused = self.registers.no_forward or (cap and self.registers.no_cap_forward)
        if refused and (matches or holder is not None):
            reasons.add(6)
        if bank_taken and held_bytes and not reasons:
            reasons.add(4)
        if reasons:
            self.retries += 1
            if reasons & {2, 3, 6}:
                for e in (self.open_line(line), self.open_region(region_of(granule))):
                    if e is not None:
                        e.drain_request = True
            return Answer(STATUS_RETRY, reason=min(reasons), reasons=frozenset(reasons))

        mask = 0
        data = bytearray(GRANULE)
        for b, value in held_bytes.items():
            mask |= 1 << b
            data[b] = value
        if holder is None:
            status = STATUS_NONE
        else:
            status = STATUS_SET if holder.tag_of(granule) else STATUS_CLEAR
        return Answer(status, mask, bytes(data))

    def view(self, granule, answer):
        """Bytes and tag a load sees: forwarded bytes over the L1D and tag cache"""
        data = bytes(
            answer.data[b] if answer.mask >> b & 1 else self.memory.byte(granule * GRANULE + b)
            for b in range(GRANULE)
        )
        if answer.status == STATUS_NONE:
            tag = self.memory.tag(granule)
        else:
            tag = answer.status == STATUS_SET
        return data, tag

    # Drain
    def drain_reasons(self, entry, flush=False):
        reasons = []
        if entry.complete():
            reasons.append("complete")
        if self.count("line") >= self.registers.values[WATERMARK] or self.count("tag") >= TAG_ENTRIES:
            reasons.append("watermark")
        timeout = self.registers.values[TIMEOUT]
        if timeout and (self.idle >= timeout or self.hold >= timeout):
            reasons.append("timeout")
        if flush or self.registers.values[CTRL] & 1:
            reasons.append("flush")
        if self.waiting:
            reasons.append("waiting")
        if entry.drain_request:
            reasons.append("retry")
        return reasons

    def begin_drain(self, flush=False):
        """Seal the oldest open entry if a condition holds and fewer than two drain"""
        if sum(1 for e in self.entries if e.draining) >= 2:
            return None
        for e in self.entries:
            if not e.draining:
                if self.drain_reasons(e, flush):
                    e.draining = True
                    self.hold = 0
                    return e
                return None
        return None

    @staticmethod
    def beats(entry):
        if entry.kind == "tag":
            mask = sum(1 << i for i in range(64) if entry.held[i])
            tags = sum(1 << i for i in range(64) if entry.held[i] and entry.tags[i])
            return [Beat("tag", entry.region, mask, tags=tags)]
        lane = (entry.line & 15) * 4
        region = entry.line >> 4
        clear = sum(1 << (lane + g) for g in range(4) if entry.held[g])
        set_mask = sum(1 << (lane + g) for g in range(4) if entry.held[g] and entry.tags[g])
        be = 0
        data = bytearray(LINE)
        for b, value in entry.bytes.items():
            be |= 1 << b
            data[b] = value
        beats = [Beat("tag", region, clear, tags=0), Beat("line", entry.line, be, bytes(data))]
        if set_mask:
            beats.append(Beat("tag", region, set_mask, tags=set_mask))
        return beats

    def drain_oldest(self):
        """Send every beat of the oldest entry, which must be draining"""
        entry = self.entries[0]
        assert entry.draining, "the oldest entry is not draining"
        sent = self.beats(entry)
        for beat in sent:
            if beat.port == "line":
                for b in range(LINE):
                    if beat.mask >> b & 1:
                        granule = beat.address * 4 + b // GRANULE
                        assert not self.memory.tag(granule), "data beat over a set tag"
            self.memory.apply(beat)
        self.entries.pop(0)
        self.retry_waiting()
        return sent

    def flush(self):
        sent = []
        while self.entries or self.waiting:
            if not any(e.draining for e in self.entries):
                self.begin_drain(flush=True)
            sent += self.drain_oldest()
        return sent

    def tick(self):
        self.idle += 1
        if any(not e.draining for e in self.entries):
            self.hold += 1
        else:
            self.hold = 0


class Reference:
    """Newest store per byte and per granule tag, in the order taken"""

    def __init__(self, memory):
        self.memory = memory
        self.bytes = {}
        self.tags = {}

    def store(self, s):
        if s.tag_only:
            self.tags[s.granule] = s.tag
        elif s.be:
            for b in range(GRANULE):
                if s.be >> b & 1:
                    self.bytes[s.granule * GRANULE + b] = s.data[b]
            self.tags[s.granule] = s.tag if s.full else False

    def granule(self, granule):
        data = bytes(self.bytes.get(granule * GRANULE + b, self.memory.fill(granule * GRANULE + b)) for b in range(GRANULE))
        return data, self.tags.get(granule, self.memory.tag_fill(granule))


class Mismatch(AssertionError):
    pass


def check_answer(buffer, granule, cap, answer, expected_data, expected_tag):
    """The bench's rule for an answer that is not a retry"""
    if answer.status == STATUS_RETRY:
        if answer.mask or any(answer.data):
            raise Mismatch("retry answer carries data")
        return
    data, tag = buffer.view(granule, answer)
    if data != expected_data:
        raise Mismatch(f"granule {granule:#x}: bytes {data.hex()} but newest stores {expected_data.hex()}")
    if tag != expected_tag:
        raise Mismatch(f"granule {granule:#x}: tag {int(tag)} but newest store {int(expected_tag)}")
    if cap and not ((answer.mask == 0xFFFF and answer.status in (1, 2)) or (answer.mask == 0 and answer.status == 0)):
        raise Mismatch(f"capability answer with mask {answer.mask:#x} status {answer.status}")
