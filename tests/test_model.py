import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import rld_model as m  # noqa: E402


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def random_value(rng, bits, signed):
    if signed:
        low, high = signed_range(bits)
        return rng.randint(low, high)
    return rng.getrandbits(bits)


def as_unsigned(values):
    return [value & m.MASK64 for value in values]


def mismatch(got, expected):
    for index, (left, right) in enumerate(zip(got, expected)):
        if left != right:
            return f"value {index}: {left:#x} against {right:#x}"
    if len(got) != len(expected):
        return f"{len(got)} values against {len(expected)}"
    return None


class SpecificationExamples(unittest.TestCase):
    # byte strings of the examples in the ORC specification's RLE v2 section

    def test_short_repeat(self):
        data = bytes([0x0A, 0x27, 0x10])
        self.assertEqual(m.decode_packet(data), ([10000] * 5, False))
        self.assertEqual(m.short_repeat(10000, 5).data, data)

    def test_direct(self):
        data = bytes([0x5E, 0x03, 0x5C, 0xA1, 0xAB, 0x1E, 0xDE, 0xAD, 0xBE, 0xEF])
        values = [23713, 43806, 57005, 48879]
        self.assertEqual(m.decode_packet(data), (values, False))
        self.assertEqual(m.direct(values, 16).data, data)

    def test_patched_base(self):
        data = bytes([
            0x8E, 0x13, 0x2B, 0x21, 0x07, 0xD0, 0x1E, 0x00, 0x14, 0x70, 0x28, 0x32, 0x3C, 0x46,
            0x50, 0x5A, 0x64, 0x6E, 0x78, 0x82, 0x8C, 0x96, 0xA0, 0xAA, 0xB4, 0xBE, 0xFC, 0xE8,
        ])
        values = [2030, 2000, 2020, 1000000] + list(range(2040, 2200, 10))
        self.assertEqual(m.decode_packet(data), (values, False))
        self.assertEqual(m.decode_packet(data, signed=True), (values, False))

        # base 2000 in 2 bytes, 8-bit data, one 12-bit patch at position 3
        data_values = [value - 2000 for value in values]
        data_values[3] = (1000000 - 2000) & 0xFF
        entries = m.patch_entries([(3, (1000000 - 2000) >> 8)], 2)
        run = m.patched_base(2000, data_values, 8, entries, 12, 2, base_size=2)
        self.assertEqual(run.data, data)
        self.assertEqual(run.values, values)

    def test_delta(self):
        data = bytes([0xC6, 0x09, 0x02, 0x02, 0x22, 0x42, 0x42, 0x46])
        values = [2, 3, 5, 7, 11, 13, 17, 19, 23, 29]
        self.assertEqual(m.decode_packet(data), (values, False))
        deltas = [b - a for a, b in zip(values[1:], values[2:])]
        self.assertEqual(m.delta(2, 1, deltas, 4, 10).data, data)

        # signed mode zigzags the base varint only
        signed_data = bytes([0xC6, 0x09, 0x04]) + data[3:]
        self.assertEqual(m.decode_packet(signed_data, signed=True), (values, False))

    def test_direct_signed(self):
        data = bytes([0x5E, 0x03, 0x5C, 0xA1, 0xAB, 0x1E, 0xDE, 0xAD, 0xBE, 0xEF])
        expected = as_unsigned([-11857, 21903, -28503, -24440])
        self.assertEqual(m.decode_packet(data, signed=True), (expected, False))


class HandWorked(unittest.TestCase):

    def test_varint(self):
        self.assertEqual(m.varint(0), b"\x00")
        self.assertEqual(m.varint(300), b"\xac\x02")
        self.assertEqual(len(m.varint(m.MASK64)), 10)
        self.assertEqual(m.varint(1, 3), b"\x81\x80\x00")

    def test_zigzag(self):
        self.assertEqual([m.zigzag(v) for v in (0, -1, 1, -2, 2)], [0, 1, 2, 3, 4])
        self.assertEqual(m.zigzag(-(1 << 63)), m.MASK64)

    def test_fixed_delta_negative(self):
        # width code 0, base 100 unsigned, delta base -3 as zigzag 5, four values
        data = bytes([0xC0, 0x03, 0x64, 0x05])
        self.assertEqual(m.decode_packet(data), ([100, 97, 94, 91], False))
        self.assertEqual(m.delta(100, -3, [], 0, 4).data, data)

    def test_delta_negative_base_subtracts(self):
        # 2-bit deltas 1, 2, 3 after a delta base of -1 from 10
        run = m.delta(10, -1, [1, 2, 3], 2, 5)
        self.assertEqual(run.values, [10, 9, 8, 6, 3])
        self.assertEqual(m.decode_packet(run.data), (run.values, False))

    def test_patch_continuation(self):
        # one patch at position 300 needs a 255/0 entry ahead of the gap of 45
        entries = m.patch_entries([(300, 5)], 8)
        self.assertEqual(entries, [(255, 0), (45, 5)])
        data_values = [1] * 400
        run = m.patched_base(-7, data_values, 2, entries, 4, 8)
        expected = [(-7 + 1) & m.MASK64] * 400
        expected[300] = (-7 + (1 | (5 << 2))) & m.MASK64
        self.assertEqual(run.values, expected)
        self.assertEqual(m.decode_packet(run.data), (expected, False))

    def test_patch_beyond_length_ignored(self):
        entries = m.patch_entries([(2, 3), (9, 1)], 4)
        run = m.patched_base(100, [1, 2, 3, 4], 3, entries, 2, 4)
        expected = [101, 102, 100 + (3 | (3 << 3)), 104]
        self.assertEqual(run.values, expected)
        self.assertEqual(m.decode_packet(run.data), (expected, False))

    def test_patch_entry_spare_bits(self):
        # 23-bit patches with 8-bit gaps take 32-bit entries, whose top bit is spare
        data_values = [3] * 325
        run = m.patched_base(40, data_values, 4, [(202, 0x76F6DE)], 23, 8, base_size=4)
        self.assertEqual(run.values[202], 40 + (3 | (0x76F6DE << 4)))
        data = bytearray(run.data)
        self.assertEqual(data[171:175], bytes.fromhex("6576f6de"))
        data[171] |= 0x80
        self.assertEqual(m.decode_packet(bytes(data)), (run.values, False))

    def test_patched_base_sign_magnitude(self):
        run = m.patched_base(-5, [0, 1, 2], 2, [], 1, 1, base_size=1)
        self.assertEqual(run.data[4], 0x85)
        self.assertEqual(m.decode_packet(run.data), (as_unsigned([-5, -4, -3]), False))

    def test_short_repeat_signed(self):
        run = m.short_repeat(-3, 4, signed=True)
        self.assertEqual(run.data, bytes([0x01, 0x05]))
        self.assertEqual(m.decode_packet(run.data, True), (as_unsigned([-3] * 4), False))
        self.assertEqual(m.decode_packet(run.data, False), ([5] * 4, False))


class RoundTrips(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(1234)

    def check(self, run, signed):
        values, error = m.decode_packet(run.data, signed)
        self.assertFalse(error)
        self.assertIsNone(mismatch(values, run.values))

    def test_short_repeat(self):
        for signed in (False, True):
            for size in range(1, 9):
                for count in range(3, 11):
                    value = random_value(self.rng, 8 * size, signed)
                    self.check(m.short_repeat(value, count, size, signed), signed)

    def test_direct(self):
        for signed in (False, True):
            for width in m.WIDTHS:
                for length in (1, 2, 3, 7, 8, 9, 63, 255, 256, 511, 512, self.rng.randint(1, 512)):
                    values = [random_value(self.rng, width, signed) for _ in range(length)]
                    self.check(m.direct(values, width, signed), signed)

    def test_every_bit_width(self):
        # values of each width from 1 to 64 bits go out at the next tabulated width
        for signed in (False, True):
            for bits in range(1, 65):
                width = m.fixed_width(bits)
                values = [random_value(self.rng, bits, signed) for _ in range(self.rng.randint(1, 512))]
                run = m.direct(values, width, signed)
                self.assertEqual((run.data[0] >> 1) & 0x1F, m.WIDTHS.index(width))
                self.check(run, signed)

    def test_patched_base(self):
        for signed in (False, True):
            for width in m.WIDTHS:
                for _ in range(3):
                    length = self.rng.choice((1, 2, 20, 255, 256, 512, self.rng.randint(1, 512)))
                    data_values = [self.rng.getrandbits(width) for _ in range(length)]
                    base_size = self.rng.randint(1, 8)
                    base = random_value(self.rng, 8 * base_size - 1, True) if signed else \
                        self.rng.getrandbits(8 * base_size - 1)
                    gap_width = self.rng.randint(1, 8)
                    patch_widths = [w for w in m.WIDTHS if w + gap_width <= 64 and w + width <= 64]
                    patch_width = self.rng.choice(patch_widths) if patch_widths else 1
                    count = self.rng.randint(0, 20) if patch_widths else 0
                    limit = (1 << gap_width) - 1 if gap_width < 8 else 600
                    positions = []
                    position = 0
                    for _ in range(count):
                        position += self.rng.randint(1 if positions else 0, limit)
                        positions.append(position)
                    patches = [(p, self.rng.randint(1, (1 << patch_width) - 1)) for p in positions]
                    entries = m.patch_entries(patches, gap_width)[:31]
                    while entries and entries[-1] == (255, 0):
                        entries.pop()
                    run = m.patched_base(base, data_values, width, entries, patch_width, gap_width, base_size)
                    self.check(run, signed)
                    self.check(run, not signed)

    def test_delta(self):
        for signed in (False, True):
            for width in (0,) + m.WIDTHS[1:]:
                for _ in range(4):
                    length = self.rng.choice((1, 2, 3, 10, 511, 512, self.rng.randint(2, 512)))
                    if width and length < 2:
                        length = 2
                    base = random_value(self.rng, 64, signed)
                    delta_base = random_value(self.rng, self.rng.randint(1, 64), True)
                    deltas = [self.rng.getrandbits(width) for _ in range(length - 2)] if width else []
                    self.check(m.delta(base, delta_base, deltas, width, length, signed), signed)

    def test_varint_sizes(self):
        for signed in (False, True):
            for size in range(1, 11):
                low = 0 if size == 1 else 1 << (7 * (size - 1))
                high = min((1 << (7 * size)) - 1, m.MASK64)
                stored = self.rng.randint(low, high)
                base = (stored >> 1) ^ -(stored & 1) if signed else stored
                run = m.delta(base, -2, [], 0, 3, signed)
                self.assertEqual(len(run.data), 2 + size + 1)
                self.check(run, signed)

    def test_random_packets(self):
        for signed in (False, True):
            runs = []
            for _ in range(200):
                kind = self.rng.randrange(4)
                if kind == m.SHORT_REPEAT:
                    size = self.rng.randint(1, 8)
                    runs.append(m.short_repeat(random_value(self.rng, 8 * size, signed),
                                               self.rng.randint(3, 10), size, signed))
                elif kind == m.DIRECT:
                    width = self.rng.choice(m.WIDTHS)
                    length = self.rng.randint(1, 64)
                    runs.append(m.direct([random_value(self.rng, width, signed) for _ in range(length)],
                                         width, signed))
                elif kind == m.PATCHED_BASE:
                    runs.append(m.patched_base(self.rng.randint(-1000, 1000),
                                               [self.rng.getrandbits(5) for _ in range(40)], 5,
                                               [(3, 7), (30, 1)], 8, 5))
                else:
                    width = self.rng.choice((0, 2, 8, 64))
                    length = self.rng.randint(2, 40)
                    deltas = [self.rng.getrandbits(width) for _ in range(length - 2)] if width else []
                    runs.append(m.delta(random_value(self.rng, 40, signed), self.rng.randint(-99, 99),
                                        deltas, width, length, signed))
            data, values = m.join_runs(runs)
            decoded, error = m.decode_packet(data, signed)
            self.assertFalse(error)
            self.assertIsNone(mismatch(decoded, values))


class Errors(unittest.TestCase):

    def setUp(self):
        self.first = m.direct([1, 2, 3], 2)
        self.second = m.short_repeat(9, 5)

    def prefix(self):
        return self.first.data + self.second.data, self.first.values + self.second.values

    def test_run_cut_by_end(self):
        data, values = self.prefix()
        run = m.direct(list(range(100)), 8)
        for cut in range(1, len(run.data)):
            self.assertEqual(m.decode_packet(data + run.data[:cut]), (values, True))

    def test_every_encoding_cut(self):
        runs = [
            m.short_repeat(0x123456, 3),
            m.direct([5] * 20, 4),
            m.patched_base(-1000, [1] * 30, 2, [(4, 3), (10, 1)], 4, 4),
            m.delta(1 << 40, -(1 << 30), [1] * 10, 2, 12),
            m.delta(77, 5, [], 0, 9),
        ]
        for run in runs:
            for cut in range(1, len(run.data)):
                self.assertEqual(m.decode_packet(run.data[:cut]), ([], True))
            self.assertEqual(m.decode_packet(run.data), (run.values, False))

    def test_patch_widths_above_64(self):
        data, values = self.prefix()
        # patch width code 31 (64 bits) with gap width 1
        bad = bytes([0x80 | (3 << 1), 0x03, (0 << 5) | 31, (0 << 5) | 1]) + bytes(16)
        self.assertEqual(m.decode_packet(data + bad + self.second.data), (values, True))
        # gap width 8 and patch width 56 is 64, which is legal
        good = m.patched_base(0, [1, 2, 3, 1], 4, [(1, 7)], 56, 8)
        self.assertEqual(m.decode_packet(good.data), (good.values, False))

    def test_varint_without_last_byte(self):
        data, values = self.prefix()
        header = bytes([0xC0, 0x04])
        ten = bytes([0x80] * 10)
        nine = bytes([0x80] * 9 + [0x01])
        tail = bytes([0x02]) + self.second.data
        self.assertEqual(m.decode_packet(data + header + ten + tail), (values, True))
        self.assertEqual(m.decode_packet(data + header + nine + ten + tail), (values, True))
        ok = m.decode_packet(data + header + nine + bytes([0x02]) + self.second.data)
        self.assertFalse(ok[1])
        self.assertEqual(len(ok[0]), len(values) + 5 + 5)

    def test_empty_packet(self):
        self.assertEqual(m.decode_packet(b""), ([], False))


class Ports(unittest.TestCase):

    def test_beats_and_egress(self):
        run = m.direct(list(range(20)), 8)
        packets = {
            0: [m.config_packet(m.CFG_SIGNED), m.data_packet([run]), m.Packet(b"")],
            2: [m.data_packet([m.short_repeat(1, 10)] * 3), m.empty_config_packet()],
        }
        beats, egress, events = m.block_model(packets)
        stream0 = [beat for beat in beats if beat.stream == 0]
        self.assertEqual([(b.keep, b.last, b.user) for b in stream0],
                         [(1, True, 1), ((1 << 22) - 1, True, 0), (0, True, 0)])
        self.assertEqual(beats[0].stream, 0)
        self.assertEqual(beats[1].stream, 2)
        self.assertEqual(stream0[1].data & ((1 << 176) - 1), int.from_bytes(run.data, "little"))

        out0 = [beat for beat in egress if beat.stream == 0]
        zigzagged = as_unsigned([(v >> 1) ^ -(v & 1) for v in range(20)])
        self.assertEqual(len(out0), 4)
        self.assertEqual(out0[0].data & m.MASK64, zigzagged[0])
        self.assertEqual(out0[0].data >> (64 * 7), zigzagged[7])
        self.assertEqual([(b.keep, b.last) for b in out0],
                         [(m.MASK64, False), (m.MASK64, False), ((1 << 32) - 1, True), (0, True)])
        out2 = [beat for beat in egress if beat.stream == 2]
        self.assertEqual([(b.keep, b.last) for b in out2], [(m.MASK64, False)] * 3 + [((1 << 48) - 1, True)])

        self.assertEqual([e for e in events if e.stream == 0],
                         [m.Event(0, 2, 1, 0), m.Event(0, 1, 0, 20), m.Event(0, 1, 0, 0)])
        self.assertEqual([e for e in events if e.stream == 2], [m.Event(2, 1, 0, 30), m.Event(2, 2, 0, 0)])

    def test_late_end(self):
        run = m.direct([3] * 60, 4)
        self.assertEqual(len(run.data), 32)
        beats = m.packet_beats(m.data_packet([run], late_end=True), 1, random.Random(0))
        self.assertEqual([(b.keep, b.last) for b in beats], [((1 << 32) - 1, False), (0, True)])

    def test_sign_mode_at_boundary(self):
        run = m.short_repeat(3, 3)
        packets = {1: [m.data_packet([run]), m.config_packet(m.CFG_SIGNED), m.data_packet([run])]}
        _, egress, _ = m.block_model(packets)
        self.assertEqual(egress[0].data & m.MASK64, 3)
        self.assertEqual(egress[1].data & m.MASK64, m.MASK64 - 1)

    def test_error_packet(self):
        good = m.short_repeat(1, 9)
        data = good.data + m.direct([1] * 10, 8).data[:5]
        _, egress, events = m.block_model({3: [m.Packet(data)]})
        self.assertEqual([(b.keep, b.last) for b in egress], [(m.MASK64, False), ((1 << 8) - 1, True)])
        self.assertEqual(events, [m.Event(3, 1, 1, 9)])

    def test_records(self):
        beat = m.Beat(3, 0xAB, 1, True, 1, 20)
        record = m.in_record(beat)
        self.assertEqual(len(record), 76)
        self.assertEqual(int(record, 16), (20 << 292) | (1 << 291) | (3 << 289) | (1 << 288) | (1 << 256) | 0xAB)
        out = m.out_record(m.OutBeat(2, 5, 0xFF, True))
        self.assertEqual(len(out), 145)
        self.assertEqual(int(out, 16), (2 << 577) | (1 << 576) | (0xFF << 512) | 5)
        event = m.event_record(m.Event(1, 1, 1, 0x400))
        self.assertEqual(event, "1101000400")


CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
CASE_NAMES = ("workload", "encodings_unsigned", "encodings_signed", "long_runs", "short_runs",
              "delta_varints", "backpressure", "fill", "config", "packet_ends", "window", "reset")


def read_records(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[0] != m.GENERATED_LINE:
        raise AssertionError(f"{path}: first line is not the generated-file comment")
    for line in lines[1:]:
        if len(line) != digits:
            raise AssertionError(f"{path}: record of {len(line)} digits")
    return [int(line, 16) for line in lines[1:]]


class CaseFiles(unittest.TestCase):
    # Rebuilds each stream's packets from the ingress records alone and checks
    # the egress and event records against a fresh decode.

    def load(self, name):
        base = os.path.join(CASE_DIR, name)
        records = {suffix: read_records(f"{base}.{suffix}.hex", digits)
                   for suffix, digits in (("in", 76), ("out", 145), ("events", 10), ("len", 8))}
        self.assertEqual(records["len"], [len(records["in"]), len(records["out"]), len(records["events"])])
        size = sum(os.path.getsize(f"{base}.{suffix}.hex") for suffix in ("in", "out", "events", "len"))
        self.assertLess(size, 2 << 20)
        return records

    def packets(self, records):
        streams = {}
        open_packets = {}
        gaps = []
        for word in records:
            data = word & ((1 << 256) - 1)
            keep = (word >> 256) & ((1 << 32) - 1)
            last = (word >> 288) & 1
            stream = (word >> 289) & 3
            user = (word >> 291) & 1
            gaps.append((word >> 292) & 0xFF)
            self.assertEqual(word >> 300, 0)
            self.assertEqual(keep & (keep + 1), 0, "TKEEP not contiguous")
            if not last:
                self.assertEqual(keep, (1 << 32) - 1, "partial beat without TLAST")
            packet = open_packets.setdefault(stream, {"user": user, "bytes": bytearray(), "first_keep": keep})
            self.assertEqual(packet["user"], user, "TUSER changes inside a packet")
            count = bin(keep).count("1")
            packet["bytes"] += data.to_bytes(32, "little")[:count]
            if last:
                streams.setdefault(stream, []).append(packet)
                del open_packets[stream]
        self.assertEqual(open_packets, {}, "a packet has no TLAST beat")
        return streams, gaps

    def expected(self, streams):
        out = {}
        events = {}
        for stream, packets in streams.items():
            signed = False
            for packet in packets:
                if packet["user"]:
                    byte = packet["bytes"][0] if packet["first_keep"] & 1 else 0
                    signed = bool(byte & 1)
                    events.setdefault(stream, []).append((2, byte, 0))
                    continue
                values, error = m.decode_packet(bytes(packet["bytes"]), signed)
                events.setdefault(stream, []).append((1, int(error), len(values)))
                beats = out.setdefault(stream, [])
                if not values:
                    beats.append((1, 0, 0))
                for start in range(0, len(values), 8):
                    group = values[start:start + 8]
                    word = sum(value << (64 * k) for k, value in enumerate(group))
                    beats.append((int(start + 8 >= len(values)), (1 << (8 * len(group))) - 1, word))
        return out, events

    def split_out(self, records):
        out = {}
        for word in records:
            self.assertEqual(word >> 579, 0)
            stream = (word >> 577) & 3
            keep = (word >> 512) & m.MASK64
            data = word & ((1 << 512) - 1)
            self.assertEqual(data >> (8 * bin(keep).count("1")), 0, "bytes outside TKEEP not zero")
            out.setdefault(stream, []).append(((word >> 576) & 1, keep, data))
        return out

    def split_events(self, records):
        events = {}
        for word in records:
            self.assertEqual(word >> 38, 0)
            self.assertEqual((word >> 16) & 0xFF, 0)
            stream = (word >> 36) & 3
            events.setdefault(stream, []).append(((word >> 32) & 0xF, (word >> 24) & 0xFF, word & 0xFFFF))
        return events

    def same(self, got, expected, what):
        # a first-difference report, because a full diff of these lists takes minutes
        self.assertEqual(sorted(got), sorted(expected), f"{what}: streams differ")
        for stream in expected:
            for index, (left, right) in enumerate(zip(got[stream], expected[stream])):
                if left != right:
                    self.fail(f"{what}: stream {stream} record {index} differs")
            self.assertEqual(len(got[stream]), len(expected[stream]), f"{what}: stream {stream} length")

    def test_cases_agree_with_ingress(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                records = self.load(name)
                streams, gaps = self.packets(records["in"])
                out, events = self.expected(streams)
                self.same(self.split_out(records["out"]), out, "egress")
                self.same(self.split_events(records["events"]), events, "events")
                if name == "backpressure":
                    self.assertTrue(max(gaps) == 20 and min(gaps) == 0)
                elif name == "packet_ends":
                    # the slow ingress at the end
                    slow = [gap for gap in gaps if gap]
                    self.assertEqual(gaps[-len(slow):], slow)
                    self.assertTrue(min(slow) >= 4 and max(slow) <= 12)
                else:
                    self.assertEqual(set(gaps), {0})

    def test_workload_shape(self):
        streams, _ = self.packets(self.load("workload")["in"])
        _, events = self.expected(streams)
        self.assertEqual(sorted(streams), [0, 1, 2, 3])
        beats = [(word >> 289) & 3 for word in self.load("workload")["in"]]
        self.assertEqual(beats[:8], [0, 1, 2, 3, 0, 1, 2, 3])
        for stream in range(4):
            signed = int(stream in (1, 3))
            self.assertEqual(events[stream], [(2, signed, 0)] + [(1, 0, 1024)] * 12)

    def test_fill_shape(self):
        records = self.load("fill")["in"]
        streams, _ = self.packets(records)
        self.assertEqual(list(streams), [2, 0, 1, 3])
        self.assertGreater(sum(len(p["bytes"]) for p in streams[2]), 3 * 8192)

        # each stream bursts alone, more than its buffer holds
        order = [(word >> 289) & 3 for word in records]
        bursts = [order[0]] + [b for a, b in zip(order, order[1:]) if a != b]
        self.assertEqual(bursts, [2, 0, 1, 3])
        for stream in range(4):
            self.assertGreater(sum(len(p["bytes"]) for p in streams[stream]), 8192)

    def test_backpressure_lead(self):
        streams, _ = self.packets(self.load("backpressure")["in"])
        _, events = self.expected(streams)
        for stream in range(4):
            lead = events[stream][:6]
            self.assertEqual([kind for kind, _, _ in lead], [2, 1, 2, 1, 2, 1])
            self.assertEqual([byte for kind, byte, _ in lead if kind == 2], [m.CFG_DONE_IRQ_ENABLE, 0, 0])
            self.assertTrue(all(error == 0 and values <= 10 for kind, error, values in lead if kind == 1))
            # no other configuration enables an interrupt, and the last one clears it
            self.assertFalse(any(kind == 2 and byte & (m.CFG_DONE_IRQ_ENABLE | m.CFG_ERROR_IRQ_ENABLE)
                                 for kind, byte, _ in events[stream][1:]))
            self.assertEqual(events[stream][-1], (2, m.CFG_CLEAR_DONE, 0))

    def test_interrupt_sequences(self):
        records = self.load("config")["in"]
        streams, _ = self.packets(records)
        _, events = self.expected(streams)
        shape = [(2, m.CFG_DONE_IRQ_ENABLE), (1, 0), (2, 0), (1, 0), (2, m.CFG_CLEAR_DONE), (1, 0),
                 (2, m.CFG_DONE_IRQ_ENABLE | m.CFG_ERROR_IRQ_ENABLE), (1, 1), (2, m.CFG_CLEAR_DONE), (1, 0),
                 (2, m.CFG_CLEAR_ERROR)]
        for stream in range(4):
            with self.subTest(stream=stream):
                pairs = [(kind, byte) for kind, byte, _ in events[stream]]
                starts = [i for i in range(len(pairs)) if pairs[i:i + len(shape)] == shape]
                self.assertEqual(len(starts), 1)
                self.assertTrue(all(values > 0 for kind, _, values in events[stream][starts[0]:starts[0] + len(shape)]
                                    if kind == 1))
                # the stream runs alone from the sequence to its end
                end = max(i for i, word in enumerate(records) if (word >> 289) & 3 == stream)
                start = end
                while start > 0 and (records[start - 1] >> 289) & 3 == stream:
                    start -= 1
                alone = sum((word >> 288) & 1 for word in records[start:end + 1])
                self.assertGreaterEqual(alone, len(pairs) - starts[0])

    def test_error_sequences(self):
        streams, _ = self.packets(self.load("config")["in"])
        _, events = self.expected(streams)
        for stream in range(4):
            kinds = events[stream]
            enabled = [(2, byte, 0) for byte in (m.CFG_CLEAR_ERROR | m.CFG_ERROR_IRQ_ENABLE, m.CFG_CLEAR_ERROR)]
            for config in enabled:
                self.assertIn(config, kinds)
            self.assertGreater(sum(1 for kind, error, _ in kinds if kind == 1 and error), 90)

    def test_every_stream_every_encoding(self):
        seen = {stream: set() for stream in range(4)}
        for name in ("encodings_unsigned", "encodings_signed"):
            streams, _ = self.packets(self.load(name)["in"])
            for stream, packets in streams.items():
                for packet in packets:
                    if not packet["user"] and packet["bytes"]:
                        encodings = {byte >> 6 for byte in packet["bytes"][:1]}
                        seen[stream] |= encodings
        for stream in range(4):
            self.assertEqual(seen[stream], {0, 1, 2, 3}, f"stream {stream}")


if __name__ == "__main__":
    unittest.main()
