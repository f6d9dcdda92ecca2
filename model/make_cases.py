#!/usr/bin/env python3

import cmath
import math
import pathlib
import random
import sys
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from xpic_arith import MODE_COUNT, RESET_SCALE, corner, half_spacing, levels
from xpic_model import DELAY, LOOKAHEAD, ModelError, Timing, XpicTop, make_word, plan_reads
from xpic_registers import (CONTROL, FRAME_COUNT, ID, PAIR_STATE, SCALE, STATUS, STEP, TAG_ERROR_COUNT,
                            clear_packet, packet, packet_words, read_packet, tap_packet, write_packet)

CASES_DIR = ROOT / "tests" / "cases"
BOUND = 3.2                        # rx cycles per word at core_clk / 4
FLAG_COMPARE = 1
FLAG_WORKLOAD = 2
FLAG_THROUGH_RESETS = 4            # the expected outputs include the rx_clk resets

# Coupling of the partner's earlier symbols, in level units, about -16 dB
COUPLING = (
    (0.15 * cmath.exp(0.5j), 0.06 * cmath.exp(-0.9j), 0.03j),
    (0.14 * cmath.exp(-2.2j), 0.07 * cmath.exp(1.1j), -0.025),
)
NOISE = 2.0                        # rms per axis, in LSB

# Timings under which every compared case must give the same symbol sequences
TIMING_VARIANTS = (
    Timing(visible_latency=4, return_latency=4, slot_phase=1, rx_start=3.1),
    Timing(visible_latency=13, return_latency=12, slot_phase=3, rx_start=6.0),
    Timing(core_period=7.142 * 1.003, visible_latency=6, slot_phase=2),
    Timing(core_period=7.142 * 0.997, visible_latency=10, return_latency=5, rx_start=1.7),
    Timing(rx_period=8.928 * 1.002, visible_latency=9, slot_phase=1, rx_start=4.4),
)


# FRAMES AND CHANNEL
@dataclass
class Frame:
    length: int
    modes: tuple                   # transmitted mode of H and V
    seq: int = None                # forced sequence number, later frames count on from it
    tags: tuple = (None, None)     # mode codes sent instead of the modes


def frames(*items, length=None):
    """Frames from (length, mode_h, mode_v) or (mode_h, mode_v) with a common length."""
    result = []
    for item in items:
        if isinstance(item, Frame):
            result.append(item)
        elif len(item) == 2:
            result.append(Frame(length, tuple(item)))
        else:
            result.append(Frame(item[0], tuple(item[1:])))
    return result


def corner_level(generator, mode):
    edge = levels(mode) - 1
    return complex(generator.choice((-edge, edge)), generator.choice((-edge, edge)))


def random_level(generator, mode):
    k_levels = levels(mode)
    edge = k_levels - 1 - 2 * corner(mode)
    while True:
        u_i = 2 * generator.randrange(k_levels) - k_levels + 1
        u_q = 2 * generator.randrange(k_levels) - k_levels + 1
        if not (corner(mode) and abs(u_i) > edge and abs(u_q) > edge):
            return complex(u_i, u_q)


class Carrier:
    """Symbols of one carrier on a common transmit timeline, t = 0 at the first frame after the prelude."""

    def __init__(self, seed, prelude, body, coupling=COUPLING, noise=NOISE, scales=RESET_SCALE, corner_modes=()):
        generator = random.Random(seed)
        self.scales = scales
        self.first = -sum(frame.length for frame in prelude)
        items = list(prelude) + list(body)
        self.sof = []
        self.seq = []
        self.tags = ([], [])
        self.modes = ([], [])
        seqs = []
        seq = (-len(prelude)) % 8
        for frame in items:
            if frame.seq is not None:
                seq = frame.seq
            seqs.append(seq % 8)
            seq += 1
        for frame, seq in zip(items, seqs):
            for offset in range(frame.length):
                self.sof.append(offset == 0)
                self.seq.append(seq)
                for pol in (0, 1):
                    tag = frame.tags[pol]
                    self.tags[pol].append(frame.modes[pol] if tag is None else tag)
                    self.modes[pol].append(frame.modes[pol])
        count = len(self.sof)
        self.levels = tuple([corner_level(generator, mode) if mode in corner_modes else random_level(generator, mode)
                             for mode in self.modes[pol]] for pol in (0, 1))
        self.samples = ([], [])
        for n in range(count):
            for pol in (0, 1):
                h = half_spacing(*scales[self.modes[pol][n]])
                partner = self.levels[1 - pol]
                value = self.levels[pol][n] * h
                value += h * sum(g * partner[n - 1 - k] for k, g in enumerate(coupling[pol]) if n - 1 - k >= 0)
                value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
                self.samples[pol].append((max(-2048, min(2047, round(value.real))),
                                          max(-2048, min(2047, round(value.imag)))))

    @property
    def last(self):
        return self.first + len(self.sof)

    def word(self, pol, t):
        n = t - self.first
        i, q = self.samples[pol][n]
        return make_word(i, q, sof=self.sof[n], seq=self.seq[n], mode=self.tags[pol][n])

    def transmitted(self, pol, t):
        n = t - self.first
        return self.levels[pol][n] * half_spacing(*self.scales[self.modes[pol][n]])


# RX PACING
def paced(count, period=BOUND, phase=0.0):
    """Start cycles of count words, period given as a number or as a function of the word index."""
    cycles = []
    time = 0.0
    for k in range(count):
        step = period(k) if callable(period) else period
        if k:
            time += step
        cycle = math.floor(time + phase) - math.floor(phase)
        cycles.append(max(cycle, cycles[-1] + 1) if cycles else cycle)
    return cycles


def bursty(count, seed):
    """Bursts of 10 to 40 words every 3 cycles, each started late enough to stay at the bound."""
    generator = random.Random(seed)
    cycles = []
    while len(cycles) < count:
        size = min(generator.randint(10, 40), count - len(cycles))
        first = len(cycles)
        start = math.ceil(BOUND * first + 0.2 * (size - 1) - 1)
        if cycles:
            start = max(start, cycles[-1] + 3)
        cycles += [start + 3 * j for j in range(size)]
    return cycles


def end_apart(streams):
    """Drop the V word before the last frame start, so that both streams of each carrier end unpaired."""
    for stream in streams[1::2]:
        words = [stream.carrier.word(stream.pol, t) for t in stream.times]
        last = max(n for n, word in enumerate(words) if word >> 31)
        stream.remove(stream.times[last - 1], stream.times[last - 1] + 1)


@dataclass
class Stream:
    carrier: Carrier
    pol: int
    times: list                    # transmit time of each word
    cycles: list                   # rx cycle of each word
    wrong_seq: dict = field(default_factory=dict)     # transmit time to the seq sent instead

    def entries(self):
        result = []
        previous = -1
        for t, cycle in zip(self.times, self.cycles):
            idle = cycle - previous - 1
            if not 0 <= idle < 1 << 16:
                raise ModelError("idle count %d out of range" % idle)
            word = self.carrier.word(self.pol, t)
            if t in self.wrong_seq:
                word = word & ~(7 << 28) | self.wrong_seq[t] << 28
            result.append((idle, word))
            previous = cycle
        return result

    def remove(self, start, stop):
        """Drop the words of transmit times start to stop - 1. Later words keep their cycles."""
        keep = [n for n, t in enumerate(self.times) if not start <= t < stop]
        self.times = [self.times[n] for n in keep]
        self.cycles = [self.cycles[n] for n in keep]


def staggered_streams(carrier, skew, count, pacing):
    """H and V from the frame start at t = 0, count words each, the lagging one starting skew symbols later.
    A positive skew puts V later."""
    streams = []
    for pol, delay in ((0, max(0, -skew)), (1, max(0, skew))):
        if count > carrier.last:
            raise ModelError("carrier timeline too short for the stream")
        offset = round(delay * BOUND)
        streams.append(Stream(carrier, pol, list(range(count)), [offset + cycle for cycle in pacing[pol]]))
    return streams


def carrier_streams(carrier, skew, count, pacing):
    """H and V of a carrier, count words each from the same rx cycle. A positive skew puts V later."""
    start_h = max(0, -skew)
    start_v = max(0, skew)
    streams = []
    for pol, start in ((0, start_h), (1, start_v)):
        times = list(range(-start, count - start))
        if times[0] < carrier.first or times[-1] >= carrier.last:
            raise ModelError("carrier timeline too short for the stream")
        streams.append(Stream(carrier, pol, times, pacing[pol]))
    return streams


# CASE DESCRIPTION
@dataclass
class Case:
    name: str
    summary: str
    streams: list
    phase0: list = field(default_factory=list)
    phase1: object = None          # packets, or a function of the model after the traffic
    ready_seed: int = 0
    compare: bool = True
    workload: bool = False
    timing_check: bool = True
    aligned: bool = True           # every paired read takes both copies of one transmitted symbol
    resets: list = field(default_factory=list)     # rx_clk resets, see reset_entry
    through_resets: bool = False   # resets fall in pauses of every stream, so the model gives the outputs
    check: object = None           # a function of the case, the model and the plan that raises ModelError


def status_reads(tag):
    return [read_packet(tag, STATUS, 4)]


def active_taps(tag):
    return [tap_packet(tag + stream, stream, 0) for stream in range(4)]


def settled_taps(tag):
    """Active taps of the streams whose last symbols made no update, then every valid snapshot."""
    def packets(top):
        result = []
        for stream in range(4):
            if not any(paired for _, paired, _ in top.trace[stream][-(DELAY + 1):]):
                result.append(tap_packet(tag + stream, stream, 0))
        for stream in range(4):
            canceller = top.cancellers[stream]
            result += [tap_packet(tag + 4 + stream, stream, mode + 1)
                       for mode in range(MODE_COUNT) if canceller.valid[mode]]
        return result
    return packets


# CASES
def case_workload():
    body0 = frames((0, 0), (0, 0), (1, 1), (1, 1), (1, 3), (3, 3), (3, 3), (5, 3), (5, 5), (3, 5),
                   (3, 3), (4, 3), (4, 4), (5, 4), (5, 5), length=256)
    body1 = frames((0, 0), (1, 0), (1, 1), (1, 1), (2, 1), (2, 2), (3, 2), (3, 3), (3, 4), (4, 4),
                   (6, 4), (6, 6), (5, 6), (5, 5), (5, 5), length=256)
    carrier0 = Carrier(101, frames((0, 0), length=256), body0)
    carrier1 = Carrier(102, frames((0, 0), length=256), body1)
    count = 3500

    def period(k):
        return 3.0 if 1400 <= k < 2200 else BOUND

    streams = []
    streams += carrier_streams(carrier0, 100, count, [paced(count, period, 0.0), paced(count, period, 0.4)])
    streams += carrier_streams(carrier1, -60, count, [paced(count, period, 0.7), paced(count, period, 0.2)])
    return Case(
        "workload",
        "All four streams at the rate bound with mode switches on every polarization, skew +100 on "
        "carrier 0 and -60 on carrier 1, coupling near -16 dB, and 800 words per stream at one word "
        "every 3 rx cycles to measure throughput.",
        streams,
        phase1=status_reads(1) + [read_packet(2, FRAME_COUNT, 16)],
        workload=True)


def case_mode_switch():
    body0 = frames(
        (320, 0, 0), (160, 1, 0), (160, 1, 1), (128, 3, 1), (128, 3, 3), (96, 4, 3), (96, 4, 2),
        (64, 3, 2), (64, 3, 3), (64, 5, 3), (64, 5, 5), (64, 3, 5), (64, 3, 3), (64, 7, 3), (64, 8, 3),
        (64, 7, 7), (64, 7, 8), (64, 8, 7), (64, 8, 8), (64, 7, 8), (96, 5, 5), (96, 5, 5), (64, 4, 4),
        (64, 1, 4), (64, 1, 1), (96, 3, 3))
    body1 = frames(
        (320, 0, 0), (160, 0, 1), (160, 1, 1), (128, 1, 2), (128, 2, 2), (96, 3, 2), (96, 3, 3),
        (64, 6, 3), (64, 6, 5), (64, 6, 6), (64, 5, 6), (64, 5, 5), (64, 9, 5), (64, 9, 9), (64, 8, 9),
        (64, 8, 8), (64, 7, 8), (64, 8, 7), (64, 9, 9), (64, 9, 9), (96, 6, 6), (96, 2, 6), (64, 2, 2),
        (64, 0, 2), (64, 0, 0), (96, 1, 1))
    carrier0 = Carrier(201, [], body0)
    carrier1 = Carrier(202, frames((0, 0), length=64), body1)
    count = 2386
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.3), paced(count, BOUND, 0.9)])
    streams += carrier_streams(carrier1, -36, count, [paced(count, BOUND, 0.5), paced(count, BOUND, 0.1)])
    end_apart(streams)

    def phase1(top):
        packets = active_taps(1)
        tag = 10
        for stream in range(4):
            canceller = top.cancellers[stream]
            valid = [mode for mode in range(MODE_COUNT) if canceller.valid[mode]]
            chosen = valid[:2] + [canceller.mode] if canceller.valid[canceller.mode] else valid[:3]
            for mode in dict.fromkeys(chosen):
                packets.append(tap_packet(tag, stream, mode + 1))
                tag += 1
        return packets + [read_packet(tag, PAIR_STATE, 1)]

    return Case(
        "mode_switch",
        "Own switches of every class (up, down, square to cross, cross to square, same mode, first "
        "use after reset) with the partner steady, partner switches with the own stream steady, "
        "back-to-back 64-symbol frames and 7 to 8 codes, then active and snapshot tap readback.",
        streams, phase1=phase1)


def case_skew():
    modes = [(0, 0)] * 5 + [(1, 1)] * 4 + [(3, 1), (3, 3), (3, 3), (5, 3), (5, 5), (7, 5), (7, 7),
                                            (8, 7), (7, 8), (8, 8), (7, 7), (5, 7), (5, 5), (3, 5)]
    body = frames(*modes, length=128)
    carrier0 = Carrier(301, frames((0, 0), (0, 0), length=128), body)
    carrier1 = Carrier(302, frames((0, 0), (0, 0), length=128), body)
    count = 2600
    streams = []
    streams += carrier_streams(carrier0, 200, count, [bursty(count, 11), bursty(count, 12)])
    streams += carrier_streams(carrier1, -200, count, [bursty(count, 13), bursty(count, 14)])
    return Case(
        "skew",
        "Skew +200 on carrier 0 and -200 on carrier 1 with 128-symbol frames, bursty input at the "
        "rate bound, seq 3 to 4 transitions and 7 to 8 mode codes.",
        streams, phase1=status_reads(1))


def case_partner_stop():
    body0 = frames((0, 0), (1, 1), (1, 1), (3, 1), (3, 3), (3, 3), (1, 3), (1, 1), (3, 3), (3, 3),
                   (3, 3), (1, 1), length=256)
    body1 = frames((0, 0), (1, 1), (1, 1), (1, 3), (3, 3), (3, 3), (3, 1), (1, 1), (3, 3), (3, 3),
                   (1, 1), (1, 1), length=256)
    carrier0 = Carrier(401, [], body0)
    carrier1 = Carrier(402, [], body1)
    count = 3000
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.2), paced(count, BOUND, 0.6)])
    streams += carrier_streams(carrier1, 0, count, [paced(count, BOUND, 0.8), paced(count, BOUND, 0.4)])
    streams[1].remove(900, 7 * 256)
    streams[2].remove(1700, 10 * 256)
    streams[3].times += list(range(count, count + 40))
    streams[3].cycles += [streams[3].cycles[-1] + 3 + 3 * j for j in range(40)]
    return Case(
        "partner_stop",
        "Stream 1 stops mid-frame for about 2,850 rx cycles and resumes on frame 7, stream 2 stops "
        "later and resumes on frame 10, and stream 3 ends 40 words after stream 2.",
        streams, phase1=[read_packet(1, STATUS, 2)])


def case_dropout_skew():
    # Carrier 0 loses its leading stream and carrier 1 its lagging one. With 200 symbols
    # of skew the leading buffer already holds about 216 words while paired, so only the
    # 16-slot absence rule keeps both buffers clear of the 248-word stop.
    body0 = frames((0, 0), (1, 1), (1, 1), (3, 1), (3, 3), (3, 3), (1, 3), (1, 1), (3, 3), (3, 3),
                   (3, 1), (1, 1), length=256)
    body1 = frames((0, 0), (1, 1), (1, 3), (3, 3), (3, 3), (3, 1), (1, 1), (1, 1), (3, 3), (3, 1),
                   (1, 1), (1, 1), length=256)
    carrier0 = Carrier(1201, frames((0, 0), length=256), body0)
    carrier1 = Carrier(1202, frames((0, 0), length=256), body1)
    count = 3000
    streams = []
    streams += carrier_streams(carrier0, 200, count, [paced(count, BOUND, 0.5), paced(count, BOUND, 0.1)])
    streams += carrier_streams(carrier1, -200, count, [paced(count, BOUND, 0.3), paced(count, BOUND, 0.7)])
    streams[0].remove(900, 7 * 256)
    streams[2].remove(1300, 9 * 256)
    return Case(
        "dropout_skew",
        "Skew +200 on carrier 0 and -200 on carrier 1. Stream 0, which leads, stops mid-frame for "
        "about 2,850 rx cycles and resumes on frame 7, and stream 2, which lags, stops for about "
        "3,200 rx cycles and resumes on frame 9, so that each partner is declared absent and each "
        "pair forms again.",
        streams, phase1=[read_packet(1, STATUS, 2), read_packet(2, FRAME_COUNT, 4)])


def case_config():
    body = frames((0, 0), (1, 1), (1, 1), (1, 1), (1, 1), length=128)
    carrier0 = Carrier(501, [], body)
    carrier1 = Carrier(502, [], body)
    count = 600
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.1), paced(count, BOUND, 0.5)])
    streams += carrier_streams(carrier1, 0, count, [paced(count, BOUND, 0.9), paced(count, BOUND, 0.3)])
    end_apart(streams)

    bad_read = packet(0x02, 9, STATUS, bytes([1]), crc_error=0x00010000)
    phase0 = [
        read_packet(1, ID, 2),
        read_packet(2, SCALE, 10),
        read_packet(3, STEP, 10),
        write_packet(4, STEP, [9, 9]),
        write_packet(5, CONTROL, [0x0000002B]),
        read_packet(6, CONTROL, 2),
        tap_packet(7, 0, 0),
        clear_packet(8, 0),
        bad_read,
        bytes([0x02, 10, 0x03, 0x00, 0x01]),
        packet(0x05, 11, 0),
        packet(0x02, 12, STATUS, bytes([1, 0])),
        read_packet(13, STATUS, 17),
        tap_packet(14, 1, 11),
        write_packet(15, ID, [0x12345678]),
        write_packet(16, STEP + 9, [12, 12]),
        read_packet(17, 0x0007, 1),
        read_packet(18, STATUS, 4),
        clear_packet(19, 0x300000),
        read_packet(20, STATUS, 1),
        read_packet(21, STEP + 8, 2),
        read_packet(22, STATUS, 0),
    ]
    phase1 = active_taps(30) + [tap_packet(34, 0, 1), tap_packet(35, 3, 1), read_packet(36, FRAME_COUNT, 16),
                                read_packet(37, STATUS, 4), read_packet(38, CONTROL, 1)]
    return Case(
        "config",
        "Register reads and writes (STEP, CONTROL with stream 2 disabled and stream 1 frozen), every "
        "last-word length, bad CRC, short packet, unknown opcode, wrong length, read-only and "
        "undefined addresses, clear-status, back-pressured responses, short traffic, readback.",
        streams, phase0=phase0, phase1=phase1, ready_seed=0xACE1)


def case_tag_errors():
    def with_tag(frame, pol, code):
        tags = list(frame.tags)
        tags[pol] = code
        return Frame(frame.length, frame.modes, frame.seq, tuple(tags))

    body0 = frames((0, 0), (0, 0), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1), (3, 3), (3, 3), (3, 3),
                   (3, 3), (3, 3), (3, 3), (1, 1), (1, 1), (1, 1), (1, 1), (3, 3), (3, 3), (3, 3),
                   (3, 3), (3, 3), (3, 3), (3, 3), (3, 3), (3, 3), length=96)
    body0[4] = with_tag(body0[4], 0, 10)
    body0[6] = with_tag(body0[6], 0, 11)
    body0[5] = with_tag(body0[5], 1, 12)
    body0[11] = Frame(96, (3, 3), seq=(11 + 2) % 8)
    body1 = frames((0, 0), (0, 0), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1),
                   (3, 3), (3, 3), (3, 3), (3, 3), (3, 3), (3, 3), (1, 1), (1, 1), (1, 1), (1, 1),
                   (1, 1), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1), length=96)
    body1[7] = with_tag(body1[7], 0, 13)
    body1[8] = with_tag(body1[8], 1, 14)
    body1[9] = with_tag(body1[9], 1, 15)
    body1[12] = Frame(20, (3, 3))
    carrier0 = Carrier(601, [], body0)
    carrier1 = Carrier(602, frames((0, 0), length=96), body1)
    count = 2300
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.6), paced(count, BOUND, 0.2)])
    streams += carrier_streams(carrier1, 40, count, [paced(count, BOUND, 0.1), paced(count, BOUND, 0.7)])
    slip = 15 * 96 + 50
    streams[1].remove(slip, slip + 1)
    return Case(
        "tag_errors",
        "Frame starts with mode codes 10 to 15, a seq gap on both streams of carrier 0, a 20-symbol "
        "frame on carrier 1 that keeps the mode of its neighbours, and one word missing from stream 1 "
        "so that the pair breaks and forms again on the next common frame.",
        streams, aligned=False,
        phase1=[read_packet(1, STATUS, 1), read_packet(2, TAG_ERROR_COUNT, 4), read_packet(3, FRAME_COUNT, 4)])


def case_lookahead_drain():
    body0 = frames((0, 0), (0, 0), (1, 1), (1, 1), (1, 3), (3, 3), (3, 1), (1, 1), (1, 3), (3, 3),
                   (5, 3), (5, 5), (3, 5), (3, 3), (4, 3), (4, 4), (3, 4), (3, 3), (1, 3), (1, 1),
                   (1, 1), (3, 1), (3, 3), (3, 3), (5, 3), (5, 5), (3, 5), (3, 3), (3, 3), (3, 3),
                   length=80)
    body1 = frames((0, 0), (0, 0), (1, 0), (1, 1), (1, 1), (2, 1), (2, 2), (1, 2), (1, 1), (3, 1),
                   (3, 3), (3, 2), (2, 2), (2, 3), (3, 3), (4, 3), (4, 4), (3, 4), (3, 3), (1, 3),
                   (1, 1), (1, 1), (3, 1), (3, 3), (3, 3), (6, 3), (6, 5), (5, 5), (3, 5), (3, 3),
                   length=80)
    carrier0 = Carrier(701, [], body0)
    carrier1 = Carrier(702, [], body1)
    count = 2300
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, 3.3, 0.0), paced(count, 3.3, 0.5)])
    streams += carrier_streams(carrier1, 0, count, [paced(count, 3.3, 0.25), paced(count, 3.3, 0.75)])
    return Case(
        "lookahead_drain",
        "Every stream at one word per 3.3 rx cycles, just below the bound, so every buffer holds "
        "close to 16 words while 80-symbol frames switch modes.",
        streams, phase1=status_reads(1))


def case_overflow():
    body = frames((0, 0), (1, 1), (1, 1), (3, 1), (3, 3), (3, 3), (1, 3), (1, 1), (1, 1), (3, 3),
                  (3, 3), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1), (3, 3), (3, 3), (1, 1), (1, 1),
                  (1, 1), length=128)
    carrier0 = Carrier(801, [], body)
    carrier1 = Carrier(802, frames((0, 0), length=128), body)
    count = 2500

    # Each stream runs above the bound for its own stretch, then below it to drain.
    def fast(start, length):
        def period(k):
            if start <= k < start + length:
                return 2.0
            return 3.8 if start + length <= k < start + 2 * length else BOUND
        return period

    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, fast(1000, 800), 0.2),
                                                    paced(count, fast(100, 700), 0.6)])
    streams += carrier_streams(carrier1, -60, count, [paced(count, fast(1300, 700), 0.8),
                                                      paced(count, fast(500, 620), 0.4)])
    return Case(
        "overflow",
        "Every stream at one word per 2 rx cycles for 600 to 800 words at its own time, then below "
        "the bound, while the others run at the bound, so that each loses words. Losses depend on "
        "timing, so the outputs are not compared.",
        streams, phase1=[], compare=False, timing_check=False)


def plain_paired(seed, count, name, summary, compare, extra_frames=0):
    body = frames((0, 0), (0, 0), (0, 0), (1, 0), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1), (1, 1),
                  (1, 1), (1, 1), (1, 1), (1, 1), *([(1, 1)] * extra_frames), length=128)
    carrier0 = Carrier(seed, [], body)
    carrier1 = Carrier(seed + 1, [], body)
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.3), paced(count, BOUND, 0.7)])
    streams += carrier_streams(carrier1, 0, count, [paced(count, BOUND, 0.5), paced(count, BOUND, 0.9)])
    return Case(name, summary, streams, phase1=[], compare=compare)


def case_reset_rx():
    return plain_paired(901, 2400, "reset_rx",
                        "Paired traffic with one mode switch per stream for the rx_clk reset run, long "
                        "enough for the resets at several phases that follow the first one. The "
                        "expected files are those of the traffic without a reset.", False, extra_frames=6)


def case_reset_core():
    return plain_paired(911, 1700, "reset_core",
                        "Paired traffic with one mode switch per stream for the core_clk reset run. The "
                        "expected files are those of the traffic without a reset.", False)


def case_reset_core_after():
    return plain_paired(921, 1100, "reset_core_after",
                        "Fresh paired traffic with one mode switch per stream from the reset state, "
                        "for the traffic sent after the core_clk reset.", True)


def table_writes(tag, address, values):
    return [write_packet(tag, address, values[:8]), write_packet(tag + 1, address + 8, values[8:])]


def case_tables():
    # Every mode one exponent down (half the reset amplitude), fractions kept, and a step
    # table that differs from the reset one in every entry. Bit 1 is set in every step
    # entry and every stream passes through all ten modes, so each written bit is used.
    scales = tuple((max(exponent - 1, 0), fraction) for exponent, fraction in RESET_SCALE)
    steps = (11, 15, 10, 14, 7, 11, 14, 15, 6, 10)

    # Stream 0 also sees coupling out to tap 7 and makes own switches from a
    # fraction-1 mode to a fraction-0 mode, the three-term rescale, with those taps grown.
    long_coupling = (COUPLING[0] + (0.05 * cmath.exp(1.3j), 0.03, 0.06 * cmath.exp(-2.0j), 0.02j,
                                    0.05 * cmath.exp(0.7j)), COUPLING[1])
    modes0 = list(zip((1, 2, 2, 3, 4, 4, 5, 6, 6, 7, 8, 8, 9, 9, 8, 7, 4, 3, 2, 2),
                      (0, 0, 2, 1, 1, 4, 3, 3, 6, 5, 5, 8, 7, 9, 9, 8, 8, 9, 9, 9)))
    modes1 = list(zip((0, 2, 2, 4, 4, 6, 6, 8, 8, 9, 9, 1, 1, 3, 5, 7, 7, 5, 3, 3),
                      (0, 0, 2, 2, 4, 4, 6, 6, 8, 8, 9, 9, 1, 1, 3, 3, 5, 7, 7, 7)))
    carrier0 = Carrier(1001, frames((0, 0), length=128), frames(*modes0, length=112),
                       coupling=long_coupling, scales=scales)
    carrier1 = Carrier(1002, frames((0, 0), length=128), frames(*modes1, length=112), scales=scales)
    count = 2200
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.4), paced(count, BOUND, 0.8)])
    streams += carrier_streams(carrier1, -36, count, [paced(count, BOUND, 0.2), paced(count, BOUND, 0.6)])
    end_apart(streams)
    # SCALE goes one entry at a time and ends on mode 8, the only entry with its value,
    # so that an entry also written by its neighbours' packets is left wrong.
    scale_words = [exponent | fraction << 3 for exponent, fraction in scales]
    phase0 = [write_packet(40 + mode, SCALE + mode, [scale_words[mode]]) for mode in (9, *range(8), 8)]
    phase0 += table_writes(3, STEP, list(steps))
    taps = settled_taps(10)
    return Case(
        "tables",
        "Scale table rewritten one entry at a time ending on mode 8, step table rewritten, every "
        "stream adapting through all ten "
        "modes with the transmitted levels in the new scale, stream 0 with coupling out to tap 7 "
        "and seven own switches through the three-term rescale, then tap readback.",
        streams, phase0=phase0,
        phase1=lambda top: taps(top) + [read_packet(20, SCALE, 10), read_packet(21, STEP, 10)])


def case_saturation():
    # A dense partner gives a receiver in QPSK references 24 or 32 times larger, which
    # saturate at 16 bits, and own switches from 4096-QAM and 2048-QAM to QPSK
    # rescale large stored references by the same ratios.
    body0 = frames((9, 9), (9, 9), (9, 0), (9, 0), (9, 9), (0, 9), (0, 9), (8, 8), (8, 0), (8, 0),
                   (0, 8), (0, 9), (0, 8), (9, 0), (0, 9), (8, 0), (0, 9), (0, 8), (9, 0), length=128)
    body1 = frames((9, 9), (9, 9), (9, 0), (9, 0), (8, 8), (8, 0), (8, 8), (0, 8), (9, 9), (9, 0),
                   (9, 0), (0, 9), (9, 0), (0, 8), (8, 0), (0, 9), (9, 0), (0, 8), (8, 0), length=128)
    carrier0 = Carrier(1101, frames((0, 0), length=64), body0)
    carrier1 = Carrier(1102, frames((0, 0), length=64), body1)
    count = 2400
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.7), paced(count, BOUND, 0.3)])
    streams += carrier_streams(carrier1, 12, count, [paced(count, BOUND, 0.1), paced(count, BOUND, 0.5)])
    end_apart(streams)

    # QPSK step 6 instead of 10
    # Combiner totals (y * 2^15 less the filter sum) then pass the 12-bit limits on both axes
    # of every stream, by up to about 1.4 times. The step correction of a dense partner adds
    # 9 or 10 to the shift, so the totals next to 2^31 need the smaller step of combiner_limits.
    phase0 = [write_packet(30, STEP, [6])]
    return Case(
        "saturation",
        "QPSK step set to 6, then own switches from 4096-QAM and 2048-QAM to QPSK with large "
        "references, and QPSK streams whose partner is in a dense mode (5 to 9 of the 19 frames "
        "of each stream), so that rescaled references saturate and the updates use the largest "
        "products. Combiner totals then pass the 12-bit limits on both axes of every stream, and "
        "tap readback follows.",
        streams, phase0=phase0, phase1=settled_taps(1))


def case_combiner_limits():
    # A QPSK receiver whose partner sends only the corner points of 4096-QAM gets references
    # saturated at 16 bits, and with QPSK step 0 its taps run over their whole range. Combiner
    # totals then land near multiples of 2^31, where the range test of the round and saturate
    # reads the bits above 2^26 one by one. Each polarization of each carrier spends half the
    # case as that receiver.
    body0 = frames(*([(0, 9)] * 10 + [(9, 0)] * 9), length=128)
    body1 = frames(*([(9, 0)] * 10 + [(0, 9)] * 9), length=128)
    carrier0 = Carrier(1401, frames((0, 0), length=64), body0, corner_modes=(9,))
    carrier1 = Carrier(1402, frames((0, 0), length=64), body1, corner_modes=(9,))
    count = 2400
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.7), paced(count, BOUND, 0.3)])
    streams += carrier_streams(carrier1, 12, count, [paced(count, BOUND, 0.1), paced(count, BOUND, 0.5)])
    end_apart(streams)

    def check(case, top, plan):
        # Every axis of every stream must reach both windows next to 2^31 several times.
        for number, canceller in enumerate(top.cancellers):
            for axis, counts in enumerate(canceller.limit_windows):
                if min(counts) < 3:
                    raise ModelError("combiner_limits: stream %d axis %d reaches the windows next to "
                                     "2^31 only %d and %d times" % (number, axis, *counts))

    return Case(
        "combiner_limits",
        "QPSK step set to 0, and each polarization in QPSK for half the case while its partner "
        "sends only the corner points of 4096-QAM, so that the references saturate and the taps "
        "run over their whole range. Combiner totals then fall between -2^31 - 2^26 and -2^31 "
        "and between 2^31 and 2^31 + 2^26 at least three times on each axis of every stream, "
        "and tap readback follows.",
        streams, phase0=[write_packet(30, STEP, [0])], phase1=settled_taps(1), check=check)


def reset_entry(start, stream, edges, fall_ps, periods, extra_ps):
    """An rx_clk reset start rx cycles into the traffic, timed from the next output of the stream (15 for
    none) and the given core_clk edges after it, falling fall_ps later and low periods core_clk periods
    plus extra_ps."""
    if not (start < 1 << 20 and stream < 16 and edges < 16 and fall_ps < 1 << 12 and periods < 1 << 8
            and extra_ps < 1 << 16):
        raise ModelError("reset entry out of range")
    return start << 44 | stream << 40 | edges << 36 | fall_ps << 24 | periods << 16 | extra_ps


def case_rx_reset_minimum():
    # Sixteen rx resets of the shortest allowed length, each once the pairs have formed
    # again: six core_clk periods and 0.05 to 2 ns at every slot phase and three points
    # in the cycle, then four of seven periods. Words lost in the resets leave STATUS
    # open, so no packet follows the traffic.
    modes = [(1, 1)] * 8 + [(3, 1), (3, 3), (3, 3), (1, 3), (1, 1)] * 14
    carrier0 = Carrier(1301, [], frames(*modes, length=64))
    carrier1 = Carrier(1302, [], frames(*modes, length=64))
    count = 4800
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.3), paced(count, BOUND, 0.8)])
    streams += carrier_streams(carrier1, 0, count, [paced(count, BOUND, 0.6), paced(count, BOUND, 0.1)])
    pulses = [(6, 50), (6, 700), (6, 1300), (6, 2000)] * 3 + [(7, 50), (7, 600), (7, 1200), (7, 2000)]
    falls = (500, 2300, 4000)
    resets = [reset_entry(1200 + 800 * k, 0, k % 4, falls[k % 3], periods, extra)
              for k, (periods, extra) in enumerate(pulses)]
    return Case(
        "rx_reset_minimum",
        "Both pairs formed at the rate bound with 64-symbol frames, then sixteen rx_clk resets of the "
        "shortest allowed length, six core_clk periods and 0.05 to 2 ns (twelve) or seven periods (four), "
        "falling at every slot phase and at three points in the cycle. PAIR_STATE must show no pair in a "
        "read whose last word is taken twelve cycles after each release, and the pairs must form again "
        "before the next reset. The RTL of f8cb6f9 fails at reset 2 (PAIR_STATE 0x33330003), and 7 "
        "of the 16 resets leave both pairs formed there.",
        streams, resets=resets)


def case_formation_clear():
    # Carrier 0, both in 16-QAM: V stops right after the frame start of frame 4, which then heads
    # the 16 words its buffer keeps, and is declared absent. It resumes inside frame 11, one frame
    # before H's next frame start of the same seq. The kept words are read as inside a frame, so
    # the kept frame start neither holds nor forms the pair and leaves unchanged.
    length = 128
    carrier0 = Carrier(1401, [], frames(*[(1, 1)] * 26, length=length))
    carrier1 = Carrier(1402, [], frames(*[(3, 3)] * 26, length=length))
    count = 3300
    pacing = [paced(count, BOUND, phase) for phase in (0.2, 0.7, 0.5, 0.9)]
    streams = []
    streams += carrier_streams(carrier0, 0, count, pacing[:2])
    streams += carrier_streams(carrier1, 0, count, pacing[2:])
    streams[1].remove(4 * length + 16, 11 * length + 40)

    # Every stream then stops inside frame 15 and resumes on the frame start of frame 21, and an rx
    # reset of 40 cycles falls in the pause, so that each pair forms on the first read after it.
    stop = 15 * length + 50
    for stream in streams:
        stream.remove(stop, 21 * length)
    pause = streams[0].cycles[streams[0].times.index(stop - 1)] + 1000
    return Case(
        "formation_clear",
        "Carrier 0 in 16-QAM: stream 1 stops right after a frame start, is declared absent, and "
        "resumes one frame before stream 0's next frame start of the same seq. The frame start it kept "
        "must neither pair nor be cancelled. Then every stream pauses, an rx_clk reset of 40 cycles "
        "falls in the pause, and both pairs form on the first read after it, whose symbols must leave "
        "equal to their input. On the RTL of f8cb6f9 the pair forms on the kept frame start of stream "
        "1, which leaves as 0xc1486e77 for 0xc152bd9a.",
        streams, resets=[reset_entry(pause, 15, 0, 1500, 40, 0)], through_resets=True)


def noise_level(limit):
    """Rms error of every paired output against its transmitted point, over every 512 symbols."""
    def check(case, top, plan):
        for number, stream in enumerate(case.streams):
            errors = []
            for (index, paired, _), (z, _) in zip(top.trace[number], top.outputs[number]):
                if paired:
                    sent = stream.carrier.transmitted(stream.pol, stream.times[index])
                    errors.append(abs(complex(*z) - sent) ** 2)
            if len(errors) < 1024:
                raise ModelError("%s: stream %d reads only %d symbols paired" % (case.name, number, len(errors)))
            for first in range(0, len(errors) - 511, 512):
                rms = math.sqrt(sum(errors[first:first + 512]) / 512)
                if rms > limit:
                    raise ModelError("%s: stream %d has an rms error of %.1f over paired symbols %d to %d, "
                                     "above %.1f" % (case.name, number, rms, first, first + 511, limit))
    return check


def case_partner_step():
    # No coupling, so the canceller has nothing to remove and every output must stay at the noise.
    # QPSK against 256-QAM on carrier 0 and against 4096-QAM on carrier 1.
    noise = 6.0
    carrier0 = Carrier(1501, [], frames(*[(0, 5)] * 50, length=64), coupling=((), ()), noise=noise)
    carrier1 = Carrier(1502, [], frames(*[(0, 9)] * 50, length=64), coupling=((), ()), noise=noise)
    count = 3000
    streams = []
    streams += carrier_streams(carrier0, 0, count, [paced(count, BOUND, 0.1), paced(count, BOUND, 0.6)])
    streams += carrier_streams(carrier1, 0, count, [paced(count, BOUND, 0.4), paced(count, BOUND, 0.9)])
    return Case(
        "partner_step",
        "QPSK with a 256-QAM partner on carrier 0 and a 4096-QAM partner on carrier 1, 64-symbol frames, "
        "no coupling and noise of 6 LSB rms per axis, STEP at reset. The generator stops if the rms error "
        "of any paired output over 512 symbols exceeds 1.2 times the noise. The RTL of f8cb6f9 differs "
        "from FEC word 5 of stream 0 on.",
        streams, phase1=settled_taps(1), check=noise_level(1.2 * noise * math.sqrt(2)))


def case_skew_short_frames():
    # One frame of 48 symbols, read in step, sets the short-frame bit of every stream.
    lengths = [64] * 10 + [48] + [64] * 5 + [100, 100, 128, 128, 256, 64, 64, 64, 64, 256, 64]
    carrier0 = Carrier(1601, [], [Frame(length, (3, 3)) for length in lengths])
    carrier1 = Carrier(1602, [], [Frame(length, (1, 1)) for length in lengths])
    count = 2280
    streams = []
    streams += staggered_streams(carrier0, 200, count, [paced(count, BOUND, 0.2), paced(count, BOUND, 0.6)])
    streams += staggered_streams(carrier1, -200, count, [paced(count, BOUND, 0.9), paced(count, BOUND, 0.4)])
    return Case(
        "skew_short_frames",
        "Each stream starting on a frame start, stream 1 200 symbols behind stream 0 and stream 3 200 "
        "symbols ahead of stream 2, with 64-symbol frames and one of 48 symbols, then frames of 100, 128 "
        "and 256 symbols. Every paired read must take both copies of one symbol, no word may be "
        "refused, and STATUS shows the short frame on every stream. The RTL of f8cb6f9 pairs these "
        "frames but sets no short-frame bit.",
        streams, phase1=status_reads(1))


def case_skew_long_frames():
    modes0 = [(1, 1)] * 3 + [(3, 1), (3, 3), (3, 3), (5, 3), (5, 5), (3, 5), (3, 3), (3, 3), (1, 3), (1, 1),
                             (1, 1), (3, 1), (3, 3), (3, 3), (3, 3), (3, 3), (3, 3), (3, 3), (3, 3)]
    modes1 = [(1, 1)] * 2 + [(1, 3), (3, 3), (3, 3), (3, 5), (5, 5), (5, 3), (3, 3), (3, 3), (3, 3), (3, 3)]
    carrier0 = Carrier(1701, [], frames(*modes0, length=128))
    carrier1 = Carrier(1702, [], frames(*modes1, length=256))
    count = 2600
    streams = []
    streams += staggered_streams(carrier0, 200, count, [paced(count, BOUND, 0.5), paced(count, BOUND, 0.0)])
    streams += staggered_streams(carrier1, -150, count, [paced(count, BOUND, 0.3), paced(count, BOUND, 0.8)])
    return Case(
        "skew_long_frames",
        "Each stream starting on a frame start, stream 1 200 symbols behind stream 0 with 128-symbol "
        "frames and stream 3 150 symbols ahead of stream 2 with 256-symbol frames, with a few mode "
        "switches. Every paired read must take both copies of one symbol and no word may be refused. "
        "On the RTL of f8cb6f9 stream 0 refuses its word 505.",
        streams, phase1=status_reads(1))


def case_dropout_return():
    # Carrier 0 loses its leading stream for 700 symbols, carrier 1 its lagging one for 1,250.
    carrier0 = Carrier(1801, [], frames(*[(3, 3)] * 44, length=100))
    carrier1 = Carrier(1802, [], frames(*[(1, 1)] * 44, length=100))
    count = 3600
    streams = []
    streams += staggered_streams(carrier0, 200, count, [paced(count, BOUND, 0.7), paced(count, BOUND, 0.2)])
    streams += staggered_streams(carrier1, -200, count, [paced(count, BOUND, 0.1), paced(count, BOUND, 0.5)])
    streams[0].remove(950, 950 + 700)
    streams[2].remove(1030, 1030 + 1250)
    return Case(
        "dropout_return",
        "Skew of 200 symbols with 100-symbol frames, each stream starting on a frame start. Stream 0, "
        "which leads, loses 700 symbols mid-frame and stream 2, which lags, loses 1,250, and each "
        "returns with the same skew. Every paired read must take both copies of one symbol and no word "
        "may be refused. On the RTL of f8cb6f9 stream 3 refuses its word 1263.",
        streams, phase1=[read_packet(1, STATUS, 2), read_packet(2, FRAME_COUNT, 4)])


def random_modes(seed, count, share=0.3):
    """Modes of count frames from (0, 0), each polarization picking another mode on about share of them."""
    generator = random.Random(seed)
    modes = [(0, 0)]
    while len(modes) < count:
        pair = list(modes[-1])
        for pol in (0, 1):
            if generator.random() < share:
                pair[pol] = generator.choice([mode for mode in range(MODE_COUNT) if mode != pair[pol]])
        modes.append(tuple(pair))
    return modes


def formed_after_each_dropout(dropouts):
    """Case check: per carrier, one absence break for each dropout in turn, each followed by a formation."""
    def check(case, top, plan):
        for carrier, order in enumerate(dropouts):
            events = [action for action in plan.actions[carrier] if action[0] in ("form", "break")]
            expected = [("form",)]
            for x in order:
                expected += [("break", "absent", 1 - x), ("form",)]
            if events != expected:
                raise ModelError("%s: carrier %d pairs as %r" % (case.name, carrier, events))
    return check


def case_dropout_repeated():
    # Each stream loses 625 symbols (about 2,000 rx cycles) in turn. The first dropout of a
    # carrier leaves a backlog of 15, and each later one must end the wait in the slot in which
    # the partner becomes unreadable, so the leading buffer stays near the skew and 32 words.
    # The case is kept short because the timing replay with core_clk 0.3% slow gains about one
    # word per 330 symbols in every buffer, and past about 5,000 symbols the leading buffer
    # then refuses words.
    count = 4150
    carrier0 = Carrier(2101, [], frames(*random_modes(2103, 42), length=100))
    carrier1 = Carrier(2102, [], frames(*random_modes(2104, 33), length=128))
    streams = []
    streams += staggered_streams(carrier0, 200, count, [paced(count, BOUND, 0.6), paced(count, BOUND, 0.1)])
    streams += staggered_streams(carrier1, -200, count, [paced(count, BOUND, 0.3), paced(count, BOUND, 0.8)])
    dropouts = ((0, 1, 0), (0, 1, 0))
    for carrier, first in enumerate((530, 570)):
        for number, x in enumerate(dropouts[carrier]):
            start = first + 1200 * number
            streams[2 * carrier + x].remove(start, start + 625)
    return Case(
        "dropout_repeated",
        "Skew of 200 symbols, each stream starting on a frame start and each polarization picking a new "
        "mode on about three frames in ten. Carrier 0 (100-symbol frames, stream 1 behind) loses stream 0, "
        "stream 1 and stream 0 again, and carrier 1 (128-symbol frames, stream 3 ahead) loses stream 2, "
        "stream 3 and stream 2 again, each time for 625 symbols, 1,200 symbols apart. Each pair must "
        "break once for each dropout and form again after each return, every paired read must take both "
        "copies of one symbol and no word may be refused. Expected to fail on the RTL of b8016af, whose "
        "pair controller lacks the backlog.",
        streams, phase1=[read_packet(1, STATUS, 2), read_packet(2, FRAME_COUNT, 4)],
        check=formed_after_each_dropout(dropouts))


def formed_after_return(frame, formations):
    """Case check: per carrier, the frame on whose start the pair forms again after the dropout."""
    def check(case, top, plan):
        for carrier, expected in enumerate(formations):
            stream = case.streams[2 * carrier]
            starts = []
            previous = False
            for index, paired, _ in top.trace[2 * carrier]:
                if paired and not previous:
                    starts.append(stream.times[index] // frame)
                previous = paired
            if starts != expected:
                raise ModelError("%s: carrier %d forms on frames %r" % (case.name, carrier, starts))
    return check


def case_hold_wait_backlog():
    # Each leading stream holds at frame 0 while its partner reads the two frames before it. The
    # lagging source runs at 28 Msym/s for 54 words and then catches up with 36 words 2 rx cycles
    # apart, so its unpaired reads during the hold measure a backlog of 14. It then stops for 700
    # symbols. Reads of a falling fill measure nothing, so the first slot in which it is unreadable
    # brings the backlog to 15 and the next one declares it absent.
    #
    # Without the hold-waits in the backlog the wait lasts 16 slots and the leading buffer keeps 15
    # more words. When the partner returns the leading stream is then less than a frame ahead of it,
    # and the pair forms on frame 7 instead of 8. The stop lies in the middle of the span of stop
    # points for which both outcomes hold under every timing.
    def catching_up(k):
        if k < 54:
            return 4
        if k < 90:
            return 2
        return BOUND

    length = 100
    count = 1500
    prelude = frames((1, 1), (1, 1), length=length)
    carrier0 = Carrier(2301, prelude, frames(*random_modes(2303, 16), length=length))
    carrier1 = Carrier(2302, prelude, frames(*random_modes(2304, 16), length=length))
    streams = []
    streams += carrier_streams(carrier0, 200, count, [paced(count, BOUND, 0.6), paced(count, catching_up, 0.1)])
    streams += carrier_streams(carrier1, -200, count, [paced(count, catching_up, 0.4), paced(count, BOUND, 0.9)])
    for lagging in (streams[1], streams[2]):
        lagging.remove(-107, -107 + 700)
    return Case(
        "hold_wait_backlog",
        "Stream 1 200 symbols behind stream 0 and stream 2 200 symbols behind stream 3, with 100-symbol "
        "frames and all four streams starting together, each lagging one on the frame start two frames "
        "back. While the leading stream holds at frame 0, the lagging one runs at 28 Msym/s for 54 words "
        "and then catches up with 36 words 2 rx cycles apart, so that its reads measure a backlog of 14. "
        "It then stops 107 symbols before frame 0 for 700 symbols. Its first unreadable slot brings the "
        "backlog to 15, so the leading stream declares it absent in the next one, and after its return "
        "the pair forms on frame 8. This is the test for the hold-waits in the backlog. With them left "
        "out the wait lasts 16 slots, the leading buffer keeps 15 more words, the pair forms on frame 7 "
        "and the RTL differs from FEC word 705 of stream 0 on.",
        streams, phase1=[read_packet(1, STATUS, 2), read_packet(2, FRAME_COUNT, 4)],
        check=formed_after_return(length, ([8], [8])))


def formed_once(frame, last_frame):
    """Case check: per carrier, the pair forms on a frame start no later than last_frame and never breaks."""
    def check(case, top, plan):
        for carrier in range(2):
            actions = plan.actions[carrier]
            events = [action for action in actions if action[0] in ("form", "break")]
            if events != [("form",)]:
                raise ModelError("%s: carrier %d pairs as %r" % (case.name, carrier, events[:6]))
            formation = actions.index(("form",))
            late = [action for action in actions[formation:] if action[0] == "absent"]
            if late:
                raise ModelError("%s: carrier %d declares %d absences after the formation"
                                 % (case.name, carrier, len(late)))
            stream = case.streams[2 * carrier]
            first = next(index for index, paired, _ in top.trace[2 * carrier] if paired)
            if stream.times[first] > last_frame * frame:
                raise ModelError("%s: carrier %d forms at symbol %d" % (case.name, carrier, stream.times[first]))
    return check


def case_slow_sources_skew():
    # Every demodulator sends one word every fourth rx cycle (28 Msym/s), below the slot rate,
    # so the lagging stream is unreadable in about one slot in five while its partner holds at
    # frame 0. Those slots must not end the hold as backlog waits.
    length = 100
    count = 2000
    prelude = frames((0, 0), (0, 0), length=length)
    carrier0 = Carrier(2401, prelude, frames(*random_modes(2403, 21, share=0.2), length=length))
    carrier1 = Carrier(2402, prelude, frames(*random_modes(2404, 21, share=0.2), length=length))
    pacing = [[3 + phase + cycle for cycle in paced(count, 4)] for phase in (0, 2, 1, 3)]
    streams = []
    streams += carrier_streams(carrier0, -200, count, pacing[:2])
    streams += carrier_streams(carrier1, 200, count, pacing[2:])

    # The lagging streams run on to the last symbol of the leading ones, so the pairs end formed.
    for lagging in (streams[0], streams[3]):
        lagging.times += list(range(count - 200, count))
        lagging.cycles += [lagging.cycles[-1] + 4 * (j + 1) for j in range(200)]
    return Case(
        "slow_sources_skew",
        "Every stream at 28 Msym/s, one word after every 3 idle rx cycles, with 100-symbol frames and "
        "each polarization picking a new mode on about one frame in five. Stream 1 is 200 symbols "
        "ahead of stream 0 and stream 2 200 symbols ahead of stream 3, and all four start together, "
        "each lagging stream two frames earlier in the transmitted sequence. The leading stream must "
        "hold at frame 0 while the lagging one, unreadable in about one slot in five, reads up to it. "
        "The generator checks that each pair forms on frame 0 and never breaks. Every paired read "
        "must take both copies of one symbol and no word may be refused. On the RTL of 2e39ac4, which "
        "counts those slots as waits of the backlog, stream 2 differs from FEC word 5 on.",
        streams, phase1=[read_packet(1, STATUS, 2), read_packet(2, PAIR_STATE, 1)],
        check=formed_once(length, 0))


def case_wrong_seq():
    # The leading stream of each carrier sends seq 3 on the frame start of frame 2, before the
    # lagging stream has a position. That frame start is read as inside a frame.
    length = 100
    carrier0 = Carrier(1901, [], frames(*[(3, 3)] * 32, length=length))
    carrier1 = Carrier(1902, [], frames(*[(1, 1)] * 32, length=length))
    count = 3000
    streams = []
    streams += staggered_streams(carrier0, 200, count, [paced(count, BOUND, 0.4), paced(count, BOUND, 0.1)])
    streams += staggered_streams(carrier1, -200, count, [paced(count, BOUND, 0.6), paced(count, BOUND, 0.3)])
    streams[0].wrong_seq = {2 * length: 3}
    streams[3].wrong_seq = {2 * length: 3}
    return Case(
        "wrong_seq",
        "Skew of 200 symbols with 100-symbol frames, each stream starting on a frame start. The leading "
        "stream of each carrier (0 and 3) sends seq 3 instead of 2 on the frame start of frame 2, while "
        "the pair has not yet formed. Every paired read must take both copies of one symbol, no word "
        "may be refused, and STATUS shows the seq gap on streams 0 and 3. On the RTL of 14ae445 stream 0 "
        "refuses its word 448.",
        streams, phase1=status_reads(1))


def case_step_window_formation():
    # Carrier 0: V reads 4096-QAM when its pair breaks for absence and 16-QAM when it forms again.
    # Carrier 1: H switches from 1024-QAM to 16-QAM a few symbols before the break and forms again
    # in 256-QAM, so a window kept across the break would hold three modes.
    length = 64
    modes0 = [(1, 1)] * 10 + [(1, 9)] + [(1, 1)] * 25
    modes1 = [(3, 3)] * 9 + [(7, 3), (1, 3)] + [(5, 3)] * 25
    carrier0 = Carrier(2001, [], frames(*modes0, length=length))
    carrier1 = Carrier(2002, [], frames(*modes1, length=length))
    count = 2300
    pacing = [paced(count, BOUND, phase) for phase in (0.3, 0.8, 0.0, 0.5)]
    streams = []
    streams += carrier_streams(carrier0, 0, count, pacing[:2])
    streams += carrier_streams(carrier1, 0, count, pacing[2:])
    streams[1].remove(10 * length + 19, 21 * length)
    streams[2].remove(10 * length + 21, 21 * length)
    return Case(
        "step_window_formation",
        "Stream 1 stops 19 symbols into a 4096-QAM frame and stream 2 21 symbols into a 16-QAM frame "
        "that follows a 1024-QAM one. Each is declared absent and returns on a frame start 11 frames "
        "later, in 16-QAM and in 256-QAM. The partner's step window must hold only the modes read "
        "since the formation. The RTL of 14ae445 differs from FEC word 1349 of stream 0 on.",
        streams, phase1=status_reads(1))


CASE_BUILDERS = (case_workload, case_mode_switch, case_skew, case_partner_stop, case_dropout_skew, case_config,
                 case_tag_errors, case_lookahead_drain, case_overflow, case_reset_rx, case_reset_core,
                 case_reset_core_after, case_tables, case_saturation, case_combiner_limits,
                 case_rx_reset_minimum, case_formation_clear,
                 case_partner_step, case_skew_short_frames, case_skew_long_frames, case_dropout_return,
                 case_wrong_seq, case_step_window_formation, case_dropout_repeated, case_hold_wait_backlog,
                 case_slow_sources_skew)


# RUNNING A CASE
def configuration_words(packets, phase, generator):
    entries = []
    for number, data in enumerate(packets):
        for index, (tdata, tkeep, tlast) in enumerate(packet_words(data)):
            idle = generator.randint(8, 40) if index == 0 and number else generator.randint(0, 2)
            entries.append((phase, idle, tlast, tkeep, tdata))
    return entries


def reset_times(case):
    """The rx_clk resets of a case as (start, length) in ns from the first rx_clk cycle of the traffic."""
    if not case.through_resets:
        return ()
    times = []
    for entry in case.resets:
        if (entry >> 40) & 0xF != 15:
            raise ModelError("%s: a reset timed from an output cannot be modelled" % case.name)
        start = (entry >> 44) * 8.928 + ((entry >> 24) & 0xFFF) / 1000
        times.append((start, ((entry >> 16) & 0xFF) * 7.142 + (entry & 0xFFFF) / 1000))
    return tuple(times)


def check_timing(case, rx, nominal):
    reference = nominal.signature()
    for timing in TIMING_VARIANTS:
        variant = plan_reads(rx, timing, resets=reset_times(case)).signature()
        if variant == reference:
            continue
        for stream, (expected, seen) in enumerate(zip(reference[0], variant[0])):
            if expected != seen:
                position = next(n for n, (a, b) in enumerate(zip(expected + " ", seen + " ")) if a != b)
                raise ModelError("%s: stream %d reads differently under %s, from token %d (%r against %r)"
                                 % (case.name, stream, timing, position, expected[position:position + 20],
                                    seen[position:position + 20]))
        raise ModelError("%s: end state differs under %s" % (case.name, timing))


def check_aligned(case, top):
    for number, stream in enumerate(case.streams):
        partner = case.streams[number ^ 1]
        for index, paired, partner_index in top.trace[number]:
            if paired and stream.times[index] != partner.times[partner_index]:
                raise ModelError("%s: stream %d reads symbol %d paired with symbol %d of stream %d"
                                 % (case.name, number, stream.times[index], partner.times[partner_index],
                                    number ^ 1))


def check_ends(case, rx, top, phase1):
    # The specification places the update of symbol m between the filters of m+D and m+D+1,
    # so whether the last updates land once a stream stops is left open. Active taps are
    # therefore read back only from streams whose last D+1 symbols made no update.
    for data in phase1:
        if data[0] == 0x03 and len(data) == 10 and data[5] == 0:
            stream = data[4]
            canceller = top.cancellers[stream]
            adapting = canceller.enable and not canceller.freeze
            if adapting and any(paired for _, paired, _ in top.trace[stream][-(DELAY + 1):]):
                raise ModelError("%s: active taps of stream %d read with updates pending" % (case.name, stream))

    # A frame start among the words left in a buffer could already be prefetched
    for stream, entries in enumerate(rx):
        if any(word >> 31 for _, word in entries[-LOOKAHEAD:]):
            raise ModelError("%s: stream %d ends with a frame start among its last words" % (case.name, stream))


def run_case(case):
    rx = [stream.entries() for stream in case.streams]
    top = XpicTop()
    generator = random.Random(case.name)
    cfg_in = configuration_words(case.phase0, 0, generator)
    cfg_out = []
    for data in case.phase0:
        cfg_out += top.send_packet(data)

    if case.compare:
        for stream, entries in enumerate(rx):
            # The first idle count only delays a stream's start, as the lagging stream of a skew does.
            pauses = [idle for idle, _ in entries[1:] if 4 * BOUND <= idle <= 2000]
            if pauses:
                raise ModelError("%s: stream %d pauses %d rx cycles" % (case.name, stream, pauses[0]))

    plan = top.run_traffic(rx, Timing(), resets=reset_times(case))

    # The window starts again at every formation and frames hold at least 64 symbols, so it
    # never holds more than the partner's current and previous mode.
    assert not any(window.crowded for window in top.windows), "%s: three partner modes in one step window" % case.name
    if case.compare:
        if any(plan.lost):
            raise ModelError("%s: words lost at the input" % case.name)
        if max(plan.peak) > 240:
            raise ModelError("%s: a buffer reaches %d words" % (case.name, max(plan.peak)))
        if case.aligned:
            check_aligned(case, top)
        if case.check:
            case.check(case, top, plan)
    if case.timing_check:
        check_timing(case, rx, plan)

    phase1 = case.phase1(top) if callable(case.phase1) else list(case.phase1 or [])
    if case.compare:
        check_ends(case, rx, top, phase1)

    cfg_in += configuration_words(phase1, 1, generator)
    for data in phase1:
        cfg_out += top.send_packet(data)
    return rx, top, plan, cfg_in, cfg_out


def watchdog(rx, cfg_in):
    rx_cycles = max(sum(idle + 1 for idle, _ in entries) for entries in rx)
    core_cycles = rx_cycles * 8.928 / 7.142 + 200 * len(cfg_in) + 20000
    return math.ceil(2 * core_cycles / 1000)


def write_hex(path, digits, values):
    lines = ["%0*x" % (digits, len(values))] + ["%0*x" % (digits, value) for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(folder, case, rx, top, cfg_in, cfg_out):
    folder.mkdir(parents=True, exist_ok=True)
    for stream in range(4):
        write_hex(folder / ("rx%d.hex" % stream), 12, [idle << 32 | word for idle, word in rx[stream]])
        write_hex(folder / ("fec%d.hex" % stream), 8, top.fec[stream])
        write_hex(folder / ("err%d.hex" % stream), 4, top.errors[stream])
    write_hex(folder / "cfg_in.hex", 15,
              [phase << 56 | idle << 40 | last << 36 | keep << 32 | data for phase, idle, last, keep, data in cfg_in])
    write_hex(folder / "cfg_out.hex", 9, [last << 32 | data for last, data in cfg_out])
    schedule = folder / "resets.hex"
    if case.resets:
        write_hex(schedule, 16, case.resets)
    elif schedule.exists():
        schedule.unlink()
    flags = ((FLAG_COMPARE if case.compare else 0) | (FLAG_WORKLOAD if case.workload else 0)
             | (FLAG_THROUGH_RESETS if case.through_resets else 0))
    write_hex(folder / "control.hex", 8, [case.ready_seed, flags, watchdog(rx, cfg_in)])


def residual_figures(case, top, plan, window=400):
    """Residual interference and noise relative to the signal, first and last paired window of each stream."""
    figures = []
    for number, stream in enumerate(case.streams):
        words = {word: t for word, t in zip((stream.carrier.word(stream.pol, t) for t in stream.times),
                                            stream.times)}
        errors = []
        power = []
        for (index, paired, _), (z, _) in zip(top.trace[number], top.outputs[number]):
            if not paired:
                continue
            t = words[plan.accepted[number][index]]
            sent = stream.carrier.transmitted(stream.pol, t)
            errors.append(abs(complex(*z) - sent) ** 2)
            power.append(abs(sent) ** 2)
        if len(errors) < 2 * window:
            figures.append(None)
            continue
        first = 10 * math.log10(sum(errors[:window]) / sum(power[:window]))
        last = 10 * math.log10(sum(errors[-window:]) / sum(power[-window:]))
        figures.append((first, last))
    return figures


# README
README_HEAD = """Testbench cases
===============

Every file in the folders below is generated by ``model/make_cases.py`` from
the reference model, with fixed seeds, so the same files come out on every
run. Regenerate them from the project root with::

    python3 model/make_cases.py

Each folder holds one run of the testbench (``+test=NAME``). Every file is
read by ``$readmemh``, holds one hexadecimal value per line, and starts with
the number of entries that follow.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Entry
   * - ``rx0.hex`` to ``rx3.hex``
     - 48
     - 47:32 idle rx_clk cycles before the word, 31:0 the word, offered for
       one cycle
   * - ``fec0.hex`` to ``fec3.hex``
     - 32
     - expected FEC output words of the stream, in order
   * - ``err0.hex`` to ``err3.hex``
     - 16
     - expected error-return words of the stream, in order
   * - ``cfg_in.hex``
     - 57
     - 56 phase (0 before the traffic, 1 after it has drained), 55:40 idle
       core_clk cycles before the word, 36 tlast, 35:32 tkeep, 31:0 tdata
   * - ``cfg_out.hex``
     - 33
     - expected response words, 32 tlast, 31:0 tdata
   * - ``control.hex``
     - 32
     - the m_axis_cfg_tready LFSR seed (0 for always ready), the flags (bit 0
       compare the symbols, bit 1 sustained workload, bit 2 the expected
       outputs include the rx_clk resets) and the watchdog in thousands of
       core_clk cycles
   * - ``resets.hex``
     - 64
     - an rx_clk reset: 63:44 rx_clk cycles from the start of the traffic,
       43:40 the stream whose next output times it (15 for none), 39:36
       core_clk edges after that, 35:24 ps from that edge to the fall, 23:16
       core_clk periods and 15:0 ps low. Only some cases have one.

The expected outputs are symbol sequences, not cycle times. The generator
replays each compared case under several clock ratios, latencies and slot
phases and stops if the sequences would change, so they hold for any
design that meets the specification's slot rules.

.. list-table::
   :header-rows: 1

   * - Case
     - Compared
     - What it exercises
"""

README_TAIL = """
Every stream starts in mode 0, the mode in use after a reset. The 20-symbol
frame of ``tag_errors`` has the mode of the frames around it, because
cancellation across a frame shorter than 64 symbols is not specified. In
``mode_switch`` and ``config`` stream 1 and stream 3 miss the word before
their last frame start, so both pairs break and every stream ends with
unpaired symbols. The active taps read back in phase 1 then hold every
update, whether or not a design applies the last updates once a stream
stops. Tap readback and clear-status packets carry address 0. The
``overflow``, ``reset_rx``, ``reset_core`` and ``rx_reset_minimum`` folders
hold the outputs of their traffic without overflow or reset, and no
configuration packets after the traffic, because their results depend on
timing. The reset of ``formation_clear`` falls where every stream pauses, so
no word is lost and its expected outputs include the reset.

Bad inputs of the project's own checks
--------------------------------------

``round_saturate_wrong_carry.sv`` is the combiner's round-and-saturate module with the carry
into bit 26 picking the other range test. ``make logic-proofs`` proves the real module equal to
the specification's form and must fail to prove this one.

``exchange_rescale_wrong_saturation.sv`` is the exchange rescale's second stage with 32768 to 65535
not saturated above the range when no carry is lost. ``make logic-proofs`` proves the real two
stages equal to the earlier one-cycle form (``tests/logic/exchange_rescale_ref.sv``) and must
fail to prove this one.

``exchange_rescale_swapped_axes.sv`` is the two-stage exchange rescale with the I saturation
reading the Q register. ``make logic-proofs`` proves the real one equal in every cycle to the
earlier one-cycle form (``tests/logic/exchange_rescale_one_cycle.sv``) and must fail to prove
this one.

``exchange_rescale_unreached_limit.sv`` is the exchange rescale's second stage with no limit test
of its own in the arms for one and two lost carries, which then saturate on the bits above 15
alone. ``make logic-proofs`` proves that it gives the same references as the real second stage
behind the real first stage. ``exchange_rescale_reached_limit.sv`` reads bit 18 as 0 in the lower
limit test with no lost carry, so every negative sum saturates, and the same proof must fail on it.
"""


def write_readme(cases):
    lines = [README_HEAD]
    for case in cases:
        compared = "yes" if case.compare else "no"
        if case.compare and case.resets and not case.through_resets:
            compared = "until the first reset"
        lines.append("   * - ``%s``\n     - %s\n     - %s\n" % (case.name, compared, case.summary))
    (CASES_DIR / "README.rst").write_text("".join(lines) + README_TAIL)


def main(names):
    cases = []
    for builder in CASE_BUILDERS:
        case = builder()
        cases.append(case)
        if names and case.name not in names:
            continue
        rx, top, plan, cfg_in, cfg_out = run_case(case)
        write_case(CASES_DIR / case.name, case, rx, top, cfg_in, cfg_out)
        counts = "/".join(str(len(entries)) for entries in rx)
        print("%-18s rx %s  fec %s  cfg %d/%d  peak fill %d  lost %s"
              % (case.name, counts, "/".join(str(len(words)) for words in top.fec), len(cfg_in), len(cfg_out),
                 max(plan.peak), "/".join(str(lost) for lost in plan.lost)))
        if case.workload:
            for stream, figure in enumerate(residual_figures(case, top, plan)):
                if figure:
                    print("    stream %d residual interference and noise %.1f dB, after convergence %.1f dB"
                          % (stream, figure[0], figure[1]))
    if not names:
        write_readme(cases)


if __name__ == "__main__":
    main(sys.argv[1:])
