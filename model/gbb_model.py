import os
from collections import deque

FAULT = os.environ.get("GBB_MODEL_FAULT", "")

MASK32 = (1 << 32) - 1
CHIPS = 1023
SEGMENT_SAMPLES = 4092
WORD_SAMPLES = 16
RING_WORDS = 2048
QUEUE_ENTRIES = 4
CHANNEL_COUNT = 256
DUMP_RECORDS = 96
DUMP_WORDS = 8
DUMP_POINTER_SPAN = 2 * DUMP_RECORDS
DROPPED_MAX = (1 << 24) - 1
GAP_MAX = (1 << 24) - 1
LENGTH_MAX = (1 << 25) - 1

OVERRUN = 1 << 0
GAP_STALE = 1 << 1
GAP_ORDER = 1 << 2
ACCESS = 1 << 3
ARM_LATE = 1 << 4
TIME_LOST = 1 << 5

STATUS_DUMP_READY = 1 << 0
STATUS_HOLD_GRANT = 1 << 1
STATUS_GAP_WAIT = 1 << 2
STATUS_CAPTURE_EN = 1 << 3
STATUS_CAPTURING = 1 << 4
STATUS_REPLAY_BUSY = 1 << 5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# samples and carrier wipe-off

SAMPLE_VALUE = (1, 3, -1, -3)
COS_TABLE = (2, 1, -1, -2, -2, -1, 1, 2)
SIN_TABLE = (1, 2, 2, 1, -1, -2, -2, -1)


def decode(nibble):
    return SAMPLE_VALUE[(nibble >> 2) & 3], SAMPLE_VALUE[nibble & 3]


def wipe(nibble, octant):
    i, q = decode(nibble)
    cos = COS_TABLE[octant]
    sin = SIN_TABLE[octant]
    return i * cos + q * sin, q * cos - i * sin


WIPE = tuple(tuple(wipe(nibble, octant) for nibble in range(16)) for octant in range(8))


# c/a code

# G2 delay in chips for PRN 1 to 37 from IS-GPS-200, Table 3-Ia "Code Phase Assignments",
# and for PRN 38 to 63 from Table 3-Ib "Expanded Code Phase Assignments"
G2_DELAY = (
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251,
    252, 254, 255, 256, 257, 258, 469, 470, 471, 472,
    473, 474, 509, 512, 513, 514, 515, 516, 859, 860,
    861, 862, 863, 950, 947, 948, 950, 67, 103, 91,
    19, 679, 225, 625, 946, 638, 161, 1001, 554, 280,
    710, 709, 775, 864, 558, 220, 397, 55, 898, 759,
    367, 299, 1018,
)


def shift_register(taps):
    stages = [1] * 10
    output = []
    for _ in range(CHIPS):
        output.append(stages[9])
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:9]
    return output


G1 = shift_register((3, 10))
G2 = shift_register((2, 3, 6, 8, 9, 10))


def ca_code(prn):
    delay = G2_DELAY[prn - 1]
    return [G1[k] ^ G2[(k - delay) % CHIPS] for k in range(CHIPS)]


# chip values +1/-1 with one chip of wrap before index 0 and two after index 1022
def extended_code(prn):
    bits = ca_code(prn) if prn else [0] * CHIPS
    return [1 - 2 * bits[(k - 1) % CHIPS] for k in range(CHIPS + 3)]


CODE_TABLE = [extended_code(prn) for prn in range(64)]

TAP_OFFSET = tuple(tuple((j - 2 + half) // 2 for j in range(6)) for half in (0, 1))
if FAULT == "tap_offset":
    TAP_OFFSET = (TAP_OFFSET[0], TAP_OFFSET[0])


# channel state

def pack_state(phase=0, rate=0, frac=0, chip=0, prn=0, offset=0):
    if not 0 <= chip < CHIPS:
        raise ValueError("chip index out of range")
    return ((phase & MASK32) | (rate & MASK32) << 32 | (frac & MASK32) << 64
            | chip << 96 | (prn & 0x3F) << 106 | (offset & 0xFFFF) << 112)


def unpack_state(word):
    return (word & MASK32, word >> 32 & MASK32, word >> 64 & MASK32,
            word >> 96 & 0x3FF, word >> 106 & 0x3F, word >> 112 & 0xFFFF)


def step(word, count):
    phase, rate, frac, chip, prn, offset = unpack_state(word)
    increment = (1 << 30) + signed(offset, 16)
    wrap = 1 << 32
    for _ in range(count):
        phase = (phase + rate) & MASK32
        frac += increment
        if frac >= wrap:
            frac -= wrap
            chip = 0 if chip == CHIPS - 1 else chip + 1
    return pack_state(phase, rate, frac, chip, prn, offset)


def extrapolate(word, length):
    phase, rate, frac, chip, prn, offset = unpack_state(word)
    phase = (phase + rate * length) & MASK32
    quarter = 0 if FAULT == "drop_lmod4" else (length & 3) << 30
    total = signed(frac + quarter + signed(offset, 16) * length, 42)
    frac = total & MASK32
    carry = (total & ((1 << 42) - 1)) >> 32 if FAULT == "unsigned_shift" else total >> 32
    chip = (chip + (length >> 2) + carry) % CHIPS
    return pack_state(phase, rate, frac, chip, prn, offset)


# correlator lane

def code_phase_word(word):
    frac = word >> 64 & MASK32
    chip = word >> 96 & 0x3FF
    return chip << 22 | frac >> 10


def correlate(word, nibbles):
    phase, rate, frac, chip, prn, offset = unpack_state(word)
    increment = (1 << 30) + signed(offset, 16)
    wrap = 1 << 32
    code = CODE_TABLE[prn]
    sums_i = [0] * 6
    sums_q = [0] * 6
    for nibble in nibbles:
        wiped_i, wiped_q = WIPE[phase >> 29][nibble]
        base = chip + 1
        offsets = TAP_OFFSET[frac >> 31]
        for j in range(6):
            chip_value = code[base + offsets[j]]
            sums_i[j] += chip_value * wiped_i
            sums_q[j] += chip_value * wiped_q
        phase = (phase + rate) & MASK32
        frac += increment
        if frac >= wrap:
            frac -= wrap
            chip = 0 if chip == CHIPS - 1 else chip + 1
    return list(zip(sums_i, sums_q)), pack_state(phase, rate, frac, chip, prn, offset)


def saturate16(value):
    if FAULT == "no_saturation":
        return value & 0xFFFF
    if value > 0x7FFF:
        return 0x7FFF
    if value < -0x8000:
        return 0x8000
    return value & 0xFFFF


def dump_record(channel, seq, ms_index, count, sums, code_word):
    words = [channel << 24 | seq << 16 | ms_index << 12 | count]
    for sum_i, sum_q in sums:
        words.append(saturate16(sum_i) << 16 | saturate16(sum_q))
    words.append(code_word)
    return words


def segment_record(channel, seq, ms_index, word, nibbles):
    code_word = code_phase_word(word)
    sums, word = correlate(word, nibbles)
    return dump_record(channel, seq, ms_index, len(nibbles), sums, code_word), word


# memory addressing

def ring_location(address):
    return address & 7, address >> 3


def dump_location(record, word):
    index = DUMP_WORDS * record + word
    return index % 3, index // 3


def pack_words(nibbles):
    words = []
    for start in range(0, len(nibbles), WORD_SAMPLES):
        value = 0
        for n, nibble in enumerate(nibbles[start:start + WORD_SAMPLES]):
            value |= (nibble & 0xF) << 4 * n
        words.append(value)
    return words


def quarter_words(nibbles):
    quarters = []
    for start in range(0, len(nibbles), 4):
        value = 0
        for n, nibble in enumerate(nibbles[start:start + 4]):
            value |= (nibble & 0xF) << 4 * n
        quarters.append(value)
    return quarters


# event model of the block

class Descriptor:
    def __init__(self, seq, start_word, is_range):
        self.first_seq = seq
        self.last_seq = seq
        self.start_word = start_word
        self.samples = 0
        self.dropped = 0
        self.words = 0
        self.sealed = False
        self.is_range = is_range
        self.dropping = is_range

    def __repr__(self):
        kind = "range" if self.is_range else "normal"
        return (f"Descriptor({kind} {self.first_seq}..{self.last_seq} start={self.start_word} "
                f"samples={self.samples} dropped={self.dropped} sealed={self.sealed})")


class Gbb:
    def __init__(self, lanes=6):
        self.lanes = lanes
        self.states = [0] * CHANNEL_COUNT
        self.ring = [0] * RING_WORDS
        self.dump_memory = [0] * (DUMP_RECORDS * DUMP_WORDS)
        self.link = deque()
        self.events = []
        self.records = []
        self.reset()

    # core reset keeps the macro contents and whatever waits on the gap link
    def reset(self):
        self.window_starts = 0
        self.in_window = False
        self.capture_enabled = False
        self.next_seq = 0
        self.current = None
        self.queue = []
        self.ring_head = 0
        self.ring_used = 0
        self.gap_register = None
        self.errors = 0
        self.channels = 0
        self.hold_request = False
        self.hold_granted = False
        self.dump_write = 0
        self.dump_read = 0
        self._clear_sequencer()

    def _clear_sequencer(self):
        self.active = None
        self.active_channels = 0
        self.group = None
        self.segment = 0
        self.lane_channels = []
        self.lane_states = []
        self.groups_done = 0
        self.started = False
        self.gap_applied = False
        self.info_group = 0
        self.info_seq = 0

    def _log(self, *event):
        self.events.append(event)

    # front end

    def fe(self, window, samples):
        if isinstance(samples, int):
            data = None
            count = samples
        else:
            data = samples
            count = len(samples)
        index = 0
        while index < count:
            if not window:
                if self.in_window and self.current is not None:
                    self._seal(self.current)
                self.in_window = False
                break
            if not self.in_window:
                self.in_window = True
                self.window_starts = (self.window_starts + 1) & 0xFF
                if self.capture_enabled:
                    self._window_start()
            entry = self.current
            if entry is None:
                break
            if entry.dropping:
                self._count_dropped(entry, count - index)
                break
            self._capture(entry, data[index] if data is not None else 0)
            index += 1
        self._settle()

    def _window_start(self):
        seq = self.next_seq
        if self.queue and seq == self.queue[0].first_seq:
            self.capture_enabled = False
            self.errors |= TIME_LOST
            self._log("window_lost", seq)
            return
        self.next_seq = (seq + 1) & 0xFF
        free = QUEUE_ENTRIES - len(self.queue)
        if free >= 2:
            entry = Descriptor(seq, self.ring_head, False)
            if self.ring_used == RING_WORDS:
                entry.dropping = True
                self.errors |= OVERRUN
            self.queue.append(entry)
            kind = "normal"
        elif free == 1:
            entry = Descriptor(seq, self.ring_head, True)
            self.errors |= OVERRUN
            self.queue.append(entry)
            kind = "range"
        else:
            entry = self.queue[-1]
            assert entry.is_range
            entry.last_seq = seq
            entry.sealed = False
            self.errors |= OVERRUN
            kind = "join"
        self.current = entry
        self._log("window_start", seq, kind)

    def _capture(self, entry, nibble):
        position = entry.samples % WORD_SAMPLES
        if position == 0:
            if self.ring_used == RING_WORDS:
                entry.dropping = True
                self.errors |= OVERRUN
                self._count_dropped(entry, 1)
                return
            address = (entry.start_word + entry.words) % RING_WORDS
            self.ring[address] = 0
            entry.words += 1
            self.ring_used += 1
            self.ring_head = (address + 1) % RING_WORDS
        address = (entry.start_word + entry.samples // WORD_SAMPLES) % RING_WORDS
        self.ring[address] |= (nibble & 0xF) << 4 * position
        entry.samples += 1

    def _count_dropped(self, entry, count):
        total = entry.dropped + count
        if total > DROPPED_MAX:
            total = DROPPED_MAX
            self.errors |= TIME_LOST
        entry.dropped = total

    def _seal(self, entry):
        entry.sealed = True
        self.current = None
        self._log("window_end", entry.last_seq, entry.samples, entry.dropped)

    # firmware

    def arm(self, expected_starts, next_seq):
        if expected_starts & 0xFF != self.window_starts:
            self.errors |= ARM_LATE
        else:
            self.capture_enabled = True
            self.next_seq = next_seq & 0xFF
        self._settle()

    def capture_stop(self):
        self.capture_enabled = False
        if self.current is not None:
            self._seal(self.current)
        self._settle()

    def set_hold(self, request):
        self.hold_request = bool(request)
        if not request:
            self.hold_granted = False
        self._settle()

    def flush(self):
        if not self.hold_granted:
            self.errors |= ACCESS
            return
        self.queue = []
        self.current = None
        self.gap_register = None
        # every word is freed but the head word is kept, so the next window starts after the last one allocated
        self.ring_used = 0
        self._clear_sequencer()
        self._log("flush")
        self._settle()

    def set_channels(self, value):
        if not self.hold_granted or value > CHANNEL_COUNT:
            self.errors |= ACCESS
            return
        self.channels = value

    def read_state(self, channel):
        if not self.hold_granted:
            self.errors |= ACCESS
            return None
        return self.states[channel & 0xFF]

    def write_state(self, channel, word):
        if not self.hold_granted:
            self.errors |= ACCESS
            return False
        self.states[channel & 0xFF] = word
        return True

    def clear_errors(self, mask):
        self.errors &= ~mask

    def pending_records(self):
        return (self.dump_write - self.dump_read) % DUMP_POINTER_SPAN

    def set_dump_read(self, value):
        pending = self.pending_records()
        if value >= DUMP_POINTER_SPAN or (value - self.dump_read) % DUMP_POINTER_SPAN > pending:
            self.errors |= ACCESS
        else:
            self.dump_read = value
        self._settle()

    def read_dump(self, record, word):
        return self.dump_memory[DUMP_WORDS * record + word]

    def drain(self):
        drained = []
        for _ in range(self.pending_records()):
            record = self.dump_read % DUMP_RECORDS
            drained.append([self.read_dump(record, w) for w in range(DUMP_WORDS)])
            self.dump_read = (self.dump_read + 1) % DUMP_POINTER_SPAN
        self._settle()
        return drained

    def hold_info(self):
        return (self.started << 17 | self.gap_applied << 16
                | (self.info_group & 0xFF) << 8 | self.info_seq)

    def status(self):
        waiting = (self.active is not None and self.group is None
                   and self.groups_done == self._group_count() and not self._record_ready())
        return (STATUS_DUMP_READY * (self.pending_records() > 0)
                | STATUS_HOLD_GRANT * self.hold_granted
                | STATUS_GAP_WAIT * waiting
                | STATUS_CAPTURE_EN * self.capture_enabled
                | STATUS_CAPTURING * (self.current is not None)
                | STATUS_REPLAY_BUSY * (self.group is not None))

    # gap link

    def gap(self, seq, length):
        self.link.append((seq & 0xFF, length & GAP_MAX))
        self._settle()

    def gap_ready(self):
        return self.gap_register is None

    def _reference(self):
        if self.queue:
            return self.queue[0].first_seq
        if self.capture_enabled:
            return self.next_seq
        return None

    def _check_gap(self):
        while True:
            if self.gap_register is None:
                if not self.link:
                    return
                self.gap_register = self.link.popleft()
            seq, length = self.gap_register
            reference = self._reference()
            if reference is None:
                outcome = "discard"
            else:
                distance = (seq - reference) & 0xFF
                head = self.queue[0] if self.queue else None
                if distance == 0 and head is not None and head.first_seq != head.last_seq:
                    self._count_dropped(head, length)
                    head.first_seq = (head.first_seq + 1) & 0xFF
                    self._log("gap_added", seq, length)
                    self.gap_register = None
                    continue
                if distance == 0:
                    return
                if distance >= 128:
                    self.errors |= GAP_STALE
                    outcome = "stale"
                else:
                    capturing = (head is not None and not head.sealed
                                 and head.first_seq == head.last_seq)
                    if capturing:
                        return
                    self.errors |= GAP_ORDER
                    outcome = "order"
            self._log("gap_" + outcome, seq, length)
            self.gap_register = None

    def _settle(self):
        self._check_gap()
        if self.hold_request and self.group is None:
            self.hold_granted = True

    # sequencer and extrapolator

    def _group_count(self):
        if self.active is None or self.active.samples == 0:
            return 0
        return -(-self.active_channels // self.lanes)

    def _record_ready(self):
        entry = self.active
        return (self.gap_register is not None and entry is not None and entry.sealed
                and entry.first_seq == entry.last_seq and self.gap_register[0] == entry.first_seq)

    def advance(self, until=None):
        while until is None or not until(self):
            self._check_gap()
            if self.group is not None:
                if not self._run_segment():
                    break
                continue
            if self.hold_request:
                self.hold_granted = True
                break
            if self.active is not None:
                if self.groups_done < self._group_count():
                    self._load_group()
                    continue
                if self._record_ready():
                    self._extrapolate()
                    continue
                break
            if not self._begin():
                break
        self._settle()

    def _begin(self):
        if not self.queue:
            return False
        head = self.queue[0]
        if head.first_seq == head.last_seq and not head.sealed:
            return False
        self.active = head
        self.active_channels = self.channels
        self.groups_done = 0
        # a window without samples has no replay, so HOLD_INFO keeps the previous window
        if head.samples:
            self.started = True
            self.gap_applied = False
            self.info_group = 0
            self.info_seq = head.first_seq
        if self._group_count() == 0:
            self._release_words()
        self._log("replay_start", head.first_seq, self._group_count())
        return True

    def _release_words(self):
        self.ring_used -= self.active.words
        self.active.words = 0

    def _load_group(self):
        first = self.groups_done * self.lanes
        last = min(first + self.lanes, self.active_channels)
        self.group = self.groups_done
        self.segment = 0
        self.lane_channels = list(range(first, last))
        self.lane_states = [self.states[c] for c in self.lane_channels]

    def _window_samples(self, start, count):
        entry = self.active
        nibbles = []
        for k in range(start, start + count):
            word = self.ring[(entry.start_word + k // WORD_SAMPLES) % RING_WORDS]
            nibbles.append(word >> 4 * (k % WORD_SAMPLES) & 0xF)
        return nibbles

    def _run_segment(self):
        if DUMP_RECORDS - self.pending_records() < self.lanes:
            return False
        entry = self.active
        start = self.segment * SEGMENT_SAMPLES
        nibbles = self._window_samples(start, min(SEGMENT_SAMPLES, entry.samples - start))
        for lane, channel in enumerate(self.lane_channels):
            words, self.lane_states[lane] = segment_record(
                channel, entry.first_seq, self.segment, self.lane_states[lane], nibbles)
            if self.lane_states[lane] >> 106 & 0x3F:
                self._write_record(words)
        self.segment += 1
        if self.segment * SEGMENT_SAMPLES >= entry.samples:
            for lane, channel in enumerate(self.lane_channels):
                self.states[channel] = self.lane_states[lane]
            self.group = None
            self.groups_done += 1
            self.info_group = self.groups_done
            if self.groups_done == self._group_count():
                self._release_words()
        return True

    def _write_record(self, words):
        record = self.dump_write % DUMP_RECORDS
        for w, value in enumerate(words):
            self.dump_memory[DUMP_WORDS * record + w] = value
        self.dump_write = (self.dump_write + 1) % DUMP_POINTER_SPAN
        self.records.append(words)

    def _extrapolate(self):
        seq, gap = self.gap_register
        self.gap_register = None
        entry = self.active
        length_active = gap + entry.dropped
        length_inactive = length_active + entry.samples
        if length_inactive > LENGTH_MAX:
            length_inactive = LENGTH_MAX
            self.errors |= TIME_LOST
        for channel in range(CHANNEL_COUNT):
            length = length_active if channel < self.active_channels else length_inactive
            self.states[channel] = extrapolate(self.states[channel], length)
        self.queue.pop(0)
        self.active = None
        self.started = True
        self.gap_applied = True
        self.info_seq = entry.last_seq
        self._log("extrapolate", seq, length_active, length_inactive)
