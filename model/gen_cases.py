"""Writes the testbench's case files into tests/cases/ from fixed seeds."""

import os
import random
import sys
from collections import namedtuple

import rld_model as m

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SIGNED_STREAMS = (1, 3)


# value and run drawing

def draw_value(rng, bits, signed):
    if signed:
        return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
    return rng.getrandbits(bits)


def unzigzag(stored):
    return (stored >> 1) ^ -(stored & 1)


def sized_stored(rng, size):
    low = 0 if size == 1 else 1 << (8 * (size - 1))
    return rng.randint(low, (1 << (8 * size)) - 1)


def make_short_repeat(rng, count, size, signed):
    stored = sized_stored(rng, size)
    value = unzigzag(stored) if signed else stored
    return m.short_repeat(value, count, size, signed)


def make_direct(rng, length, width, signed):
    return m.direct([draw_value(rng, width, signed) for _ in range(length)], width, signed)


def patched_at(rng, length, width, positions, patch_width, gap_width, base_size, signed, beyond=0):
    magnitude = rng.getrandbits(8 * base_size - 1)
    base = -magnitude if signed and rng.random() < 0.5 else magnitude
    data_values = [rng.getrandbits(width) for _ in range(length)]
    positions = list(positions)

    # patches beyond the run, where their gap fits
    limit = (1 << gap_width) - 1
    for _ in range(beyond):
        previous = positions[-1] if positions else 0
        position = max(previous, length - 1) + rng.randint(1, 40)
        if gap_width < 8 and position - previous > limit:
            break
        positions.append(position)

    patches = [(position, rng.randint(1, (1 << patch_width) - 1)) for position in positions]
    entries = m.patch_entries(patches, gap_width)[:31]
    while entries and entries[-1] == (255, 0):
        entries.pop()
    return m.patched_base(base, data_values, width, entries, patch_width, gap_width, base_size)


def make_patched(rng, length, width, patch_count, signed, patch_width=None, gap_width=None, base_size=None):
    if base_size is None:
        base_size = rng.randint(1, 5)
    positions = sorted(rng.sample(range(length), min(patch_count, length)))
    widest_gap = max((b - a for a, b in zip([0] + positions, positions)), default=1)
    if gap_width is None:
        gap_width = 8 if widest_gap > 255 else max(1, widest_gap.bit_length())
    if patch_width is None:
        patch_width = rng.choice([w for w in m.WIDTHS if w + width <= 64 and w <= 24])
    return patched_at(rng, length, width, positions, patch_width, gap_width, base_size, signed)


def make_delta(rng, length, width, signed, negative=None, base_stored=None, delta_stored=None):
    if width and length < 2:
        width = 0
    deltas = [rng.getrandbits(width) for _ in range(length - 2)] if width else []
    if delta_stored is not None:
        delta_base = unzigzag(delta_stored)
    else:
        delta_base = rng.randint(1, 1 << max(width, 4))
        if negative is None:
            negative = rng.random() < 0.5
        if negative:
            delta_base = -delta_base
    if base_stored is not None:
        base = unzigzag(base_stored) if signed else base_stored
    elif signed:
        base = rng.randint(-(1 << 31), 1 << 31)
    elif width > 24:
        base = rng.getrandbits(64)
    else:
        # unsigned runs stay above zero when they fall
        base = rng.randint(length << (max(width, 4) + 1), 1 << 40)
    return m.delta(base, delta_base, deltas, width, length, signed)


# short repeat runs of exactly total bytes
def fill_runs(rng, total, signed):
    runs = []
    while total:
        if total == 1:
            raise ValueError("one byte cannot hold a run")
        take = 9 if total >= 11 else (5 if total == 10 else total)
        runs.append(make_short_repeat(rng, rng.randint(3, 10), take - 1, signed))
        total -= take
    return runs


def run_bytes(runs):
    return sum(len(run.data) for run in runs)


# phases follow one another on the ingress, each with its own streams and gaps.
# a stream's packets are decoded as one list, so its sign mode carries over.
def phased_model(phases, seed):
    filler = random.Random(seed)
    streams = {}
    beats = []
    for phase_streams, gaps in phases:
        queues = {}
        for stream in sorted(phase_streams):
            streams.setdefault(stream, []).extend(phase_streams[stream])
            queues[stream] = [beat for packet in phase_streams[stream] for beat in m.packet_beats(packet, stream, filler)]
        phase_beats = m.round_robin(queues)
        if gaps is not None:
            phase_beats = [beat._replace(gap=gaps()) for beat in phase_beats]
        beats += phase_beats
    egress = {}
    events = {}
    for stream in sorted(streams):
        egress[stream], events[stream] = m.stream_egress(stream, streams[stream])
    return beats, m.round_robin(egress), m.round_robin(events), streams


# the mixed workload

WORKLOAD_SHARES = ((m.SHORT_REPEAT, 25), (m.DIRECT, 35), (m.PATCHED_BASE, 15), (m.DELTA, 25))


def workload_run(rng, remaining, signed):
    encoding = rng.choices([e for e, _ in WORKLOAD_SHARES], [w for _, w in WORKLOAD_SHARES])[0]
    if encoding == m.SHORT_REPEAT:
        length = min(rng.randint(3, 10), remaining)
        # a repeat cut below three values goes out as a direct run
        if length < 3:
            return make_direct(rng, length, rng.randint(4, 20), signed)
        return make_short_repeat(rng, length, rng.randint(1, 3), signed)
    if encoding == m.DIRECT:
        return make_direct(rng, min(rng.randint(32, 512), remaining), rng.randint(4, 20), signed)
    if encoding == m.PATCHED_BASE:
        length = min(rng.randint(128, 512), remaining)
        return make_patched(rng, length, rng.randint(8, 16), rng.randint(1, 8), signed)
    length = min(rng.randint(32, 512), remaining)
    code = rng.randint(0, 11)
    width = 0 if code == 0 else m.WIDTHS[code]
    return make_delta(rng, length, width, signed)


def workload_packet(rng, values, signed):
    runs = []
    remaining = values
    while remaining:
        run = workload_run(rng, remaining, signed)
        runs.append(run)
        remaining -= len(run.values)
    return m.data_packet(runs, signed)


def workload_streams(rng, packets, values):
    streams = {}
    for stream in range(4):
        signed = stream in SIGNED_STREAMS
        streams[stream] = [m.config_packet(m.CFG_SIGNED if signed else 0)]
        streams[stream] += [workload_packet(rng, values, signed) for _ in range(packets)]
    return streams


def case_workload():
    return workload_streams(random.Random(101), 12, 1024), None


def case_backpressure():
    rng = random.Random(102)
    streams = workload_streams(rng, 3, 512)

    # three configurations and three one-run packets lead every stream, so that
    # they stand in the block together while the first egress stall holds P0.
    # only C0 enables the done interrupt, and a clear at the end removes it.
    lead_rng = random.Random(2102)
    for stream in range(4):
        lead = []
        for byte in (m.CFG_DONE_IRQ_ENABLE, 0, 0):
            lead.append(m.config_packet(byte))
            lead.append(m.data_packet([make_short_repeat(lead_rng, lead_rng.randint(3, 10), 2, False)], False))
        streams[stream] = lead + streams[stream] + [m.config_packet(m.CFG_CLEAR_DONE)]
    gap_rng = random.Random(1102)
    return streams, lambda: gap_rng.randint(0, 20)


def case_reset():
    return workload_streams(random.Random(103), 4, 1024), None


# every encoding on every stream

# a patch at a gap of exactly 255 whose only set bit is bit 48 is a real patch,
# though its low patch bits read like a continuation entry.
def wide_gap_patched(rng, signed):
    length = rng.randint(300, 512)
    width = rng.choice((1, 2, 4, 8))
    first = rng.randint(0, length - 260)
    patches = [(first, 1 << 48), (first + 255, 1 << 48)]
    if first + 510 < length:
        patches.append((first + 510, rng.getrandbits(56) | 1))
    far = first + 255 + rng.randint(256, 400)
    if far < length:
        patches.append((far, 1 << 48))
    base_size = rng.randint(1, 8)
    magnitude = rng.getrandbits(8 * base_size - 1)
    base = -magnitude if signed and rng.random() < 0.5 else magnitude
    data_values = [rng.getrandbits(width) for _ in range(length)]
    entries = m.patch_entries(patches, 8)
    return m.patched_base(base, data_values, width, entries, 56, 8, base_size)


def encodings_streams(rng, signed, rotation):
    streams = {stream: [m.config_packet(m.CFG_SIGNED)] if signed else [] for stream in range(4)}
    packets = {encoding: [] for encoding in range(4)}

    # short repeat: every size and count
    for _ in range(3):
        runs = [make_short_repeat(rng, count, size, signed) for size in range(1, 9) for count in range(3, 11)]
        rng.shuffle(runs)
        packets[m.SHORT_REPEAT].append(m.data_packet(runs, signed))

    # direct: every width, lengths from 1 to 512
    for lengths in ((1, 2, 3, 512), (511, 7, 8, 9), (None,), (None,)):
        runs = []
        for index, width in enumerate(m.WIDTHS):
            length = lengths[index % len(lengths)] or rng.randint(1, 300)
            runs.append(make_direct(rng, length, width, signed))
        rng.shuffle(runs)
        packets[m.DIRECT].append(m.data_packet(runs, signed))

    # patched base: every data width, base size, gap width and patch width
    patch_widths = [w for w in m.WIDTHS if w <= 56]
    for packet in range(3):
        runs = []
        for index, width in enumerate(m.WIDTHS):
            length = (1, 512, None)[(index + packet) % 3] or rng.randint(2, 400)
            gap_width = (index + packet) % 8 + 1
            base_size = (index + 3 * packet) % 8 + 1
            patch_width = patch_widths[(index * 7 + packet * 11) % len(patch_widths)]
            patch_width = min(patch_width, 64 - gap_width)
            patch_width = max(w for w in m.WIDTHS if w <= patch_width)
            if width + patch_width <= 64:
                count = rng.randint(0, 10 if gap_width < 8 else 6)
                limit = (1 << gap_width) - 1
                positions = []
                position = rng.randint(0, min(limit, length - 1))
                while len(positions) < count and position < length:
                    positions.append(position)
                    position += rng.randint(1, limit if gap_width < 8 else 600)
                beyond = rng.randint(0, 2) if gap_width >= 4 else 0
            else:
                # the patch would pass bit 63, so it is placed beyond the run
                positions, beyond = [], 1
            run = patched_at(rng, length, width, positions, patch_width, gap_width, base_size, signed, beyond)
            runs.append(run)
        rng.shuffle(runs)
        packets[m.PATCHED_BASE].append(m.data_packet(runs, signed))

    # delta: fixed and every packed width, both delta base signs
    delta_widths = (0,) + m.WIDTHS[1:]
    for packet in range(3):
        runs = []
        for index, width in enumerate(delta_widths):
            length = (2, 512, None, 3)[(index + packet) % 4] or rng.randint(1, 300)
            if width == 0 and packet == 0:
                length = 1
            negative = (index + packet) % 2 == 1
            if width >= 40:
                base_stored = rng.getrandbits(64)
                delta_stored = (rng.getrandbits(64) & ~1) | int(negative)
                runs.append(make_delta(rng, length, width, signed, base_stored=base_stored,
                                       delta_stored=delta_stored))
            else:
                runs.append(make_delta(rng, length, width, signed, negative=negative))
        rng.shuffle(runs)
        packets[m.DELTA].append(m.data_packet(runs, signed))

    # packets of one encoding go to successive streams, so that the two cases
    # together give every stream every encoding
    for encoding in range(4):
        for number, packet in enumerate(packets[encoding]):
            streams[(encoding + number + rotation) % 4].append(packet)
    # and on every stream, every patch width three times and the gap-255 patches
    for stream in range(4):
        runs = []
        for patch_width in [w for w in m.WIDTHS if w <= 56] * 3:
            width = rng.choice([w for w in m.WIDTHS if w + patch_width <= 64 and w <= 16])
            runs.append(make_patched(rng, rng.randint(8, 30), width, rng.randint(1, 4), signed, patch_width=patch_width))
        rng.shuffle(runs)
        runs += [wide_gap_patched(rng, signed) for _ in range(4)]
        streams[stream].append(m.data_packet(runs, signed))
    return streams


def case_encodings_unsigned():
    return encodings_streams(random.Random(201), False, 0), None


def case_encodings_signed():
    return encodings_streams(random.Random(202), True, 2), None


# long and short runs

def case_long_runs():
    rng = random.Random(301)
    streams = {}
    for stream in range(4):
        signed = stream in SIGNED_STREAMS
        packets = [m.config_packet(m.CFG_SIGNED if signed else 0)]
        for _ in range(3):
            runs = [
                make_direct(rng, 512, 64, signed),
                make_patched(rng, 512, 56, 8, signed, patch_width=8, base_size=8),
                make_direct(rng, 512, rng.choice((40, 48, 56)), signed),
                make_patched(rng, 512, rng.choice((40, 48)), 20, signed, patch_width=16, gap_width=8),
            ]
            rng.shuffle(runs)
            packets.append(m.data_packet(runs, signed))
        streams[stream] = packets
    return streams, None


def case_short_runs():
    rng = random.Random(302)
    streams = {}
    for stream in range(4):
        signed = stream in SIGNED_STREAMS
        packets = [m.config_packet(m.CFG_SIGNED if signed else 0)]
        for kind in ((0, 1, 2), (2, 0, 1), (1, 2, 0), (2, 1, 0))[stream]:
            runs = []
            for index in range(600):
                repeat = kind == 0 or (kind == 2 and index % 2 == 0)
                if repeat:
                    runs.append(make_short_repeat(rng, 3, rng.randint(1, 8), signed))
                else:
                    runs.append(make_direct(rng, 1, rng.choice(m.WIDTHS), signed))
            packets.append(m.data_packet(runs, signed))
        streams[stream] = packets
    return streams, None


# delta header lengths and offsets

def varint_stored(rng, size):
    low = 0 if size == 1 else 1 << (7 * (size - 1))
    return rng.randint(low, min((1 << (7 * size)) - 1, m.MASK64))


def case_delta_varints():
    rng = random.Random(401)
    streams = {}
    for stream in range(4):
        signed = stream >= 2
        packets = [m.config_packet(m.CFG_SIGNED if signed else 0)]
        combinations = [(offset, base_size, delta_size)
                        for offset in range(8) for base_size in range(1, 11) for delta_size in range(1, 11)]
        rng.shuffle(combinations)
        for start in range(0, len(combinations), 100):
            runs = []
            for number, (offset, base_size, delta_size) in enumerate(combinations[start:start + 100]):
                shift = (offset - run_bytes(runs)) % 8
                if shift:
                    runs += fill_runs(rng, shift + 8 if shift == 1 else shift, signed)
                fixed = (number + stream) % 2 == 0
                width = 0 if fixed else rng.choice((2, 3, 4, 8, 12, 16))
                length = rng.randint(1 if fixed else 2, 12)
                base_stored = varint_stored(rng, base_size)
                delta_stored = varint_stored(rng, delta_size)
                # the delta base sign alternates with the low bit of its zigzag form
                if delta_size > 1:
                    delta_stored = (delta_stored & ~1) | (number // 2 % 2)
                run = make_delta(rng, length, width, signed, base_stored=base_stored, delta_stored=delta_stored)
                if run_bytes(runs) % 8 != offset:
                    raise AssertionError("delta run off its offset")
                if run.data[2:2 + base_size + delta_size] != m.varint(base_stored) + m.varint(delta_stored):
                    raise AssertionError("varint sizes differ from the plan")
                runs.append(run)
            packets.append(m.data_packet(runs, signed))
        streams[stream] = packets
    return streams, None


# buffer fill and reorder window

def case_fill():
    # each burst starts with one direct run of 512 64-bit values on an idle
    # partition. a configuration packet of 640 beats, which writes no row,
    # follows it so that no data beat reaches the partition while its lane
    # decodes the run.
    single_rng = random.Random(1501)

    def single_run_lead():
        run = make_direct(single_rng, 512, 64, False)
        spacer = bytes(single_rng.getrandbits(8) for _ in range(640 * m.BEAT_BYTES - 1))
        return [m.data_packet([run], False), m.config_packet(0, spacer)]

    rng = random.Random(501)
    packets = single_run_lead()
    for _ in range(2):
        runs = [make_direct(rng, 512, 64, False) for _ in range(4)]
        packets.append(m.data_packet(runs, False))
    phases = [({2: packets}, None)]

    # then a burst of each other stream in turn, each filling its own buffer
    for stream in (0, 1, 3):
        runs = [make_direct(rng, 512, rng.choice((56, 64)), False) for _ in range(4)]
        phases.append(({stream: single_run_lead() + [m.data_packet(runs, False)]}, None))
    return phases


def case_window():
    rng = random.Random(502)
    streams = {}
    for stream in range(4):
        signed = stream in SIGNED_STREAMS
        packets = [m.config_packet(m.CFG_SIGNED if signed else 0)]
        for _ in range(5):
            runs = [make_direct(rng, 512, rng.randint(1, 4), signed) for _ in range(3)]
            packets.append(m.data_packet(runs, signed))
        streams[stream] = packets
    return streams, None


# configuration packets

def mixed_runs(rng, values, signed):
    runs = []
    while values > 0:
        choice = rng.randrange(4)
        if choice == 0:
            run = make_short_repeat(rng, min(10, max(3, values)), rng.randint(1, 8), signed)
        elif choice == 1:
            run = make_direct(rng, min(values, rng.randint(1, 300)), rng.choice(m.WIDTHS), signed)
        elif choice == 2:
            run = make_patched(rng, min(values, rng.randint(1, 300)), rng.randint(4, 20), rng.randint(0, 6), signed)
        else:
            run = make_delta(rng, min(values, rng.randint(1, 300)), rng.choice((0, 2, 5, 9, 16)), signed)
        runs.append(run)
        values -= len(run.values)
    return runs


# the last run keeps only its first bytes
def cut_packet(runs, keep):
    data, _ = m.join_runs(runs[:-1])
    return m.Packet(data + runs[-1].data[:keep])


def case_config():
    rng = random.Random(601)
    streams = {}
    for stream in range(4):
        # the same bytes are sent signed and then unsigned
        runs = mixed_runs(rng, 2000, True)
        long_packet = m.join_runs(runs)[0]
        # stream 1 fails in its first run, so its error packet has no value
        error_runs = [] if stream == 1 else mixed_runs(rng, 60, False)
        error_runs.append(make_direct(rng, 100, 12, False))
        error_packet = cut_packet(error_runs, rng.randint(1, len(error_runs[-1].data) - 1))
        clean = m.data_packet(mixed_runs(rng, 50, False), False)

        c1 = m.config_packet(m.CFG_CLEAR_DONE)
        if stream == 3:
            c1 = m.config_packet(m.CFG_CLEAR_DONE | m.CFG_ERROR_IRQ_ENABLE)
        if stream == 2:
            c1 = m.config_packet(m.CFG_CLEAR_DONE, bytes(rng.getrandbits(8) | 1 for _ in range(40)))
        c2 = m.CFG_CLEAR_ERROR | m.CFG_DONE_IRQ_ENABLE
        if stream == 0:
            c2 |= m.CFG_ERROR_IRQ_ENABLE
        packets = [
            m.config_packet(m.CFG_SIGNED | m.CFG_DONE_IRQ_ENABLE),
            m.data_packet(runs, True),
            c1,
            m.Packet(long_packet),
            error_packet,
            m.config_packet(c2),
            clean,
        ]
        if stream == 3:
            packets.append(m.empty_config_packet())
        packets.append(m.config_packet(m.CFG_CLEAR_DONE))
        streams[stream] = packets
    phases = [(streams, None)]

    # then each stream alone, so that irq comes from that stream only
    interrupt_rng = random.Random(1601)
    for stream in range(4):
        phases.append(({stream: interrupt_sequence(interrupt_rng) + error_sequence(rng)}, None))
    return phases


# a packet end leaves an interrupt under the enables then in force. the later
# configurations turn the enables off and on without a clear, which must
# neither remove an interrupt nor raise one, and then clear done and error
# one at a time.
def interrupt_sequence(rng):
    def clean():
        return m.data_packet(mixed_runs(rng, rng.randint(150, 250), False), False)

    runs = mixed_runs(rng, rng.randint(100, 200), False) + [make_direct(rng, 40, 12, False)]
    error_packet = cut_packet(runs, rng.randint(1, len(runs[-1].data) - 1))
    return [
        m.config_packet(m.CFG_DONE_IRQ_ENABLE),
        clean(),
        m.config_packet(0),
        clean(),
        m.config_packet(m.CFG_CLEAR_DONE),
        clean(),
        m.config_packet(m.CFG_DONE_IRQ_ENABLE | m.CFG_ERROR_IRQ_ENABLE),
        error_packet,
        m.config_packet(m.CFG_CLEAR_DONE),
        clean(),
        m.config_packet(m.CFG_CLEAR_ERROR),
    ]


# short packets with and without errors, in groups of a configuration that
# clears the error and sets its interrupt enable, then two packets of opposite
# kinds. a group takes three packet-queue entries, so every 32 groups the packet
# after each clear meets every one of the 16 entries once clean and once with
# an error. the stream repeats this three times.
def error_sequence(rng):
    packets = []
    for group in range(96):
        enable = m.CFG_ERROR_IRQ_ENABLE if group % 4 < 2 else 0
        packets.append(m.config_packet(m.CFG_CLEAR_ERROR | enable))
        first_error = (group + group // 16) % 2 == 0
        for error in (first_error, not first_error):
            if error:
                runs = mixed_runs(rng, rng.randint(1, 30), False) + [make_direct(rng, 40, 12, False)]
                packets.append(cut_packet(runs, rng.randint(1, len(runs[-1].data) - 1)))
            else:
                packets.append(m.data_packet(mixed_runs(rng, rng.randint(20, 60), False), False))
    packets.append(m.config_packet(m.CFG_CLEAR_ERROR))
    return packets


# packet ends and errors

def case_packet_ends():
    rng = random.Random(701)
    streams = {stream: [] for stream in range(4)}

    def clean(values):
        return m.data_packet(mixed_runs(rng, values, False), False)

    # stream 0: cut run, empty packet, even and odd counts, late ends
    s = streams[0]
    s.append(cut_packet([make_short_repeat(rng, 5, 2, False), make_direct(rng, 100, 8, False)], 40))
    s.append(m.data_packet([make_direct(rng, 107, 9, False)], False))
    s.append(m.Packet(b""))
    s.append(m.data_packet([make_direct(rng, 108, 9, False)], False))
    s.append(m.Packet(b""))
    s.append(m.Packet(b""))
    runs = [make_direct(rng, 40, 7, False), make_delta(rng, 30, 4, False)]
    runs += fill_runs(rng, 96 - run_bytes(runs), False)
    s.append(m.data_packet(runs, False, late_end=True))
    s.append(m.data_packet([make_direct(rng, 60, 4, False)], False, late_end=True))
    s.append(m.data_packet([make_direct(rng, 60, 4, False)], False))
    for tail in range(1, 32):
        runs = fill_runs(rng, 64 + tail, False)
        s.append(m.data_packet(runs, False))

    # stream 1: headers and runs cut after earlier runs were queued
    s = streams[1]
    earlier = mixed_runs(rng, 400, False)
    s.append(cut_packet(earlier + [make_direct(rng, 200, 16, False)], 150))
    s.append(clean(30))
    s.append(cut_packet([make_direct(rng, 20, 5, False)], 1))
    for run, keep in ((make_direct(rng, 8, 3, False), 1),
                      (make_short_repeat(rng, 4, 8, False), 5),
                      (make_patched(rng, 50, 8, 3, False), 3),
                      (make_patched(rng, 50, 8, 3, False, base_size=4), 6),
                      (make_patched(rng, 50, 8, 3, False), None),
                      (make_delta(rng, 20, 4, False, base_stored=1 << 40), 4),
                      (make_delta(rng, 20, 4, False, delta_stored=1 << 30), 9)):
        runs = mixed_runs(rng, rng.randint(9, 40), False) + [run]
        s.append(cut_packet(runs, len(run.data) - 1 if keep is None else keep))
        s.append(clean(rng.randint(1, 20)))

    # stream 2: patched-base widths at and above 64
    s = streams[2]
    good = make_short_repeat(rng, 7, 2, False)
    for gap_width in (1, 4, 8):
        patch_code = 31
        header = bytes([0x80 | (4 << 1), 0x13, (1 << 5) | patch_code, ((gap_width - 1) << 5) | 2])
        body = bytes(rng.getrandbits(8) for _ in range(40))
        s.append(m.Packet(good.data + header + body + good.data))
        s.append(clean(15))
    s.append(m.data_packet([patched_at(rng, 30, 8, [0, 9, 29], 56, 8, 2, False)], False))
    s.append(m.data_packet([patched_at(rng, 30, 6, [3], 48, 6, 3, False, beyond=2)], False))

    # stream 3: varints without a last byte, then legal 10-byte varints
    s = streams[3]
    s.append(m.config_packet(m.CFG_SIGNED))
    for which in range(2):
        prefix = m.join_runs(mixed_runs(rng, 25, True))[0]
        header = bytes([0xC0 | (3 << 1), 0x09])
        stuck = bytes([0x80 | rng.getrandbits(7) for _ in range(10)]) + bytes([0x05, 0x06])
        body = stuck if which == 0 else m.varint(12345) + stuck
        s.append(m.Packet(prefix + header + body + bytes(20)))
        s.append(m.data_packet(mixed_runs(rng, 12, True), True))
    long_varints = make_delta(rng, 9, 4, True, base_stored=m.MASK64, delta_stored=(1 << 63) | 5)
    s.append(m.data_packet([long_varints], True))
    s.append(m.empty_config_packet())
    s.append(m.Packet(b""))
    phases = [(streams, None)]

    # then each stream alone on a slow ingress. the first run waits for its
    # last byte with nothing decoded, and later headers wait at the written edge.
    gap_rng = random.Random(1701)
    for stream in range(4):
        runs = [make_direct(rng, 200, 64, False)] + mixed_runs(rng, 400, False)
        phases.append(({stream: [m.data_packet(runs, False)]}, lambda: gap_rng.randint(4, 12)))
    return phases


# packets that fail in their first run, so that they give no value, with their beats tens of cycles apart: the
# stream stays busy from its first beat until the packet's TLAST beat is sent, though neither the partition nor the
# packer holds anything of it between beats
def first_run_error(rng, kind, beats):
    if kind == 0:
        # patch width 64 (code 31) and patch gap width 8
        header = bytes([0x8E, 0x09, 0x1F, 0xE1])
    elif kind == 1:
        gap_width = rng.choice((1, 4))
        header = bytes([0x80 | (4 << 1), 0x13, (1 << 5) | 31, ((gap_width - 1) << 5) | 2])
    else:
        # a delta base varint with no last byte within ten bytes
        header = bytes([0xC0 | (3 << 1), 0x09]) + bytes(0x80 | rng.getrandbits(7) for _ in range(10))
    size = beats * m.BEAT_BYTES - rng.randint(0, m.BEAT_BYTES - 4)
    packet = m.Packet(header + bytes(rng.getrandbits(8) for _ in range(size - len(header))))
    for signed in (False, True):
        if m.decode_packet(packet.payload, signed) != ([], True):
            raise AssertionError("the packet must fail in its first run")
    return packet


def case_busy_gaps():
    rng = random.Random(1801)

    # stream 0 alone: one such packet of four beats, the last three 30 cycles apart
    lead = m.Packet(bytes([0x8E, 0x09, 0x1F, 0xE1]) + bytes([0x55]) * (3 * m.BEAT_BYTES))
    lead_gaps = iter((12, 0, 29, 29))
    phases = [({0: [lead]}, lambda: next(lead_gaps))]

    # then every stream, such packets of every kind between clean ones
    streams = {}
    for stream in range(4):
        signed = stream in SIGNED_STREAMS
        packets = [m.config_packet(m.CFG_SIGNED if signed else 0)]
        for kind in (0, 1, 2):
            packets.append(first_run_error(rng, kind, rng.randint(2, 5)))
            packets.append(m.data_packet(mixed_runs(rng, rng.randint(10, 40), signed), signed))
        packets.append(first_run_error(rng, rng.randrange(3), rng.randint(2, 5)))
        streams[stream] = packets
    phases.append((streams, lambda: rng.randint(15, 50)))
    return phases


# partition cases

# the partition bench plays the spine for one stream. it reads the transfers
# (data beats and configuration tokens) and, one record each, the values,
# packet ends and configuration bytes that the partition must send for them.
PART_STREAM = 0
ITEM_VALUE = 0
ITEM_END = 1
ITEM_CONFIG = 2

Transfer = namedtuple("Transfer", "data bytes last config gap due")


# byte offset after each whole run, up to the first run that fails
def run_ends(payload, signed):
    reader = m._Reader(payload)
    ends = []
    while reader.position < len(payload):
        try:
            values = len(m._decode_run(reader, signed))
        except m.DecodeError:
            break
        ends.append((reader.position, values))
    return ends


# due gives the values whose runs the transfer completes. pauses maps
# (packet number, beat number) to idle cycles before that beat.
def part_transfers(packets, filler, gaps, pauses):
    transfers = []
    signed = False
    for number, packet in enumerate(packets):
        if packet.config:
            signed = bool(packet.config_byte & m.CFG_SIGNED)
            data = (filler.getrandbits(256) & ~0xFF) | packet.config_byte
            gap = pauses.get((number, 0), gaps())
            transfers.append(Transfer(data, m.BEAT_BYTES, 0, 1, gap, 0))
            continue
        ends = run_ends(packet.payload, signed)
        taken = 0
        for index, beat in enumerate(m.packet_beats(packet, PART_STREAM, filler)):
            limit = min(len(packet.payload), (index + 1) * m.BEAT_BYTES)
            due = 0
            while taken < len(ends) and ends[taken][0] <= limit:
                due += ends[taken][1]
                taken += 1
            size = bin(beat.keep).count("1") if beat.last else m.BEAT_BYTES
            gap = pauses.get((number, index), gaps())
            transfers.append(Transfer(beat.data, size, int(beat.last), 0, gap, due))
    return transfers


def part_items(packets):
    m.stream_egress(PART_STREAM, packets)
    items = []
    signed = False
    for packet in packets:
        if packet.config:
            signed = bool(packet.config_byte & m.CFG_SIGNED)
            items.append((ITEM_CONFIG, packet.config_byte, 0))
            continue
        values, error = m.decode_packet(packet.payload, signed)
        items += [(ITEM_VALUE, value, 0) for value in values]
        items.append((ITEM_END, len(values), int(error)))
    return items


def transfer_record(transfer):
    if not 0 <= transfer.gap < 1 << 16 or not 0 <= transfer.due < 1 << 16:
        raise ValueError("gap and due are 16 bits")
    word = transfer.data
    word |= transfer.bytes << 256
    word |= transfer.last << 262
    word |= transfer.config << 263
    word |= transfer.gap << 264
    word |= transfer.due << 280
    return f"{word:074x}"


def item_record(item):
    kind, value, error = item
    return f"{value | (kind << 64) | (error << 66):017x}"


def write_part_case(name, transfers, items):
    def write(suffix, lines):
        with open(os.path.join(CASE_DIR, f"{name}.{suffix}.hex"), "w") as handle:
            handle.write(m.GENERATED_LINE + "\n")
            for line in lines:
                handle.write(line + "\n")

    due = sum(transfer.due for transfer in transfers)
    values = sum(1 for item in items if item[0] == ITEM_VALUE)
    if due != values:
        raise AssertionError(f"{name}: transfers complete {due} values, the items hold {values}")
    write("in", (transfer_record(transfer) for transfer in transfers))
    write("out", (item_record(item) for item in items))
    write("len", (f"{len(transfers):08x}", f"{len(items):08x}"))


# one stream of a block case, led by a configuration that restores the reset state
def reused(case, stream):
    built = case()
    phases = built if isinstance(built, list) else [(built[0], None)]
    packets = [m.config_packet(0)]
    for phase_streams, _ in phases:
        packets += phase_streams.get(stream, [])
    return packets


def case_part_encodings():
    packets = reused(case_encodings_unsigned, 0) + reused(case_encodings_signed, 0)
    rng = random.Random(811)
    return packets, lambda: 0 if rng.random() < 0.9 else rng.randint(1, 6), {}


def case_part_packet_ends():
    packets = []
    for stream in range(4):
        packets += reused(case_packet_ends, stream)
    rng = random.Random(812)
    return packets, lambda: 0 if rng.random() < 0.7 else rng.randint(1, 12), {}


def case_part_config():
    packets = reused(case_config, 0) + reused(case_config, 3)
    rng = random.Random(813)
    return packets, lambda: 0 if rng.random() < 0.8 else rng.randint(1, 4), {}


def case_part_runs():
    packets = reused(case_delta_varints, 2) + reused(case_short_runs, 1) + reused(case_window, 3)
    return packets, lambda: 0, {}


def case_part_long():
    packets = reused(case_long_runs, 1) + reused(case_fill, 2)
    return packets, lambda: 0, {}


# work held and work done at the partition's ports, each after an idle spell
def case_part_hold():
    rng = random.Random(814)
    packets = [m.config_packet(0)]
    pauses = {}

    def add(packet, pause_beats=(), lead=700, pause=400):
        pauses[(len(packets), 0)] = lead
        for beat in pause_beats:
            pauses[(len(packets), beat)] = pause
        packets.append(packet)

    # the first beats of one long run, with nothing to decode until the rest
    add(m.data_packet([make_direct(rng, 512, 64, False)], False), (40,), pause=600)

    # a header in, its data not
    add(m.data_packet([make_direct(rng, 200, 16, False)] + mixed_runs(rng, 100, False), False), (1,))

    # whole runs up to a row boundary, then the rest of the packet
    for last_run in (make_direct(rng, 1, 7, False), make_short_repeat(rng, 3, 1, False),
                     make_delta(rng, 1, 0, False), make_direct(rng, 2, 64, False)):
        runs = fill_runs(rng, 64 - len(last_run.data), False) + [last_run]
        add(m.data_packet(runs + mixed_runs(rng, 80, False), False), (2,))

    # a packet that ends after its last full beat
    runs = [make_direct(rng, 40, 7, False), make_delta(rng, 30, 4, False)]
    runs += fill_runs(rng, 96 - run_bytes(runs), False)
    add(m.data_packet(runs, False, late_end=True), (3,))

    # single tokens and empty packets on an idle partition
    add(m.config_packet(m.CFG_SIGNED))
    add(m.Packet(b""))
    add(m.config_packet(0))
    add(m.data_packet([make_short_repeat(rng, 5, 2, False)], False))

    # a run cut by its packet end, the end after a spell
    runs = mixed_runs(rng, 60, False) + [make_direct(rng, 100, 12, False)]
    add(cut_packet(runs, 70), (2,))
    add(m.data_packet(mixed_runs(rng, 300, False), False))
    return packets, lambda: 0, pauses


def case_part_fill():
    packets = reused(case_fill, 0)

    # packet ends and tokens with no values, so that the packet queue fills while the egress waits
    rng = random.Random(815)
    for _ in range(48):
        packets.append(m.Packet(b"") if rng.random() < 0.5 else m.config_packet(rng.getrandbits(8) & ~m.CFG_SIGNED))
    packets.append(m.data_packet([make_direct(rng, 512, 64, False) for _ in range(3)], False))
    return packets, lambda: 0, {}


def case_part_stall():
    packets = reused(case_backpressure, 1) + reused(case_workload, 2)[:4]
    return packets, lambda: 0, {}


# a pause inside the third packet holds rows while the bench resets the partition
def case_part_reset():
    packets = reused(case_reset, 1)
    return packets, lambda: 0, {(3, 25): 400}


# one direct run a packet, each decoded on an idle partition. the bench holds
# every packet until the one before it has left, and times each packet.
def case_part_single():
    rng = random.Random(816)
    packets = [m.config_packet(0)]
    for width in (64, 64, 64, 56, 40, 24, 7, 1):
        packets.append(m.data_packet([make_direct(rng, 512, width, False)], False))
    packets.append(m.config_packet(m.CFG_SIGNED))
    for width in (64, 64, 32, 13):
        packets.append(m.data_packet([make_direct(rng, 512, width, True)], True))
    return packets, lambda: 0, {}


def case_part_workload():
    return reused(case_workload, 0), lambda: 0, {}


PART_CASES = {
    "part_encodings": case_part_encodings,
    "part_packet_ends": case_part_packet_ends,
    "part_config": case_part_config,
    "part_runs": case_part_runs,
    "part_long": case_part_long,
    "part_hold": case_part_hold,
    "part_fill": case_part_fill,
    "part_stall": case_part_stall,
    "part_reset": case_part_reset,
    "part_single": case_part_single,
    "part_workload": case_part_workload,
}


CASES = {
    "workload": case_workload,
    "encodings_unsigned": case_encodings_unsigned,
    "encodings_signed": case_encodings_signed,
    "long_runs": case_long_runs,
    "short_runs": case_short_runs,
    "delta_varints": case_delta_varints,
    "backpressure": case_backpressure,
    "fill": case_fill,
    "config": case_config,
    "packet_ends": case_packet_ends,
    "window": case_window,
    "reset": case_reset,
    "busy_gaps": case_busy_gaps,
}


# interrupt mask cases

# they stand in a folder of their own, which only the configuration run of the testbench reads
MASK_FOLDER = "irq_mask"
MASK_GENERATED_LINE = "// generated by model/gen_cases.py, do not edit"

ENABLES = m.CFG_DONE_IRQ_ENABLE | m.CFG_ERROR_IRQ_ENABLE
CLEARS = m.CFG_CLEAR_DONE | m.CFG_CLEAR_ERROR
MASK = m.CFG_IRQ_MASK


# a schedule lists (stream, packet, idle cycles before its first beat) in ingress order
def scheduled_model(schedule, seed):
    filler = random.Random(seed)
    streams = {}
    beats = []
    for stream, packet, gap in schedule:
        streams.setdefault(stream, []).append(packet)
        packet_beats = m.packet_beats(packet, stream, filler)
        beats += [packet_beats[0]._replace(gap=gap)] + packet_beats[1:]
    egress = {}
    events = {}
    for stream in sorted(streams):
        egress[stream], events[stream] = m.stream_egress(stream, streams[stream])
    return beats, m.round_robin(egress), m.round_robin(events), streams


# packets of several streams' lists taken in turn
def interleaved(lists):
    schedule = []
    cursors = {stream: 0 for stream in lists}
    while any(cursors[stream] < len(lists[stream]) for stream in lists):
        for stream in sorted(lists):
            if cursors[stream] < len(lists[stream]):
                packet, gap = lists[stream][cursors[stream]]
                schedule.append((stream, packet, gap))
                cursors[stream] += 1
    return schedule


def clean_packet(rng, low, high, signed=False):
    return m.data_packet(mixed_runs(rng, rng.randint(low, high), signed), signed)


def error_packet(rng, signed=False):
    runs = mixed_runs(rng, rng.randint(10, 60), signed) + [make_direct(rng, 40, 12, signed)]
    return cut_packet(runs, rng.randint(1, len(runs[-1].data) - 1))


# long packets keep the state before them in force while they are decoded
def hold(rng):
    return clean_packet(rng, 300, 400)


def config(byte, gap=0):
    return m.config_packet(byte), gap


# the mask set before one packet end and after another, each stream in turn
def case_masked_end():
    rng = random.Random(1301)
    schedule = []
    for stream in range(4):
        sequence = [
            config(ENABLES | MASK),
            (clean_packet(rng, 100, 200), 0),
            (hold(rng), 0),
            (error_packet(rng), 0),
            (hold(rng), 0),
            config(CLEARS, 60),
            config(m.CFG_DONE_IRQ_ENABLE),
            (clean_packet(rng, 100, 200), 0),
            (hold(rng), 0),
            config(m.CFG_DONE_IRQ_ENABLE | MASK),
            (hold(rng), 0),
            config(m.CFG_ERROR_IRQ_ENABLE | MASK),
            (error_packet(rng), 0),
            (hold(rng), 0),
            config(CLEARS | MASK),
            (hold(rng), 0),
        ]
        schedule += [(stream, packet, gap) for packet, gap in sequence]
    return schedule


# masked interrupts raise irq again once a configuration without the mask, an empty one included, is in force
def case_unmask_pending():
    rng = random.Random(1302)
    schedule = []
    for stream in range(4):
        sequence = [
            config(ENABLES | MASK),
            (clean_packet(rng, 50, 100), 0),
            (error_packet(rng), 0),
            (hold(rng), 0),
            config(0),
            (hold(rng), 0),
            config(MASK),
            (hold(rng), 0),
            (m.empty_config_packet(), 0),
            (hold(rng), 0),
            config(m.CFG_CLEAR_DONE | MASK),
            (hold(rng), 0),
            # the mask comes from byte 0 alone
            (m.config_packet(m.CFG_ERROR_IRQ_ENABLE, bytes([MASK] * 31)), 0),
            (hold(rng), 0),
            config(m.CFG_DONE_IRQ_ENABLE | MASK),
            (clean_packet(rng, 50, 100), 0),
            (hold(rng), 0),
            config(m.CFG_CLEAR_ERROR),
            (hold(rng), 0),
            config(m.CFG_CLEAR_DONE),
            (hold(rng), 0),
        ]
        schedule += [(stream, packet, gap) for packet, gap in sequence]
    return schedule


# every interrupt is left under the mask and removed by a packet that clears it and unmasks, so irq stays low
# on every cycle. the clear follows its packet end at once or after a spell, on all streams together.
def case_clear_unmask():
    rng = random.Random(1303)
    lists = {}
    for stream in range(4):
        packets = []
        for round_number in range(8):
            enables = (ENABLES, m.CFG_DONE_IRQ_ENABLE, m.CFG_ERROR_IRQ_ENABLE)[round_number % 3]
            packets.append(config(enables | MASK, rng.choice((0, 0, 40))))
            error = enables == m.CFG_ERROR_IRQ_ENABLE or rng.random() < 0.5
            packets.append((error_packet(rng) if error else clean_packet(rng, 20, 120), 0))
            if round_number % 2:
                packets.append((hold(rng), 0))
            # clears the kinds that can be pending and leaves the enables off
            clears = (m.CFG_CLEAR_DONE if enables & m.CFG_DONE_IRQ_ENABLE else 0)
            clears |= m.CFG_CLEAR_ERROR if enables & m.CFG_ERROR_IRQ_ENABLE else 0
            packets.append(config(clears, rng.choice((0, 0, 120))))
            packets.append((clean_packet(rng, 50, 150), 0))
        lists[stream] = packets
    return interleaved(lists)


# a clear under the mask removes the interrupt, so a later unmask raises nothing
def case_clear_masked():
    rng = random.Random(1304)
    schedule = []
    for stream in range(4):
        sequence = [
            config(ENABLES | MASK),
            (clean_packet(rng, 50, 100), 0),
            (error_packet(rng), 0),
            (hold(rng), 0),
            config(m.CFG_CLEAR_DONE | m.CFG_ERROR_IRQ_ENABLE | MASK),
            (hold(rng), 0),
            config(m.CFG_CLEAR_ERROR | MASK),
            (hold(rng), 0),
            config(0),
            (hold(rng), 0),
            config(m.CFG_ERROR_IRQ_ENABLE),
            (error_packet(rng), 0),
            (hold(rng), 0),
            config(m.CFG_CLEAR_ERROR | MASK),
            (hold(rng), 0),
            config(0),
            (hold(rng), 0),
            config(m.CFG_DONE_IRQ_ENABLE | MASK),
            (clean_packet(rng, 20, 60), 0),
            config(m.CFG_CLEAR_DONE | m.CFG_DONE_IRQ_ENABLE | MASK),
            (hold(rng), 0),
            config(CLEARS),
            (hold(rng), 0),
        ]
        schedule += [(stream, packet, gap) for packet, gap in sequence]
    return schedule


# stream a holds a masked interrupt while b raises irq and clears it, then c raises irq while a unmasks and clears
def case_other_stream():
    rng = random.Random(1305)
    schedule = []
    for rotation in range(4):
        a, b, c = rotation, (rotation + 1) % 4, (rotation + 2) % 4
        schedule += [
            (a, m.config_packet(m.CFG_DONE_IRQ_ENABLE | MASK), 0),
            (a, clean_packet(rng, 50, 100), 0),
            (a, hold(rng), 0),
            (b, m.config_packet(m.CFG_DONE_IRQ_ENABLE), 200),
            (b, clean_packet(rng, 20, 60), 0),
            (b, hold(rng), 0),
            (b, m.config_packet(m.CFG_CLEAR_DONE), 0),
            (b, hold(rng), 0),
            (c, m.config_packet(m.CFG_ERROR_IRQ_ENABLE), 200),
            (c, error_packet(rng), 0),
            (c, hold(rng), 0),
            (a, m.config_packet(m.CFG_DONE_IRQ_ENABLE), 0),
            (a, hold(rng), 0),
            (c, m.config_packet(m.CFG_CLEAR_ERROR), 0),
            (c, hold(rng), 0),
            (a, m.config_packet(m.CFG_CLEAR_DONE), 0),
            (a, hold(rng), 0),
        ]
    return schedule


# random configuration bytes, the sign bit and the reserved bits among them, with packets decoded in the sign
# mode that each byte sets
def case_random_bytes():
    rng = random.Random(1306)
    lists = {}
    for stream in range(4):
        packets = []
        signed = False
        for _ in range(40):
            choice = rng.random()
            if choice < 0.4:
                byte = rng.getrandbits(8)
                if rng.random() < 0.1:
                    extra = bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 40)))
                    packets.append((m.config_packet(byte, extra), 0))
                elif rng.random() < 0.1:
                    byte = 0
                    packets.append((m.empty_config_packet(), 0))
                else:
                    packets.append((m.config_packet(byte), rng.choice((0, 0, 0, 30, 200))))
                signed = bool(byte & m.CFG_SIGNED)
            elif choice < 0.6:
                packets.append((error_packet(rng, signed), 0))
            else:
                packets.append((clean_packet(rng, 10, 250, signed), 0))
        lists[stream] = packets
    return interleaved(lists)


MASK_CASES = {
    "masked_end": case_masked_end,
    "unmask_pending": case_unmask_pending,
    "clear_unmask": case_clear_unmask,
    "clear_masked": case_clear_masked,
    "other_stream": case_other_stream,
    "random_bytes": case_random_bytes,
}


def main(names):
    os.makedirs(CASE_DIR, exist_ok=True)
    print(f"{'case':20} {'in':>6} {'out':>6} {'events':>6} {'values':>7} {'bytes':>7} {'kB':>6}")
    for seed, name in enumerate(CASES):
        if names and name not in names:
            continue
        built = CASES[name]()
        if isinstance(built, list):
            beats, egress, events, streams = phased_model(built, seed=9000 + seed)
        else:
            streams, gaps = built
            beats, egress, events = m.block_model(streams, gaps, seed=9000 + seed)
        m.write_case(CASE_DIR, name, beats, egress, events)
        values = sum(event.values for event in events if event.kind == 1)
        data_bytes = sum(len(p.payload) for packets in streams.values() for p in packets if not p.config)
        size = sum(os.path.getsize(os.path.join(CASE_DIR, f"{name}.{suffix}.hex"))
                   for suffix in ("in", "out", "events", "len"))
        print(f"{name:20} {len(beats):6} {len(egress):6} {len(events):6} {values:7} {data_bytes:7} {size // 1024:6}")

    for seed, name in enumerate(PART_CASES):
        if names and name not in names:
            continue
        packets, gaps, pauses = PART_CASES[name]()
        transfers = part_transfers(packets, random.Random(9500 + seed), gaps, pauses)
        items = part_items(packets)
        write_part_case(name, transfers, items)
        values = sum(1 for item in items if item[0] == ITEM_VALUE)
        data_bytes = sum(len(p.payload) for p in packets if not p.config)
        size = sum(os.path.getsize(os.path.join(CASE_DIR, f"{name}.{suffix}.hex")) for suffix in ("in", "out", "len"))
        print(f"{name:20} {len(transfers):6} {len(items):6} {len(packets):6} {values:7} {data_bytes:7} {size // 1024:6}")

    mask_dir = os.path.join(CASE_DIR, MASK_FOLDER)
    os.makedirs(mask_dir, exist_ok=True)
    for seed, name in enumerate(MASK_CASES):
        if names and name not in names and MASK_FOLDER not in names:
            continue
        beats, egress, events, streams = scheduled_model(MASK_CASES[name](), seed=9300 + seed)
        m.write_case(mask_dir, name, beats, egress, events, MASK_GENERATED_LINE)
        values = sum(event.values for event in events if event.kind == 1)
        data_bytes = sum(len(p.payload) for packets in streams.values() for p in packets if not p.config)
        size = sum(os.path.getsize(os.path.join(mask_dir, f"{name}.{suffix}.hex"))
                   for suffix in ("in", "out", "events", "len"))
        print(f"{name:20} {len(beats):6} {len(egress):6} {len(events):6} {values:7} {data_bytes:7} {size // 1024:6}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    # the patched copy has no tests/ of its own, so it can be told where the cases stand
    if arguments[:1] == ["--cases"]:
        CASE_DIR = arguments[1]
        arguments = arguments[2:]
    main(arguments)
