from collections import deque
from dataclasses import dataclass

from xpic_arith import (MODE_COUNT, POWER_SHIFT, RESET_SCALE, RESET_STEP, decision, filter_output, filter_sums,
                        quantize, rescale_complex, saturate, step_shift, tap_update, to_signed, to_unsigned)
from xpic_registers import (ConfigPort, ID_VALUE, STATUS_ABSENT, STATUS_BAD_CRC, STATUS_LOST,
                            STATUS_MALFORMED, STATUS_PAIR_BREAK, STATUS_SEQ_GAP, STATUS_SHORT_FRAME,
                            STATUS_TAG_ERROR)

# PARAMETERS
DELAY = 3                    # LMS update delay D
LOOKAHEAD = 16               # L, words held back behind the head
ABSENCE_SLOTS = 16
BACKLOG_LIMIT = 15
SHORT_FRAME = 64
BUFFER_STOP = 248            # write side refuses words from this count on
STREAMS = 4
CARRIERS = 2


class ModelError(Exception):
    pass


# SYMBOL WORD
def make_word(i, q, sof=0, seq=0, mode=0):
    return ((sof & 1) << 31 | (seq & 7) << 28 | (mode & 0xF) << 24
            | to_unsigned(i, 12) << 12 | to_unsigned(q, 12))


def is_sof(word):
    return (word >> 31) & 1


def word_seq(word):
    return (word >> 28) & 7


def word_mode(word):
    return (word >> 24) & 0xF


# CANCELLER
class Canceller:
    """Symbol processing of one polarization partition: filter, combiner, slicer, LMS, snapshots."""

    def __init__(self, ntaps=8, delay=DELAY, scales=None, steps=None):
        if not 6 <= ntaps <= 10:
            raise ModelError("NTAPS must lie in 6 to 10")
        self.ntaps = ntaps
        self.delay = delay
        self.scales = scales if scales is not None else list(RESET_SCALE)
        self.steps = steps if steps is not None else list(RESET_STEP)
        self.enable = True
        self.freeze = False
        self.taps = [(0, 0)] * ntaps
        self.line = [(0, 0)] * (ntaps + delay)
        self.correction = 0          # step correction that came with line[0]
        self.pending = deque()
        self.snapshot = [None] * MODE_COUNT
        self.valid = [False] * MODE_COUNT
        self.mode = 0
        self.last_references = [(0, 0)] * ntaps
        self.lost_updates = 0
        self.limit_windows = [[0, 0], [0, 0]]     # combiner totals next to -2^31 and 2^31, per axis

    def next_mode(self, word):
        """Mode that a following symbol carrying this word will use."""
        if word is not None and is_sof(word) and word_mode(word) < MODE_COUNT:
            return word_mode(word)
        return self.mode

    def switch(self, new_mode):
        old_mode = self.mode
        self.snapshot[old_mode] = tuple(self.taps)
        self.valid[old_mode] = True
        if self.valid[new_mode]:
            self.taps = list(self.snapshot[new_mode])

        # updates from the last D symbols of the old mode reach neither bank
        self.pending = deque([None] * len(self.pending))

        # r(n-1) was already made for the new mode by the exchange
        old_scale = self.scales[old_mode]
        new_scale = self.scales[new_mode]
        self.line = [self.line[0]] + [rescale_complex(r, old_scale, new_scale) for r in self.line[1:]]
        self.mode = new_mode

    def clear_references(self):
        # A pending update whose references are cleared here is lost without a trace, which
        # the specification leaves open, so it is counted for the case generator to avoid.
        for age, record in enumerate(reversed(self.pending)):
            start = age + 1
            if record is not None and any(value != (0, 0) for value in self.line[start:start + self.ntaps]):
                self.lost_updates += 1
        self.line = [(0, 0)] * (self.ntaps + self.delay)
        self.correction = 0

    def process(self, word, paired):
        """Process one symbol. Returns the combiner output z and the quantized error."""
        if is_sof(word) and word_mode(word) < MODE_COUNT and word_mode(word) != self.mode:
            self.switch(word_mode(word))

        scale = self.scales[self.mode]
        active = paired and self.enable
        references = self.line[:self.ntaps] if active else [(0, 0)] * self.ntaps
        self.last_references = list(references)
        f_i, f_q = filter_output(self.taps, references)
        y_i = to_signed(word >> 12, 12)
        y_q = to_signed(word, 12)
        z = (saturate(y_i - f_i, 12), saturate(y_q - f_q, 12))

        # combiner total as the RTL adds it, y * 2^15 + 2^14 - 1 less the filter sum
        for axis, (y, acc) in enumerate(zip((y_i, y_q), filter_sums(self.taps, references))):
            high = (y * (1 << 15) + (1 << 14) - 1 - acc) >> 26
            if high in (-33, 32):
                self.limit_windows[axis][high == 32] += 1

        d = decision(z, self.mode, scale)
        error = quantize((d[0] - z[0], d[1] - z[1]), scale)

        shift = step_shift(self.steps[self.mode], self.correction)
        record = (error, shift) if active and not self.freeze else None
        self.pending.append(record)
        if len(self.pending) > self.delay:
            due = self.pending.popleft()
            if due is not None:
                references_due = self.line[self.delay:self.delay + self.ntaps]
                self.taps = tap_update(self.taps, due[0], references_due, due[1])
        return z, error

    def push_reference(self, reference, correction=0):
        self.line = [reference] + self.line[:-1]
        self.correction = correction


def exchange(z, mode_from, mode_to, scales):
    return rescale_complex(z, scales[mode_from], scales[mode_to])


class ModeWindow:
    """g of a stream's last NTAPS modes read paired since the formation, which correct its partner's step."""

    def __init__(self, ntaps=8):
        self.exponents = deque(maxlen=ntaps)
        self.crowded = 0             # windows that held more than two modes

    def push(self, mode):
        self.exponents.append(POWER_SHIFT[mode])
        if len(set(self.exponents)) > 2:
            self.crowded += 1

    def clear(self):
        self.exponents.clear()

    def correction(self, receiver_mode):
        return max(self.exponents) - POWER_SHIFT[receiver_mode]


def output_word(word, z):
    return (word & 0xFF000000) | to_unsigned(z[0], 12) << 12 | to_unsigned(z[1], 12)


def error_word(error):
    return to_unsigned(error[0], 8) << 8 | to_unsigned(error[1], 8)


# PAIR CONTROL
def heads_disagree(head_a, head_b):
    if is_sof(head_a) != is_sof(head_b):
        return True
    return bool(is_sof(head_a)) and word_seq(head_a) != word_seq(head_b)


class PairControl:
    """Slot decisions of one carrier. Stream 0 and 1 here are the carrier's H and V."""

    def __init__(self):
        self.paired = False
        self.skipped = 0
        self.absent = [False, False]     # partner of stream x declared absent
        self.waited = [0, 0]
        self.position = [None, None]     # seq of the last frame start read from stream x
        self.started = [False, False]    # stream x read since its position was lost
        self.stale = [0, 0]              # words stream x kept when it was declared absent
        self.measured = 0                # smaller fill less 17 at the last measuring read
        self.waits = 0                   # slots waited for an unreadable partner since that read
        self.held = ()                   # streams that held this slot for their readable partner
        self.last_fill = (0, 0)
        self.actions = []

    @property
    def backlog(self):
        return self.measured + self.waits

    def slot(self, readable, heads, flushing=(False, False), fill=(0, 0)):
        """Decide one slot and return the local streams read in it."""
        self.absent_before = list(self.absent)
        self.held = ()
        if flushing[0] or flushing[1]:
            self.measured = 0
            self.waits = 0

        # The words kept when a stream is declared absent are older than anything its partner
        # reads afterwards, so a frame start among them could alias and is not taken as one.
        # A frame start whose seq does not follow the stream's position cannot be placed against
        # the partner either. It is read as inside a frame and the position is dropped.
        starts = [readable[x] and is_sof(heads[x]) and not self.stale[x] and self.in_sequence(x, heads[x])
                  for x in (0, 1)]
        if self.paired:
            reads = self.slot_paired(readable, heads, flushing)
        else:
            reads = self.slot_unpaired(readable, heads, starts)

        # A paired read measures the backlog, and so does an unpaired read of a stream whose
        # partner holds for it at a frame start: a source slower than the slot rate leaves that
        # stream unreadable in some slots of the hold, and those waits add no word that never
        # drains. A read measures only while neither fill falls. A falling fill is a stream whose
        # source has stopped, and its last words pair with words that the partner's buffer keeps,
        # so the smaller fill no longer shows what the waits left behind.
        measuring = (len(reads) == 2 and self.paired) or any(1 - x in self.held for x in reads)
        if measuring and fill[0] >= self.last_fill[0] and fill[1] >= self.last_fill[1]:
            self.measured = max(min(fill) - LOOKAHEAD - 1, 0)
            self.waits = 0
        self.last_fill = tuple(fill)

        # positions and stale words
        for x in (0, 1):
            declared = self.absent[1 - x] and not self.absent_before[1 - x]
            if flushing[x]:
                self.stale[x] = 0
            elif declared:
                self.stale[x] = fill[x]
            elif x in reads and self.stale[x]:
                self.stale[x] -= 1

            if flushing[x] or declared:
                self.position[x] = None
                self.started[x] = False
            elif x in reads:
                self.started[x] = True
                if starts[x]:
                    self.position[x] = word_seq(heads[x])
                elif is_sof(heads[x]):
                    self.position[x] = None
        return reads

    def in_sequence(self, x, head):
        return self.position[x] is None or word_seq(head) == (self.position[x] + 1) % 8

    def slot_paired(self, readable, heads, flushing):
        if flushing[0] or flushing[1]:
            self.paired = False
            self.actions.append(("break", "flush", None))
            return ()

        if readable[0] and readable[1]:
            self.skipped = 0
            if heads_disagree(heads[0], heads[1]):
                self.paired = False
                self.actions.append(("break", "heads", None))
                self.actions.append(("read", ((0, False), (1, False))))
                return (0, 1)
            self.actions.append(("read", ((0, True), (1, True))))
            return (0, 1)

        # Wait for the partner. The slot that ends the wait reads the waiting stream alone.
        if readable[0] or readable[1]:
            self.skipped += 1
            if self.skipped < ABSENCE_SLOTS and self.backlog < BACKLOG_LIMIT:
                self.waits += 1
                return ()
            waiting = 0 if readable[0] else 1
            self.paired = False
            self.skipped = 0
            self.absent = [False, False]
            self.absent[waiting] = True
            self.waited = [0, 0]
            self.actions.append(("break", "absent", waiting))
            self.actions.append(("read", ((waiting, False),)))
            return (waiting,)
        return ()

    def partner_behind(self, x, heads, starts):
        if starts[0] and starts[1]:
            difference = (word_seq(heads[x]) - word_seq(heads[1 - x])) % 8
            return 1 <= difference <= 3
        position = self.position[1 - x]
        if position is None:
            return not self.started[1 - x] and not self.absent_before[x]
        return 1 <= (word_seq(heads[x]) - position) % 8 <= 4

    def slot_unpaired(self, readable, heads, starts):
        for x in (0, 1):
            if readable[1 - x]:
                self.absent[x] = False
                self.waited[x] = 0

        if starts[0] and starts[1] and word_seq(heads[0]) == word_seq(heads[1]):
            self.paired = True
            self.skipped = 0
            self.actions.append(("form",))
            self.actions.append(("read", ((0, True), (1, True))))
            return (0, 1)

        # A stream at a frame start holds only while its partner is known to be behind, or has
        # not been read since its position was lost and is not declared absent.
        reads = []
        held = []
        for x in (0, 1):
            if not readable[x]:
                continue
            if starts[x] and self.partner_behind(x, heads, starts):
                if readable[1 - x]:
                    held.append(x)
                    continue

                # Only a hold against a known position is a wait of the backlog.
                self.waited[x] += 1
                known = self.position[1 - x] is not None
                if self.waited[x] < ABSENCE_SLOTS and not (known and self.backlog >= BACKLOG_LIMIT):
                    if known:
                        self.waits += 1
                    continue
                self.waited[x] = 0
                self.absent[x] = True
                self.actions.append(("absent", x))
            reads.append(x)
        self.held = tuple(held)
        if reads:
            self.actions.append(("read", tuple((x, False) for x in reads)))
        return tuple(reads)


# TIMING OF THE BUFFERS
@dataclass(frozen=True)
class Timing:
    """Nominal clocks and latencies used to decide when a buffer is readable."""
    core_period: float = 7.142
    rx_period: float = 8.928
    visible_latency: int = 8       # core cycles from the rx word to a readable fill
    return_latency: int = 8        # core cycles from a read to the write side's count
    slot_phase: int = 0
    rx_start: float = 0.0          # ns
    reset_latency: int = 3         # core cycles through the read side's rx_rst_n synchronizer
    flush_wait: int = 3            # core cycles from the synchronized reset to the flush, reads in flight


@dataclass
class Plan:
    accepted: list                 # per stream, the words written into the buffer
    lost: list                     # per stream, count of refused words
    actions: list                  # per carrier, the pair control actions in order
    paired: list                   # per carrier, paired at the end
    readable: list                 # per stream, readable at the end
    fill: list                     # per stream, words held at the end
    peak: list                     # per stream, most words held as seen by the read side
    slots: int

    def signature(self):
        """Everything that decides the symbol-level outputs, without cycle times."""
        per_stream = []
        for carrier in range(CARRIERS):
            for x in (0, 1):
                tokens = []
                for action in self.actions[carrier]:
                    if action[0] == "read":
                        tokens += ["P" if paired else "U" for stream, paired in action[1] if stream == x]
                    elif action[0] == "break":
                        tokens.append("B" + action[1][0] + ("" if action[2] is None else str(action[2] == x)))
                    elif action[0] == "absent":
                        tokens.append("A" + str(action[1] == x))
                    elif action[0] == "flush":
                        tokens += ["X%d" % action[2]] if action[1] == x else []
                    else:
                        tokens.append("F")
                per_stream.append("".join(tokens))
        return (tuple(per_stream), tuple(map(tuple, self.accepted)), tuple(self.paired),
                tuple(self.readable), tuple(self.fill))


def arrival_times(entries, timing):
    times = []
    cycle = 0
    for idle, _ in entries:
        cycle += idle
        times.append(timing.rx_start + cycle * timing.rx_period)
        cycle += 1
    return times


def plan_reads(rx, timing=Timing(), tail_cycles=4000, resets=()):
    """Slot-level simulation of the four buffers and the two pair controllers.

    Each rx reset is given as (start, length) in ns of rx_rst_n low.
    """
    arrivals = [arrival_times(entries, timing) for entries in rx]
    words = [[word for _, word in entries] for entries in rx]
    accepted_times = [[] for _ in range(STREAMS)]
    accepted = [[] for _ in range(STREAMS)]
    lost = [0] * STREAMS
    next_arrival = [0] * STREAMS
    read_times = [[] for _ in range(STREAMS)]
    reads_seen = [0] * STREAMS
    visible = [0] * STREAMS
    reads = [0] * STREAMS
    controls = [PairControl() for _ in range(CARRIERS)]
    core = timing.core_period
    last_arrival = max((times[-1] for times in arrivals if times), default=0.0)
    last_reset = max((start + length for start, length in resets), default=0.0)
    end_time = max(last_arrival, last_reset) + (timing.visible_latency + tail_cycles) * core

    # rx resets: the write side refuses words until its release, the read side flushes
    refusals = [(start, start + length + 2 * timing.rx_period) for start, length in resets]
    flushes = [(start + (timing.reset_latency + timing.flush_wait) * core,
                start + length + timing.reset_latency * core) for start, length in resets]
    write_base = [0] * STREAMS
    write_reset_seen = [[False] * STREAMS for _ in resets]
    flush_seen = [False] * len(resets)

    slot = 0
    previous = -float("inf")
    readable = [False] * STREAMS
    peak = [0] * STREAMS
    while True:
        now = (4 * slot + timing.slot_phase) * core
        if now > end_time:
            break

        # write side
        for stream in range(STREAMS):
            times = arrivals[stream]
            while next_arrival[stream] < len(times) and times[next_arrival[stream]] <= now:
                arrival = times[next_arrival[stream]]
                for index, (start, release) in enumerate(refusals):
                    if start <= arrival and not write_reset_seen[index][stream]:
                        write_reset_seen[index][stream] = True
                        write_base[stream] = len(accepted[stream])
                horizon = arrival - timing.return_latency * core
                seen = read_times[stream]
                while reads_seen[stream] < len(seen) and seen[reads_seen[stream]] <= horizon:
                    reads_seen[stream] += 1
                count = len(accepted[stream]) - max(reads_seen[stream], write_base[stream])
                if count >= BUFFER_STOP or any(start <= arrival < release for start, release in refusals):
                    lost[stream] += 1
                else:
                    accepted[stream].append(words[stream][next_arrival[stream]])
                    accepted_times[stream].append(arrival)
                next_arrival[stream] += 1

        # A flush between two decisions is held to the next one.
        flushing = False
        for index, (start, release) in enumerate(flushes):
            if start <= now and release > previous:
                flushing = True
            # buffers emptied at the first slot boundary of the flush
            if start <= now and not flush_seen[index]:
                flush_seen[index] = True
                for carrier, control in enumerate(controls):
                    for x in (0, 1):
                        stream = 2 * carrier + x
                        base = len(accepted[stream])
                        read_times[stream] += [now] * (base - reads[stream])
                        reads[stream] = base
                        visible[stream] = max(visible[stream], base)
                        control.actions.append(("flush", x, base))

        # read side
        heads = [None] * STREAMS
        for stream in range(STREAMS):
            times = accepted_times[stream]
            limit = now - timing.visible_latency * core
            while visible[stream] < len(times) and times[visible[stream]] <= limit:
                visible[stream] += 1
            readable[stream] = visible[stream] - reads[stream] > LOOKAHEAD and not flushing
            peak[stream] = max(peak[stream], visible[stream] - reads[stream])
            if readable[stream]:
                heads[stream] = accepted[stream][reads[stream]]

        for carrier, control in enumerate(controls):
            pair = (2 * carrier, 2 * carrier + 1)
            fill = (visible[pair[0]] - reads[pair[0]], visible[pair[1]] - reads[pair[1]])
            for x in control.slot((readable[pair[0]], readable[pair[1]]), (heads[pair[0]], heads[pair[1]]),
                                  (flushing, flushing), fill):
                reads[pair[x]] += 1
                read_times[pair[x]].append(now)
        previous = now
        slot += 1

    fill = [visible[stream] - reads[stream] for stream in range(STREAMS)]
    readable = [value > LOOKAHEAD for value in fill]
    return Plan(accepted, lost, [control.actions for control in controls],
                [control.paired for control in controls], readable, fill, peak, slot)


# TOP LEVEL
class Tracker:
    """Frame and tag bookkeeping of one stream."""

    def __init__(self):
        self.frame_count = 0
        self.tag_errors = 0
        self.last_seq = None
        self.frame_length = None
        self.lost = 0


class XpicTop:
    """Symbol-level model of ratsnake_xpic."""

    def __init__(self, ntaps=8):
        self.ntaps = ntaps
        self.scales = list(RESET_SCALE)
        self.steps = list(RESET_STEP)
        self.control = 0x0F
        self.status = 0
        self.bad_crc_count = 0
        self.malformed_count = 0
        self.cancellers = [Canceller(ntaps, DELAY, self.scales, self.steps) for _ in range(STREAMS)]
        self.trackers = [Tracker() for _ in range(STREAMS)]
        self.windows = [ModeWindow(ntaps) for _ in range(STREAMS)]
        self.paired = [False] * CARRIERS
        self.readable = [False] * STREAMS
        self.fill = [0] * STREAMS
        self.fec = [[] for _ in range(STREAMS)]
        self.errors = [[] for _ in range(STREAMS)]
        self.outputs = [[] for _ in range(STREAMS)]
        self.trace = [[] for _ in range(STREAMS)]
        self.reference_counts = [[] for _ in range(STREAMS)]   # nonzero references used by each symbol
        self.config = ConfigPort(self)
        self.apply_control()

    # REGISTER BANK
    def apply_control(self):
        for stream, canceller in enumerate(self.cancellers):
            canceller.enable = bool((self.control >> stream) & 1)
            canceller.freeze = bool((self.control >> (4 + stream)) & 1)

    def set_status(self, bit):
        self.status |= 1 << bit

    def count_bad_crc(self):
        self.bad_crc_count = min(self.bad_crc_count + 1, 0xFFFF)
        self.set_status(STATUS_BAD_CRC)

    def count_malformed(self):
        self.malformed_count = min(self.malformed_count + 1, 0xFFFF)
        self.set_status(STATUS_MALFORMED)

    def pair_state(self):
        value = 0
        for carrier in range(CARRIERS):
            value |= int(self.paired[carrier]) << carrier
        for stream in range(STREAMS):
            value |= int(self.readable[stream]) << (4 + stream)
            value |= self.cancellers[stream].mode << (16 + 4 * stream)
        return value

    def read_register(self, address):
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0001:
            return LOOKAHEAD << 16 | DELAY << 8 | self.ntaps
        if address == 0x0002:
            return self.control
        if address == 0x0003:
            return self.status
        if address == 0x0004:
            return self.pair_state()
        if address == 0x0005:
            return self.bad_crc_count
        if address == 0x0006:
            return self.malformed_count
        if 0x10 <= address < 0x10 + MODE_COUNT:
            exponent, fraction = self.scales[address - 0x10]
            return fraction << 3 | exponent
        if 0x20 <= address < 0x20 + MODE_COUNT:
            return self.steps[address - 0x20]
        if 0x30 <= address < 0x34:
            return self.trackers[address - 0x30].frame_count & 0xFFFFFFFF
        if 0x34 <= address < 0x38:
            return self.trackers[address - 0x34].lost & 0xFF
        if 0x38 <= address < 0x3C:
            return self.trackers[address - 0x38].tag_errors
        if 0x3C <= address < 0x40:
            return self.fill[address - 0x3C]
        raise ModelError("read of undefined address 0x%04x" % address)

    def write_register(self, address, value):
        if address == 0x0002:
            self.control = value & 0xFF
            self.apply_control()
        elif 0x10 <= address < 0x10 + MODE_COUNT:
            self.scales[address - 0x10] = (value & 7, (value >> 3) & 1)
        elif 0x20 <= address < 0x20 + MODE_COUNT:
            self.steps[address - 0x20] = value & 0xF
        else:
            raise ModelError("write to address 0x%04x" % address)

    def tap_readback(self, stream, bank):
        canceller = self.cancellers[stream]
        if bank == 0:
            taps = canceller.taps
        else:
            taps = canceller.snapshot[bank - 1]
            if taps is None:
                taps = [(0, 0)] * self.ntaps
        return [to_unsigned(q, 16) << 16 | to_unsigned(i, 16) for i, q in taps]

    def clear_status(self, mask):
        before = self.status
        self.status &= ~mask
        return before

    def send_packet(self, data):
        return self.config.send(data)

    # TRAFFIC
    def run_traffic(self, rx, timing=Timing(), resets=()):
        plan = plan_reads(rx, timing, resets=resets)
        self.execute(plan)
        return plan

    def execute(self, plan):
        for stream in range(STREAMS):
            self.trackers[stream].lost += plan.lost[stream]
            if plan.lost[stream]:
                self.set_status(STATUS_LOST + stream)
        for carrier in range(CARRIERS):
            self.execute_carrier(carrier, plan.accepted, plan.actions[carrier])
            self.paired[carrier] = plan.paired[carrier]
        self.readable = list(plan.readable)
        self.fill = list(plan.fill)

    def execute_carrier(self, carrier, accepted, actions):
        pair = (2 * carrier, 2 * carrier + 1)
        index = {pair[0]: 0, pair[1]: 0}
        for action in actions:
            kind = action[0]
            if kind == "form":
                for stream in pair:
                    self.cancellers[stream].clear_references()
                    self.windows[stream].clear()
            elif kind == "break":
                for stream in pair:
                    self.trackers[stream].last_seq = None
                if action[1] == "heads":
                    self.set_status(STATUS_PAIR_BREAK + carrier)
                elif action[1] == "absent":
                    self.set_status(STATUS_ABSENT + carrier)
            elif kind == "flush":
                stream = pair[action[1]]
                index[stream] = action[2]
                self.trackers[stream].last_seq = None
                self.trackers[stream].frame_length = None
            elif kind == "absent":
                self.set_status(STATUS_ABSENT + carrier)
            else:
                reads = action[1]
                paired = len(reads) == 2 and reads[0][1]
                results = {}
                before = dict(index)
                for x, _ in reads:
                    stream = pair[x]
                    word = accepted[stream][index[stream]]
                    z = self.read_symbol(stream, word, paired)
                    partner_index = before[pair[1 - x]] if paired else None
                    self.trace[stream].append((index[stream], paired, partner_index))
                    results[stream] = (z, self.cancellers[stream].mode)
                    if paired:
                        self.windows[stream].push(self.cancellers[stream].mode)
                    index[stream] += 1

                # partner exchange
                for x, _ in reads:
                    stream = pair[x]
                    canceller = self.cancellers[stream]
                    if paired:
                        partner_z, partner_mode = results[pair[1 - x]]
                        following = accepted[stream][index[stream]] if index[stream] < len(accepted[stream]) else None
                        receiver_mode = canceller.next_mode(following)
                        reference = exchange(partner_z, partner_mode, receiver_mode, self.scales)
                        correction = self.windows[pair[1 - x]].correction(receiver_mode)
                    else:
                        reference = (0, 0)
                        correction = 0
                    canceller.push_reference(reference, correction)

    def read_symbol(self, stream, word, paired):
        tracker = self.trackers[stream]
        if is_sof(word):
            tracker.frame_count += 1
            if word_mode(word) >= MODE_COUNT:
                tracker.tag_errors = min(tracker.tag_errors + 1, 0xFFFF)
                self.set_status(STATUS_TAG_ERROR + stream)
            seq = word_seq(word)
            if tracker.last_seq is not None and seq != (tracker.last_seq + 1) % 8:
                self.set_status(STATUS_SEQ_GAP + stream)
            tracker.last_seq = seq
            if tracker.frame_length is not None and tracker.frame_length < SHORT_FRAME:
                self.set_status(STATUS_SHORT_FRAME + stream)
            tracker.frame_length = 0
        if tracker.frame_length is not None:
            tracker.frame_length += 1

        z, error = self.cancellers[stream].process(word, paired)
        self.reference_counts[stream].append(sum(r != (0, 0) for r in self.cancellers[stream].last_references))
        self.fec[stream].append(output_word(word, z))
        self.errors[stream].append(error_word(error))
        self.outputs[stream].append((z, error))
        return z
