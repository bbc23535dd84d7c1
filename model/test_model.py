#!/usr/bin/env python3
import math
import random
import sys
import time
import traceback
from concurrent.futures import ProcessPoolExecutor

import gbb_model as model
import gen_cases

MASK32 = model.MASK32

# first 10 chips in octal for PRN 1 to 37, IS-GPS-200, Table 3-Ia "Code Phase Assignments"
FIRST_CHIPS_OCTAL = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454, 0o1626, 0o1504,
    0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776, 0o1156, 0o1467, 0o1633, 0o1715,
    0o1746, 0o1763, 0o1063, 0o1706, 0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453,
    0o1625, 0o1712, 0o1745, 0o1713, 0o1134, 0o1456, 0o1713,
)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def expect_equal(actual, wanted, message):
    if actual == wanted:
        return
    if isinstance(actual, list) and isinstance(wanted, list):
        if len(actual) != len(wanted):
            raise AssertionError(f"{message}: {len(actual)} items, expected {len(wanted)}")
        index = next(k for k in range(len(actual)) if actual[k] != wanted[k])
        raise AssertionError(f"{message}: item {index} is {fmt(actual[index])}, expected {fmt(wanted[index])}")
    raise AssertionError(f"{message}: got {fmt(actual)}, expected {fmt(wanted)}")


def fmt(value):
    if isinstance(value, list):
        return "[" + ", ".join(fmt(v) for v in value) + "]"
    return f"0x{value:x}" if isinstance(value, int) and not isinstance(value, bool) else repr(value)


# independent formulations used as references

def reference_advance(word, periods):
    phase, rate, frac, chip, prn, offset = model.unpack_state(word)
    increment = (1 << 30) + model.signed(offset, 16)
    position = (chip << 32 | frac) + periods * increment
    position %= model.CHIPS << 32
    return model.pack_state((phase + periods * rate) & MASK32, rate, position & MASK32,
                            position >> 32, prn, offset)


def sign_magnitude(code):
    value = 3 if code & 1 else 1
    return -value if code & 2 else value


COS_REFERENCE = [round(2 * math.cos((n + 0.5) * math.pi / 4)) for n in range(8)]
SIN_REFERENCE = [round(2 * math.sin((n + 0.5) * math.pi / 4)) for n in range(8)]


def saturate_reference(value):
    return max(-0x8000, min(0x7FFF, value)) & 0xFFFF


# one cycle handles a quarter word: sample k sees P + k*R, and P moves by n*R after the cycle
def lane_by_quarters(word, nibbles, channel, seq, ms_index):
    phase, rate, frac, chip, prn, offset = model.unpack_state(word)
    bits = model.ca_code(prn) if prn else [0] * model.CHIPS
    code_word = chip << 22 | frac >> 10
    sums = [[0, 0] for _ in range(6)]
    increment = (1 << 30) + model.signed(offset, 16)
    for start in range(0, len(nibbles), 4):
        quarter = nibbles[start:start + 4]
        for k, nibble in enumerate(quarter):
            octant = ((phase + k * rate) & MASK32) >> 29
            i = sign_magnitude(nibble >> 2)
            q = sign_magnitude(nibble)
            cos = COS_REFERENCE[octant]
            sin = SIN_REFERENCE[octant]
            wiped_i = i * cos + q * sin
            wiped_q = q * cos - i * sin
            for j in range(6):
                index = (chip + math.floor((j - 2 + (frac >> 31)) / 2)) % model.CHIPS
                value = 1 - 2 * bits[index]
                sums[j][0] += value * wiped_i
                sums[j][1] += value * wiped_q
            total = frac + increment
            frac = total & MASK32
            if total >> 32:
                chip = (chip + 1) % model.CHIPS
        phase = (phase + len(quarter) * rate) & MASK32
    header = channel << 24 | seq << 16 | ms_index << 12 | len(nibbles)
    words = [header] + [saturate_reference(a) << 16 | saturate_reference(b) for a, b in sums]
    words.append(code_word)
    return words, model.pack_state(phase, rate, frac, chip, prn, offset)


# code generator, tables, lane

def check_ca_codes():
    unconfirmed = []
    for prn, octal in enumerate(FIRST_CHIPS_OCTAL, start=1):
        chips = model.ca_code(prn)[:10]
        value = int("".join(str(b) for b in chips), 2)
        if value != octal:
            unconfirmed.append(f"PRN {prn}: {value:o} against {octal:o}")
    expect(not unconfirmed, "first chips differ: " + ", ".join(unconfirmed))
    codes = {}
    for prn in range(1, 64):
        code = model.ca_code(prn)
        expect_equal(sum(code), 512, f"ones in PRN {prn}")
        codes.setdefault(tuple(code), []).append(prn)
    shared = [prns for prns in codes.values() if len(prns) > 1]
    expect_equal(shared, [[34, 37]], "PRNs sharing one code")
    for prn in (1, 17, 38, 63):
        code = [1 - 2 * b for b in model.ca_code(prn)]
        for shift in (1, 2, 100, 511):
            correlation = sum(code[k] * code[(k + shift) % 1023] for k in range(1023))
            expect(correlation in (-1, -65, 63), f"PRN {prn} autocorrelation {correlation} at {shift}")


def check_tables():
    for nibble in range(16):
        expect_equal(model.decode(nibble), (sign_magnitude(nibble >> 2), sign_magnitude(nibble)),
                     f"decode of {nibble:x}")
    expect_equal(list(model.COS_TABLE), COS_REFERENCE, "cosine table")
    expect_equal(list(model.SIN_TABLE), SIN_REFERENCE, "sine table")
    for octant in range(8):
        for nibble in range(16):
            i, q = model.decode(nibble)
            rotated = complex(i, q) * complex(COS_REFERENCE[octant], -SIN_REFERENCE[octant])
            expect_equal(model.WIPE[octant][nibble], (int(rotated.real), int(rotated.imag)),
                         f"wipe-off octant {octant} nibble {nibble:x}")
    wanted = ((-1, -1, 0, 0, 1, 1), (-1, 0, 0, 1, 1, 2))
    expect_equal(model.TAP_OFFSET, wanted, "tap chip offsets by frac[31]")
    for value, word in ((40000, 0x7FFF), (32767, 0x7FFF), (-32768, 0x8000), (-36828, 0x8000),
                        (-1, 0xFFFF), (0, 0)):
        expect_equal(model.saturate16(value), word, f"saturation of {value}")


def check_lane():
    rng = random.Random(11)
    for trial, length in enumerate((4092, 1000, 7, 1, 3, 4093 % 4092, 250)):
        word = gen_cases.random_state(rng, prn=rng.randrange(0, 64))
        if trial == 0:
            word = gen_cases.random_state(rng, prn=5, chip=1022, frac=0xFFFFFFF0, offset=0x7FFF)
        nibbles = [rng.getrandbits(4) for _ in range(length)]
        record, final = model.segment_record(trial, 0x33, trial % 9, word, nibbles)
        wanted, wanted_final = lane_by_quarters(word, nibbles, trial, 0x33, trial % 9)
        expect_equal(record, wanted, f"dump record of trial {trial} ({length} samples)")
        expect_equal(final, wanted_final, f"lane state after trial {trial}")
        expect_equal(final, model.step(word, length), f"lane NCOs against stepping, trial {trial}")

    # clean signal of PRN 5, 4 samples a chip, no Doppler
    bits = model.ca_code(5)
    for sign, prompt in ((1, 0x7FFF2FF4), (-1, 0x8000D00C)):
        nibbles = []
        for k in range(4092):
            negative = bits[k // 4] ^ (sign < 0)
            nibbles.append((negative << 1 | 1) << 2 | negative << 1 | 1)
        word = model.pack_state(prn=5)
        record, _ = model.segment_record(0, 0, 0, word, nibbles)
        expect_equal(record[3], prompt, f"prompt tap of a full-scale signal, sign {sign}")
        magnitude = [abs(model.signed(w >> 16, 16)) for w in record[1:7]]
        expect(magnitude[1] > 4 * magnitude[0] and magnitude[3] > 4 * magnitude[4],
               f"half-chip taps do not sit between prompt and one-chip taps: {magnitude}")
        expect_equal(record[7], 0, "code phase word at chip 0")


def check_memories():
    seen = set()
    for record in range(model.DUMP_RECORDS):
        macros = set()
        for word in range(model.DUMP_WORDS):
            macro, row = model.dump_location(record, word)
            expect(row < 256, "dump row out of range")
            seen.add((macro, row))
            macros.add(macro)
        expect_equal(macros, {0, 1, 2}, f"macros of record {record}")
    expect_equal(len(seen), 768, "distinct dump locations")
    expect_equal({model.ring_location(a) for a in range(2048)},
                 {(m, r) for m in range(8) for r in range(256)}, "ring locations")
    expect_equal(model.ring_location(9), (1, 1), "ring word 9")
    words = model.pack_words(list(range(16)) + [5])
    expect_equal(words, [0xFEDCBA9876543210, 5], "snapshot word packing")
    expect_equal(model.quarter_words([1, 2, 3, 4, 5]), [0x4321, 5], "quarter word packing")


# gap extrapolation

def step_job(case):
    length, word = case
    return model.step(word, length)


def start_long_steps(pool):
    cases = [c for c in gen_cases.extrap_cases() if c[0] > gen_cases.LARGE_LENGTH]
    return cases, [pool.submit(step_job, c) for c in cases]


def check_extrapolation_short():
    cases = [c for c in gen_cases.extrap_cases() if c[0] <= gen_cases.LARGE_LENGTH]
    residues = set()
    for length, word in cases:
        wanted = model.step(word, length)
        expect_equal(model.extrapolate(word, length), wanted, f"multiply-add against stepping, L={length}")
        residues.add(length % 4)
    expect_equal(residues, {0, 1, 2, 3}, "residues of L mod 4 covered")

    rng = random.Random(5)
    for _ in range(400):
        word = gen_cases.random_state(rng, chip=rng.choice((0, 1, 1021, 1022, rng.randrange(1023))),
                                      offset=rng.choice((-0x8000, 0x7FFF, rng.randrange(-0x8000, 0x8000))))
        length = rng.randrange(1, 3000)
        wanted = model.step(word, length)
        expect_equal(model.extrapolate(word, length), wanted, f"random L={length}")
        expect_equal(reference_advance(word, length), wanted, f"reference advance, L={length}")
        expect_equal(wanted >> 32 & MASK32, word >> 32 & MASK32, "rate unchanged")
        expect_equal(wanted >> 106, word >> 106, "PRN and offset unchanged")


def check_extrapolation_long(cases, futures):
    lengths = set()
    for (length, word), future in zip(cases, futures):
        wanted = future.result()
        expect_equal(model.extrapolate(word, length), wanted, f"multiply-add against stepping, L={length}")
        lengths.add(length)
    expect({model.GAP_MAX, model.GAP_MAX + model.DROPPED_MAX, model.LENGTH_MAX} <= lengths,
           "longest gaps missing")


def check_vector_files():
    for path, lines in ((gen_cases.EXTRAP_FILE, gen_cases.extrap_lines()),
                        (gen_cases.SEGMENT_FILE, gen_cases.segment_lines())):
        expect(path.exists(), f"{path.name} missing")
        expect(path.read_text().splitlines() == lines, f"{path.name} differs from the model")
    lines = gen_cases.EXTRAP_FILE.read_text().splitlines()
    vectors = [line for line in lines if not line.startswith("//")]
    expect_equal(len(vectors), 64, "extrapolation vectors")
    expect(all(len(v) == 72 for v in vectors), "extrapolation vector width")
    seq, states, lengths, nibbles = gen_cases.segment_case()
    records = []
    start = 0
    states = list(states)
    for ms_index, count in enumerate(lengths):
        for channel in range(len(states)):
            record, states[channel] = lane_by_quarters(states[channel], nibbles[start:start + count],
                                                       channel, seq, ms_index)
            if states[channel] >> 106 & 0x3F:
                records.append(record)
        start += count
    data = [int(line, 16) for line in gen_cases.SEGMENT_FILE.read_text().splitlines()
            if not line.startswith("//")]
    record_base = 4 + 4 * len(states) + sum(lengths) // 4
    flat = [w for record in records for w in record]
    expect_equal(data[record_base:record_base + len(flat)], flat, "segment file dump records")
    final_base = record_base + len(flat)
    finals = [sum(data[final_base + 4 * c + k] << 32 * k for k in range(4)) for c in range(len(states))]
    expect_equal(finals, states, "segment file final states")


# event model scenarios

def random_states(seed):
    rng = random.Random(seed)
    states = [gen_cases.random_state(rng) for _ in range(model.CHANNEL_COUNT)]
    states[3] = states[3] & ~(0x3F << 106)
    return states


def expected_window_records(states, seq, channels, lanes, nibbles):
    records = []
    for first in range(0, channels, lanes):
        group = range(first, min(first + lanes, channels))
        lane_states = [states[c] for c in group]
        for ms_index, start in enumerate(range(0, len(nibbles), model.SEGMENT_SAMPLES)):
            segment = nibbles[start:start + model.SEGMENT_SAMPLES]
            for lane, channel in enumerate(group):
                record, lane_states[lane] = model.segment_record(channel, seq, ms_index,
                                                                 lane_states[lane], segment)
                if lane_states[lane] >> 106 & 0x3F:
                    records.append(record)
    return records


def check_final_states(gbb, initial, periods, written=None):
    for channel in range(model.CHANNEL_COUNT):
        start, elapsed = (written or {}).get(channel, (initial[channel], periods))
        wanted = reference_advance(start, elapsed)
        expect_equal(gbb.states[channel], wanted, f"channel {channel} after {elapsed} periods")
    for channel in (0, 5, 200):
        start, elapsed = (written or {}).get(channel, (initial[channel], periods))
        if elapsed < 200000:
            expect_equal(gbb.states[channel], model.step(start, elapsed), f"channel {channel} stepped")


def scenario_basic():
    rng = random.Random(21)
    gbb = model.Gbb(lanes=6)
    initial = random_states(1)
    gbb.states = list(initial)
    gbb.set_hold(True)
    gbb.set_channels(8)
    gbb.set_hold(False)
    gbb.arm(0, 10)
    # the second window runs past the end of the ring
    windows = ((5092, 20000), (30000, 1), (333, 9))
    elapsed = 0
    wanted = []
    for number, (length, gap) in enumerate(windows):
        seq = 10 + number
        nibbles = [rng.getrandbits(4) for _ in range(length)]
        starts = [reference_advance(s, elapsed) for s in initial]
        wanted += expected_window_records(starts, seq, 8, 6, nibbles)
        gbb.fe(True, nibbles)
        gbb.fe(False, 1)
        gbb.gap(seq, gap)
        gbb.advance()
        expect_equal(gbb.hold_info(), 1 << 17 | 1 << 16 | 2 << 8 | seq, f"HOLD_INFO after window {seq}")
        elapsed += length + gap
    expect_equal(len(wanted), 7 * (2 + 8 + 1), "expected record count")
    expect_equal(gbb.records, wanted, "dump records")
    expect_equal(gbb.drain(), wanted, "drained records")
    expect_equal(gbb.errors, 0, "errors")
    check_final_states(gbb, initial, elapsed)


def scenario_overrun():
    rng = random.Random(22)
    gbb = model.Gbb()
    initial = random_states(2)
    gbb.states = list(initial)
    gbb.set_hold(True)
    gbb.set_channels(2)
    gbb.set_hold(False)
    gbb.arm(0, 200)

    # 30,000 samples leave 173 free words, so the second window keeps 2,768 of 5,000
    first = [rng.getrandbits(4) for _ in range(30000)]
    second = [rng.getrandbits(4) for _ in range(5000)]
    gbb.fe(True, first)
    gbb.fe(False, 1)
    gbb.fe(True, second)
    gbb.fe(False, 1)
    expect_equal([(d.samples, d.dropped) for d in gbb.queue], [(30000, 0), (2768, 2232)], "descriptors")
    expect_equal(gbb.errors, model.OVERRUN, "errors after overrun")

    # the ring is full after a 32,768-sample window, so the next one is dropped whole
    third = [rng.getrandbits(4) for _ in range(32768)]
    gbb.gap(200, 70)
    gbb.advance()
    gbb.gap(201, 5)
    gbb.advance()
    gbb.drain()
    gbb.clear_errors(model.OVERRUN)
    gbb.fe(True, third)
    gbb.fe(False, 1)
    expect_equal((gbb.ring_used, gbb.errors), (model.RING_WORDS, 0), "window that fills the ring")
    gbb.fe(True, 100)
    gbb.fe(False, 1)
    expect_equal([(d.samples, d.dropped) for d in gbb.queue], [(32768, 0), (0, 100)], "full ring")
    expect_equal(gbb.errors, model.OVERRUN, "window dropped whole on a full ring")
    gbb.gap(202, 1000)
    gbb.gap(203, 4)
    gbb.advance()
    expect_equal(len(gbb.queue), 0, "queue drained")
    elapsed = 30000 + 70 + 5000 + 5 + 32768 + 1000 + 100 + 4
    check_final_states(gbb, initial, elapsed)

    starts = [reference_advance(s, 30070) for s in initial]
    wanted = expected_window_records(starts, 201, 2, 6, second[:2768])
    expect_equal(gbb.records[16:18], wanted, "records of the overrun window")
    expect_equal(len(gbb.records), 2 * 8 + 2 + 2 * 9, "record count")


def scenario_range():
    gbb = model.Gbb()
    initial = random_states(3)
    gbb.states = list(initial)
    gbb.set_hold(True)
    gbb.set_channels(2)
    gbb.set_hold(False)
    gbb.arm(0, 254)
    gaps = [100 + 7 * n for n in range(7)]
    for number in range(7):
        gbb.fe(True, [number] * 50)
        gbb.fe(False, 1)
    kinds = [e[2] for e in gbb.events if e[0] == "window_start"]
    expect_equal(kinds, ["normal"] * 3 + ["range", "join", "join", "join"], "descriptor kinds")
    head = gbb.queue[-1]
    expect_equal((head.first_seq, head.last_seq, head.dropped, head.sealed), (1, 4, 200, True),
                 "range entry")

    # the first record of the range adds its gap to the dropped count and moves no channel
    for number in range(4):
        gbb.gap((254 + number) & 0xFF, gaps[number])
    gbb.advance()
    gbb.set_hold(True)
    expect(gbb.hold_granted, "hold inside the range")
    expect_equal(gbb.hold_info(), 1 << 17 | 1 << 16 | 1 << 8 | 0, "HOLD_INFO inside the range")
    expect_equal((head.first_seq, head.dropped), (2, 200 + gaps[3]), "range entry after its first record")
    check_final_states(gbb, initial, 3 * 50 + sum(gaps[:3]))
    gbb.set_hold(False)

    # the last record runs the only extrapolation of the range
    for number in range(4, 7):
        gbb.gap((254 + number) & 0xFF, gaps[number])
    gbb.advance()
    lengths = [e[2] for e in gbb.events if e[0] == "extrapolate"]
    expect_equal(lengths, gaps[:3] + [sum(gaps[3:]) + 200], "extrapolation lengths")
    expect_equal(gbb.hold_info(), 1 << 17 | 1 << 16 | 1 << 8 | 4, "HOLD_INFO after the range")
    expect_equal(gbb.errors, model.OVERRUN, "errors")
    expect_equal(len(gbb.records), 3 * 2, "records of the normal windows")
    check_final_states(gbb, initial, 7 * 50 + sum(gaps))

    # the gaps saturate the dropped count like dropped samples
    gbb = model.Gbb()
    gbb.arm(0, 0)
    for number in range(6):
        gbb.fe(True, 10)
        gbb.fe(False, 1)
    for seq in (0, 1, 2):
        gbb.gap(seq, 9)
    gbb.advance()
    gbb.gap(3, model.GAP_MAX)
    expect_equal((gbb.queue[0].dropped, gbb.errors), (model.DROPPED_MAX, model.OVERRUN | model.TIME_LOST),
                 "dropped count saturated by a gap")

    # a lost record inside a range is out of order, not applied
    gbb = model.Gbb()
    gbb.arm(0, 0)
    for number in range(6):
        gbb.fe(True, 10)
        gbb.fe(False, 1)
    gbb.advance()
    for seq in (0, 1, 2, 3):
        gbb.gap(seq, 9)
    gbb.advance()
    expect_equal((gbb.queue[0].first_seq, gbb.queue[0].last_seq), (4, 5), "range after two records")
    gbb.gap(5, 9)
    gbb.advance()
    expect_equal(gbb.errors, model.OVERRUN | model.GAP_ORDER, "record 5 before record 4")
    expect(gbb.status() & model.STATUS_GAP_WAIT, "range waits on its record")
    expect_equal(len([e for e in gbb.events if e[0] == "extrapolate"]), 3, "extrapolations")


def scenario_wrap():
    gbb = model.Gbb()
    initial = random_states(8)
    gbb.states = list(initial)
    gbb.arm(0, 0)

    # record 0 is lost, so window 0 waits while 255 more windows fill the range entry
    for number in range(256):
        gbb.fe(True, 10)
        gbb.fe(False, 1)
    for seq in (1, 2):
        gbb.gap(seq, 9)
    gbb.advance()
    expect_equal((gbb.queue[0].first_seq, gbb.queue[-1].last_seq), (0, 255), "queue before the wrap")
    expect_equal(gbb.errors, model.OVERRUN | model.GAP_ORDER, "errors before the wrap")
    expect(gbb.capture_enabled, "capture enabled before the wrap")

    # the window that would take number 0 again is not captured
    gbb.fe(True, 10)
    gbb.fe(False, 1)
    expect_equal((gbb.capture_enabled, gbb.errors & model.TIME_LOST), (False, model.TIME_LOST),
                 "capture stopped by the wrap")
    expect_equal((gbb.queue[-1].last_seq, gbb.queue[-1].sealed, gbb.current), (255, True, None),
                 "range entry after the wrap")
    expect_equal(gbb.window_starts, 1, "window starts")
    gbb.fe(True, 10)
    gbb.fe(False, 1)
    expect_equal(gbb.queue[-1].last_seq, 255, "no capture after the wrap")

    # flush, rewrite and arm again
    gbb.set_hold(True)
    gbb.flush()
    fresh = random_states(9)
    for channel, word in enumerate(fresh):
        gbb.write_state(channel, word)
    gbb.set_hold(False)
    gbb.arm(gbb.window_starts, 40)
    gbb.fe(True, 300)
    gbb.fe(False, 1)
    gbb.gap(40, 77)
    gbb.advance()
    expect_equal((gbb.queue, gbb.hold_info()), ([], 1 << 17 | 1 << 16 | 40), "window after the re-arming")
    check_final_states(gbb, fresh, 377)


def scenario_arm():
    gbb = model.Gbb()
    gbb.fe(True, 10)
    gbb.fe(False, 1)
    gbb.arm(0, 9)
    expect_equal((gbb.errors, gbb.capture_enabled), (model.ARM_LATE, False), "late arm refused")
    gbb.clear_errors(model.ARM_LATE)

    # armed inside window 2: that window is skipped and the next one gets 9
    gbb.fe(True, 10)
    gbb.arm(2, 9)
    gbb.fe(True, 20)
    gbb.fe(False, 1)
    expect_equal(gbb.queue, [], "partial window not captured")
    gbb.gap(9, 50)
    expect(not gbb.gap_ready(), "record for the next window waits")
    gbb.fe(True, 30)
    gbb.fe(False, 1)
    expect_equal((gbb.queue[0].first_seq, gbb.queue[0].samples), (9, 30), "first captured window")
    expect_equal(gbb.window_starts, 3, "window starts")
    gbb.advance()
    expect_equal(gbb.queue, [], "window applied")
    expect_equal(gbb.errors, 0, "errors")


def scenario_gap_errors():
    gbb = model.Gbb()
    initial = random_states(4)
    gbb.states = list(initial)

    # capture off and nothing queued: a record is dropped without an error
    gbb.gap(5, 1234)
    expect(gbb.gap_ready() and gbb.errors == 0, "record with capture off")
    gbb.arm(0, 5)
    gbb.fe(True, 40)
    gbb.fe(False, 1)
    gbb.gap(5, 60)
    gbb.advance()

    # a repeated record is stale
    gbb.gap(5, 60)
    expect_equal(gbb.errors, model.GAP_STALE, "duplicate record")
    gbb.clear_errors(model.GAP_STALE)

    # record 7 while window 6 is being captured waits, then is out of order at the seal
    gbb.fe(True, 40)
    gbb.gap(7, 11)
    expect(not gbb.gap_ready() and gbb.errors == 0, "early record waits")
    gbb.fe(False, 1)
    expect_equal(gbb.errors, model.GAP_ORDER, "early record at the seal")
    gbb.advance()
    expect(gbb.status() & model.STATUS_GAP_WAIT, "window 6 waits on its record")

    # recovery under hold
    gbb.flush()
    expect(gbb.errors & model.ACCESS, "flush without hold")
    gbb.set_hold(True)
    expect(gbb.hold_granted, "hold while waiting")
    gbb.flush()
    expect_equal((gbb.queue, gbb.hold_info()), ([], 0), "after flush")
    gbb.set_hold(False)
    expect_equal(gbb.next_seq, 7, "sequence continues after flush")

    # core reset with a record held on the link
    gbb.reset()
    gbb.link.append((7, 99))
    gbb.fe(True, 10)
    gbb.fe(False, 1)
    expect(gbb.gap_ready() and gbb.errors == 0, "record after a core reset")
    check_final_states(gbb, initial, 100)


def scenario_flush():
    rng = random.Random(27)
    gbb = model.Gbb(lanes=6)
    gbb.states = random_states(10)
    gbb.set_hold(True)
    gbb.set_channels(4)
    gbb.set_hold(False)
    gbb.arm(0, 0x40)

    # a replayed window waits under the hold with its record matched, then FLUSH with HOLD_REQ 0
    gbb.fe(True, 100)
    gbb.fe(False, 1)
    gbb.gap(0x40, 50)
    gbb.advance()
    gbb.fe(True, 300)
    gbb.fe(False, 1)
    gbb.advance()
    gbb.drain()
    expect(gbb.status() & model.STATUS_GAP_WAIT, "window waits on its record")
    gbb.set_hold(True)
    gbb.gap(0x41, 40000)
    expect(not gbb.gap_ready(), "matched record waits under the hold")
    events = len(gbb.events)
    gbb.flush()
    gbb.set_hold(False)
    gbb.advance()
    expect_equal(gbb.events[events:], [("flush",)], "events after FLUSH with HOLD_REQ 0")
    expect_equal((gbb.queue, gbb.gap_ready(), gbb.status(), gbb.hold_info(), gbb.errors),
                 ([], True, model.STATUS_CAPTURE_EN, 0, 0), "state after FLUSH with HOLD_REQ 0")

    # words 0 to 25 were allocated before the flush
    gbb.fe(True, 40)
    expect_equal(gbb.queue[0].start_word, 26, "start word after a flush")

    # a window in progress at the flush keeps its number and is not captured
    gbb.set_hold(True)
    gbb.flush()
    fresh = random_states(11)
    for channel, word in enumerate(fresh):
        gbb.write_state(channel, word)
    gbb.set_hold(False)
    gbb.fe(True, 60)
    gbb.fe(False, 1)
    expect_equal((gbb.queue, gbb.window_starts, gbb.next_seq), ([], 3, 0x43), "window flushed while captured")
    gbb.gap(0x42, 40000)
    expect_equal((gbb.errors, gbb.gap_ready()), (model.GAP_STALE, True), "record of the flushed window")
    gbb.clear_errors(model.GAP_STALE)

    nibbles = [rng.getrandbits(4) for _ in range(200)]
    gbb.fe(True, nibbles)
    gbb.fe(False, 1)
    expect_equal((gbb.queue[0].first_seq, gbb.queue[0].start_word), (0x43, 29), "next window")
    wanted = expected_window_records(fresh, 0x43, 4, 6, nibbles)
    records = len(gbb.records)
    gbb.gap(0x43, 77)
    gbb.advance()
    expect_equal(gbb.records[records:], wanted, "records after the flushes")
    expect_equal((gbb.queue, gbb.errors), ([], 0), "queue and errors")
    check_final_states(gbb, fresh, 200 + 77)


def scenario_dump_stall():
    gbb = model.Gbb(lanes=6)
    initial = random_states(5)
    initial[3] |= 1 << 106
    gbb.states = list(initial)
    gbb.set_hold(True)
    gbb.set_channels(9)
    gbb.set_hold(False)
    gbb.arm(0, 0)

    # nine records a window, so the eleventh window stalls with its second group loaded
    for number in range(11):
        gbb.fe(True, [number] * 10)
        gbb.fe(False, 1)
        gbb.gap(number, 3)
        gbb.advance()
        if number == 9:
            expect_equal(gbb.pending_records(), 90, "records of ten windows")
    expect_equal((gbb.pending_records(), gbb.group), (96, 1), "ring full, second group loaded")
    expect(gbb.status() & model.STATUS_REPLAY_BUSY, "replay busy while stalled")
    gbb.set_hold(True)
    expect(not gbb.hold_granted, "hold granted with a group in the lanes")
    expect(gbb.read_state(1) is None and gbb.errors & model.ACCESS, "state access without hold")
    gbb.clear_errors(model.ACCESS)
    gbb.set_dump_read(6)
    gbb.advance()
    expect(gbb.hold_granted, "hold at the group boundary")
    expect_equal(gbb.hold_info(), 1 << 17 | 2 << 8 | 10, "HOLD_INFO after the last group")
    gbb.set_hold(False)
    gbb.drain()
    gbb.advance()
    expect_equal(len(gbb.records), 11 * 9, "every record written")
    expect_equal(gbb.errors, 0, "errors")
    check_final_states(gbb, initial, 11 * 13)


def scenario_hold_write():
    rng = random.Random(26)
    gbb = model.Gbb(lanes=6)
    initial = random_states(6)
    gbb.states = list(initial)
    gbb.set_hold(True)
    gbb.set_channels(12)
    gbb.set_hold(False)
    gbb.arm(0, 40)
    nibbles = [rng.getrandbits(4) for _ in range(900)]
    gbb.fe(True, nibbles)
    gbb.fe(False, 1)
    gbb.advance(until=lambda g: g.groups_done == 1 and g.group is None)
    gbb.set_hold(True)
    expect_equal(gbb.hold_info(), 1 << 17 | 1 << 8 | 40, "HOLD_INFO between groups")

    # channel 1 stands after the window, channel 7 and channel 200 at its first sample
    fresh = {c: gen_cases.random_state(rng) for c in (1, 7, 200)}
    for channel, word in fresh.items():
        gbb.write_state(channel, word)
    expect_equal(gbb.read_state(7), fresh[7], "state read back")
    gbb.set_channels(6)
    gbb.set_hold(False)
    gbb.gap(40, 500)
    gbb.advance()
    gbb.fe(True, nibbles[:100])
    gbb.fe(False, 1)
    gbb.gap(41, 20)
    gbb.advance()
    active = [gbb.states[c] >> 106 & 0x3F != 0 for c in range(12)]
    expect_equal(len(gbb.records), sum(active) + sum(active[:6]), "records with CHANNELS changed under hold")
    total = 900 + 500 + 100 + 20
    written = {1: (fresh[1], total - 900), 7: (fresh[7], total), 200: (fresh[200], total)}
    check_final_states(gbb, initial, total, written)


def scenario_end_under_hold():
    rng = random.Random(28)
    gbb = model.Gbb(lanes=6)
    initial = random_states(12)
    gbb.states = list(initial)
    gbb.set_hold(True)
    gbb.set_channels(4)
    gbb.set_hold(False)
    gbb.arm(0, 0x10)

    # the hold is granted at the write-back of the window's only group, and its record is not sent yet
    first = [rng.getrandbits(4) for _ in range(16000)]
    gbb.fe(True, first)
    gbb.fe(False, 1)
    gbb.advance(until=lambda g: g.group is not None and g.segment == 2)
    gbb.set_hold(True)
    expect(not gbb.hold_granted, "hold with the group loaded")
    gbb.advance()
    expect_equal(gbb.hold_info(), 1 << 17 | 1 << 8 | 0x10, "HOLD_INFO at the grant")
    wanted_status = model.STATUS_HOLD_GRANT | model.STATUS_GAP_WAIT | model.STATUS_CAPTURE_EN
    expect_equal((gbb.status() & ~model.STATUS_DUMP_READY, gbb.ring_used), (wanted_status, 0),
                 "window ended under the hold")

    # 1,100 more words fit only once the first window's 1,000 are free
    second = [rng.getrandbits(4) for _ in range(17600)]
    gbb.fe(True, second)
    gbb.fe(False, 1)
    expect_equal(([(d.samples, d.dropped) for d in gbb.queue], gbb.ring_used, gbb.errors),
                 ([(16000, 0), (17600, 0)], 1100, 0), "window captured under the hold")

    gbb.set_hold(False)
    gbb.gap(0x10, 500)
    gbb.gap(0x11, 30)
    gbb.advance()
    wanted = expected_window_records(initial, 0x10, 4, 6, first)
    starts = [reference_advance(s, 16500) for s in initial]
    wanted += expected_window_records(starts, 0x11, 4, 6, second)
    expect_equal(gbb.records, wanted, "records of both windows")
    expect_equal((gbb.queue, gbb.errors), ([], 0), "queue and errors")
    check_final_states(gbb, initial, 16000 + 500 + 17600 + 30)


def scenario_stop_and_limits():
    gbb = model.Gbb()
    initial = random_states(7)
    gbb.states = list(initial)
    gbb.arm(0, 1)
    gbb.fe(True, 300)
    gbb.capture_stop()
    gbb.fe(True, 200)
    gbb.fe(False, 1)
    expect_equal((gbb.queue[0].samples, gbb.queue[0].sealed), (300, True), "stop seals the window")
    gbb.gap(1, 200 + 77)
    gbb.advance()
    check_final_states(gbb, initial, 300 + 200 + 77)

    # a window longer than the dropped count can hold, with every channel inactive
    gbb.arm(gbb.window_starts, 2)
    gbb.fe(True, 32768)
    gbb.fe(True, model.DROPPED_MAX - 100)
    gbb.fe(False, 1)
    expect_equal(gbb.errors, model.OVERRUN, "no time lost yet")
    gbb.gap(2, model.GAP_MAX)
    gbb.advance()
    expect_equal(gbb.events[-1][3], model.LENGTH_MAX, "inactive length at its limit")
    expect(gbb.errors & model.TIME_LOST, "clipped length sets TIME_LOST")

    gbb.clear_errors(model.TIME_LOST | model.OVERRUN)
    gbb.fe(True, 32768)
    gbb.fe(False, 1)
    gbb.fe(True, model.DROPPED_MAX)
    gbb.fe(False, 1)
    expect_equal(gbb.errors, model.OVERRUN, "full dropped count")
    gbb.fe(True, model.DROPPED_MAX + 1)
    gbb.fe(False, 1)
    expect_equal(gbb.errors, model.OVERRUN | model.TIME_LOST, "dropped count saturated")


def scenario_dump_pointer():
    gbb = model.Gbb()
    gbb.dump_write = 10
    gbb.dump_read = 4
    for value, accepted in ((11, False), (3, False), (192, False), (7, True), (7, True), (10, True)):
        gbb.errors = 0
        gbb.set_dump_read(value)
        expect_equal(bool(gbb.errors & model.ACCESS), not accepted, f"DUMP_READ write {value}")
    gbb.dump_write = 5
    gbb.dump_read = 101
    gbb.set_dump_read(190)
    expect_equal((gbb.dump_read, gbb.pending_records()), (190, 7), "lap wrap")
    gbb.errors = 0
    gbb.set_hold(True)
    gbb.set_channels(257)
    expect_equal((gbb.channels, gbb.errors), (0, model.ACCESS), "CHANNELS above 256")


CHECKS = (
    check_ca_codes, check_tables, check_lane, check_memories, check_extrapolation_short,
    check_vector_files, scenario_basic, scenario_overrun, scenario_range, scenario_wrap, scenario_arm,
    scenario_gap_errors, scenario_flush, scenario_dump_stall, scenario_hold_write, scenario_end_under_hold,
    scenario_stop_and_limits, scenario_dump_pointer,
)


def run(name, check, *arguments):
    began = time.time()
    try:
        check(*arguments)
    except Exception as error:
        print(f"FAIL {name}: {error}")
        if not isinstance(error, AssertionError):
            traceback.print_exc()
        return False
    print(f"pass {name} ({time.time() - began:.1f} s)")
    return True


def main():
    began = time.time()
    if model.FAULT:
        print(f"planted fault: {model.FAULT}")
    failures = 0
    with ProcessPoolExecutor(max_workers=6) as pool:
        cases, futures = start_long_steps(pool)
        for check in CHECKS:
            failures += not run(check.__name__, check)
        failures += not run("check_extrapolation_long", check_extrapolation_long, cases, futures)
    print(f"{len(CHECKS) + 1 - failures} passed, {failures} failed in {time.time() - began:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
