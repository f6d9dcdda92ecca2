import pytest

import xpic_model
from traffic import (arrival_cycle, every_fourth_cycle, frame_symbols, identity, nine_in_32_cycles, paired_partners,
                     schedule)
from xpic_model import PairControl, Timing, XpicTop, make_word, plan_reads, to_signed

FRAME = 128
PATTERN = (2, 2, 2, 2, 3)   # idle rx cycles, one word per 3.2 cycles on average


def frame_words(first_frame, frame_count, seq_of=None):
    """Words of consecutive frames. I holds the offset in the frame and Q the frame number."""
    words = []
    for number in range(first_frame, first_frame + frame_count):
        seq = (number if seq_of is None else seq_of(number)) % 8
        for offset in range(FRAME):
            words.append(make_word(offset, number, sof=offset == 0, seq=seq, mode=1))
    return words


def paced(words, pauses=None):
    pauses = pauses or {}
    return [(PATTERN[n % len(PATTERN)] + pauses.get(n, 0), word) for n, word in enumerate(words)]


def run(rx_h, rx_v):
    top = XpicTop()
    plan = top.run_traffic([rx_h, rx_v, [], []])
    return top, plan


def paired_reads(top, plan, stream):
    partner = stream ^ 1
    pairs = []
    for index, paired, partner_index in top.trace[stream]:
        if paired:
            pairs.append((identity(plan.accepted[stream][index]), identity(plan.accepted[partner][partner_index])))
    return pairs


def check_aligned(top, plan, slipped=None):
    for stream in (0, 1):
        for own, partner in paired_reads(top, plan, stream):
            if slipped and slipped[1] == own[1] and own[0] >= slipped[0] + (stream == 1):
                assert own[0] == partner[0] + (1 if stream == 1 else -1)
            else:
                assert own == partner


@pytest.mark.parametrize("skew", [0, 200, -200])
def test_skew_pairs_on_first_common_frame(skew):
    frames = 30
    common = frame_words(0, frames)
    prelude = frame_words(-2, 2)[2 * FRAME - abs(skew):] if skew else []
    later = prelude + common[:len(common) - abs(skew)]
    h_words, v_words = (common, later) if skew >= 0 else (later, common)
    top, plan = run(paced(h_words), paced(v_words))

    # The leading stream reads through frame 0 before the lagging one has a position.
    first_frame = 1 if skew else 0
    check_aligned(top, plan)
    for stream in (0, 1):
        flags = [paired for _, paired, _ in top.trace[stream]]
        first = flags.index(True)
        count = flags.count(True)
        assert identity(plan.accepted[stream][top.trace[stream][first][0]]) == (0, first_frame)
        assert count == len(common) - 16 - abs(skew) - first_frame * FRAME
        assert all(flags[first:first + count])
    assert bool(top.status >> 18 & 1) == (skew != 0)
    assert top.paired[0] == (skew == 0)


def test_disagreeing_heads_break_the_pair():
    h_words = frame_words(0, 20)
    v_words = frame_words(0, 20, seq_of=lambda number: number + 4 if number == 10 else number)
    top, plan = run(paced(h_words), paced(v_words))

    check_aligned(top, plan)
    assert top.status >> 16 & 1
    for stream in (0, 1):
        for index, paired, _ in top.trace[stream]:
            offset, number = identity(plan.accepted[stream][index])
            if index < len(plan.accepted[stream]) - 16:
                assert paired == (number != 10), (stream, number, offset)


def test_slipped_symbol_repairs_on_next_common_frame():
    h_words = frame_words(0, 20)
    v_words = frame_words(0, 20)
    del v_words[9 * FRAME + 100]
    top, plan = run(paced(h_words), paced(v_words))

    # V runs one symbol ahead from the slip to the end of frame 9
    check_aligned(top, plan, slipped=(100, 9))
    assert top.status >> 16 & 1
    for stream in (0, 1):
        unpaired = {identity(plan.accepted[stream][index])[1]
                    for index, paired, _ in top.trace[stream] if not paired}
        assert unpaired == {9, 10} if stream == 0 else unpaired == {10}
        first_after = [identity(plan.accepted[stream][index]) for index, paired, _ in top.trace[stream]
                       if paired and identity(plan.accepted[stream][index])[1] > 10][0]
        assert first_after == (0, 11)


def test_absence_and_return():
    h_words = frame_words(0, 30)
    v_words = frame_words(0, 30)
    stop = 9 * FRAME + 80
    resume = 16 * FRAME
    rx_h = paced(h_words)
    gap = sum(idle + 1 for idle, _ in rx_h[stop:resume])
    assert gap > 2000
    rx_v = paced(v_words[:stop]) + [(gap + rx_h[resume][0], v_words[resume])] + paced(v_words[resume + 1:])
    top, plan = run(rx_h, rx_v)

    check_aligned(top, plan)
    assert top.status >> 18 & 1
    assert not top.status >> 4 & 3
    for stream in (0, 1):
        reads = [(identity(plan.accepted[stream][index]), paired) for index, paired, _ in top.trace[stream]]
        paired_frames = sorted({number for (offset, number), paired in reads if paired})
        assert paired_frames == list(range(0, 10)) + list(range(16, 30))
        last_before = max(n for n, ((offset, number), paired) in enumerate(reads) if paired and number < 16)
        first_after = min(n for n, ((offset, number), paired) in enumerate(reads) if paired and number >= 16)
        assert reads[first_after][0] == (0, 16)
        assert not any(paired for _, paired in reads[last_before + 1:first_after])
    stale = [identity(plan.accepted[1][index]) for index, paired, _ in top.trace[1] if not paired]
    assert stale[:16] == [(offset, 9) for offset in range(80 - 16, 80)]


# SKEW AT EVERY FRAME LENGTH
def mode_cycle(number):
    return (1, 3, 5)[number // 5 % 3]


def run_skewed(frame, skew, starts=(0, 0), count=None, gaps=((), ()), slot_phase=0):
    """One carrier, V's copy of every symbol arriving skew symbols after H's, each stream from a frame start."""
    count = count or max(2400, 12 * frame)
    base = 300
    rx = [schedule(frame_symbols(starts[x] * frame, count, frame, mode_cycle), base + (skew if x else 0), gaps[x])
          for x in (0, 1)]
    top = XpicTop()
    plan = top.run_traffic(rx + [[], []], Timing(slot_phase=slot_phase))
    return top, plan


def check_same_frame(top, plan):
    pairs = paired_partners(top, plan, 0)
    assert pairs
    for own, partner in pairs:
        assert identity(own) == identity(partner)
    assert plan.lost == [0, 0, 0, 0]
    assert plan.paired[0]


@pytest.mark.parametrize("frame", [64, 100, 128, 256])
@pytest.mark.parametrize("skew", [-200, -150, -120, 120, 150, 200])
def test_skew_pairs_on_same_frame(frame, skew):
    phase = (frame + skew) % 4
    starts = ((frame // 64 + skew) % 2, 0)
    top, plan = run_skewed(frame, skew, starts, slot_phase=phase)
    check_same_frame(top, plan)

    # paired from the first frame start that both streams read after the skew
    first = identity(paired_partners(top, plan, 0)[0][0])
    assert first[0] == 0 and first[1] <= max(starts) + -(-abs(skew) // frame) + 2
    flags = [paired for _, paired, _ in top.trace[0]]
    assert all(flags[flags.index(True):])


# FRAME START OUT OF SEQUENCE
@pytest.mark.parametrize("skew", [200, -200])
@pytest.mark.parametrize("stream", [0, 1])
def test_frame_start_out_of_sequence_while_unpaired(stream, skew):
    frame = 100
    count = 30 * frame
    rx = []
    for x in (0, 1):
        symbols = frame_symbols(0, count, frame, mode_cycle)
        if x == stream:
            index, word = symbols[2 * frame]
            symbols[2 * frame] = (index, word & ~(7 << 28) | 3 << 28)
        rx.append(schedule(symbols, 300 + (skew if x else 0)))
    top = XpicTop()
    plan = top.run_traffic(rx + [[], []])

    check_same_frame(top, plan)
    assert plan.lost == [0, 0, 0, 0]
    assert plan.paired[0]


# DROPOUTS AT 200 SYMBOLS OF SKEW
@pytest.mark.parametrize("offset, length", [(50, 470), (50, 1250), (50, 790), (8, 630), (8, 1010)])
@pytest.mark.parametrize("skew", [200, -200])
@pytest.mark.parametrize("dropped", [0, 1])
def test_dropout_pairs_again_without_loss(dropped, skew, length, offset):
    frame = 100
    start = 15 * frame + offset
    gaps = [(), ()]
    gaps[dropped] = ((start, start + length),)
    top, plan = run_skewed(frame, skew, count=start + length + 1500, gaps=gaps)
    check_same_frame(top, plan)
    assert top.status >> 18 & 1
    resumed = [identity(own)[1] for own, _ in paired_partners(top, plan, 0)]
    assert max(resumed) * frame > start + length


@pytest.mark.parametrize("dropped", [0, 1])
def test_repeated_dropouts_without_loss(dropped):
    frame = 100
    gaps = [(), ()]
    gaps[dropped] = ((1550, 2150), (3550, 4150))
    top, plan = run_skewed(frame, 200, count=5700, gaps=gaps)
    check_same_frame(top, plan)


# REPEATED DROPOUTS AND THE BACKLOG
# The leading buffer holds at most the skew, the readable fill of 17 and the backlog of 15.
# One more word is allowed because the rx words come 3 or 4 rx cycles apart, so a slot can
# see a fill at the rate bound one word above its level.
BACKLOG_PEAK = 17 + 15 + 1


def dropout_gaps(order, first=1537, apart=2500, length=625):
    gaps = [[], []]
    for number, stream in enumerate(order):
        start = first + number * apart
        gaps[stream].append((start, start + length))
    return gaps


def pairing_events(plan):
    return [action for action in plan.actions[0] if action[0] in ("form", "break")]


@pytest.mark.parametrize("skew, frame, first", [(200, 100, 0), (200, 100, 1), (-200, 128, 0), (-200, 256, 1)])
def test_repeated_dropouts_of_either_stream(skew, frame, first):
    order = (first, 1 - first, first)
    gaps = dropout_gaps(order)
    top, plan = run_skewed(frame, skew, count=9000, gaps=gaps)
    check_same_frame(top, plan)
    assert max(plan.peak) <= abs(skew) + BACKLOG_PEAK

    # each dropout breaks the pair once, and the pair forms again after each return
    expected = [("form",)]
    for stream in order:
        expected += [("break", "absent", 1 - stream), ("form",)]
    assert pairing_events(plan) == expected
    paired = sorted(identity(own)[1] * frame + identity(own)[0] for own, _ in paired_partners(top, plan, 0))
    ends = sorted(stop for stream in (0, 1) for _, stop in gaps[stream])
    starts = sorted(start for stream in (0, 1) for start, _ in gaps[stream]) + [9000]
    for stop, following in zip(ends, starts[1:]):
        assert any(stop <= symbol < following for symbol in paired)


# Every slot receives exactly one word of a source at the bound, so the fills do not jitter.
EVEN = Timing(rx_period=Timing().core_period, rx_start=3.0)


def even_schedule(count, delay, frame, gaps=(), slow=None):
    """One word every 4 rx cycles, and every 5 in the slow stretch of transmit times, the same for both streams."""
    entries = []
    previous = -1
    for index, word in frame_symbols(0, count, frame, mode_cycle):
        if any(start <= index < stop for start, stop in gaps):
            continue
        time = index + delay
        cycle = 4 * time + (max(0, min(time, slow[1]) - slow[0]) if slow else 0)
        entries.append((cycle - previous - 1, word))
        previous = cycle
    return entries


class RecordedControl(PairControl):
    """The pair controller with every decision kept."""

    def __init__(self):
        super().__init__()
        self.decisions = []

    def slot(self, readable, heads, flushing=(False, False), fill=(0, 0)):
        paired = self.paired
        count = len(self.actions)
        reads = super().slot(readable, heads, flushing, fill)
        self.decisions.append((paired, tuple(readable), reads, self.actions[count:]))
        return reads


@pytest.fixture
def recorded(monkeypatch):
    controls = []

    def make():
        control = RecordedControl()
        controls.append(control)
        return control

    monkeypatch.setattr(xpic_model, "PairControl", make)
    return controls


def absence_waits(control):
    """Per absence break while paired, the waiting stream, the slots skipped before it and the streams read in it."""
    result = []
    for number, (paired, readable, reads, actions) in enumerate(control.decisions):
        breaks = [action for action in actions if action[:2] == ("break", "absent")]
        if not breaks:
            continue
        skipped = 0
        for was_paired, earlier, earlier_reads, _ in reversed(control.decisions[:number]):
            if earlier_reads or not was_paired:
                break
            skipped += earlier != (False, False)
        result.append((breaks[0][2], skipped, reads))
    return result


def even_dropouts(slow=None):
    """H leads by 200. H drops out first and V later, with an optional slow stretch between."""
    frame = 100
    count = 6000
    gaps = dropout_gaps((0, 1), apart=2500)
    rx = [even_schedule(count, 100 + (200 if x else 0), frame, gaps[x], slow) for x in (0, 1)]
    return plan_reads(rx + [[], []], EVEN)


def test_second_dropout_ends_wait_at_once(recorded):
    plan = even_dropouts()
    assert plan.lost == [0, 0, 0, 0]

    # The first wait skips 15 slots and reads in the sixteenth. It leaves a backlog of 15 in V,
    # so V's dropout ends H's wait in the first slot in which V is unreadable.
    assert absence_waits(recorded[0]) == [(1, 15, (1,)), (0, 0, (0,))]
    assert plan.peak[0] == 200 + 17 + 15


def test_slow_source_drains_backlog(recorded):
    # Both streams at one word every 5 rx cycles for 300 transmit times between the dropouts
    plan = even_dropouts(slow=(3000, 3300))
    assert plan.lost == [0, 0, 0, 0]
    assert absence_waits(recorded[0]) == [(1, 15, (1,)), (0, 15, (0,))]


def unpaired_waits(control):
    """Per absence declaration while unpaired, the holding stream, the slots it held with the partner
    unreadable before it and the streams read in it."""
    result = []
    for number, (paired, readable, reads, actions) in enumerate(control.decisions):
        for action in actions:
            if action[0] != "absent":
                continue
            stream = action[1]
            held = 0
            for _, earlier, earlier_reads, _ in reversed(control.decisions[:number]):
                if earlier[1 - stream] or stream in earlier_reads:
                    break
                held += earlier[stream]
            result.append((stream, held, reads))
    return result


def test_hold_against_known_position_ends_at_once(recorded):
    # H drops out and leaves a backlog of 15 in V. H returns ahead of V and holds at its first
    # frame start for V, whose position is known. V then stops, and H reads on in the first
    # slot in which V is unreadable. H's earlier hold at the start is for a partner never read.
    frame = 100
    count = 6000
    gaps = [[(1537, 2162)], [(2050, 2675)]]
    rx = [even_schedule(count, 100 + (200 if x else 0), frame, gaps[x]) for x in (0, 1)]
    plan = plan_reads(rx + [[], []], EVEN)
    assert plan.lost == [0, 0, 0, 0]
    assert absence_waits(recorded[0]) == [(1, 15, (1,))]
    assert unpaired_waits(recorded[0]) == [(0, 15, (0,)), (0, 0, (0,))]


# SLOW SOURCES UNDER SKEW
# A source below core_clk / 4 leaves the lagging stream unreadable in some slots while its
# partner holds at a frame start. Its reads in between measure the backlog, so those slots
# never add up to a declaration and the pair forms.
def run_slow(frame, skew, cycle_of, count, gaps=((), ())):
    """One carrier, each stream from frame 0, V's copy of every symbol skew symbols after H's."""
    base = 300
    rx = [schedule(frame_symbols(0, count, frame, mode_cycle), base + (skew if x else 0), gaps[x], cycle_of)
          for x in (0, 1)]
    top = XpicTop()
    plan = top.run_traffic(rx + [[], []])
    return top, plan


@pytest.mark.parametrize("frame", [64, 100, 1024])
@pytest.mark.parametrize("cycle_of, skew", [(every_fourth_cycle, skew) for skew in (100, 150, 200, -100, -150, -200)]
                         + [(nine_in_32_cycles, skew) for skew in (150, 200, -150, -200)])
def test_slow_sources_pair_and_stay_paired(cycle_of, skew, frame):
    top, plan = run_slow(frame, skew, cycle_of, count=max(2000, 4 * frame + 600))
    check_same_frame(top, plan)

    first = identity(paired_partners(top, plan, 0)[0][0])
    assert first[0] == 0 and first[1] <= -(-abs(skew) // frame) + 2
    for stream in (0, 1):
        flags = [paired for _, paired, _ in top.trace[stream]]
        assert all(flags[flags.index(True):])
    formation = plan.actions[0].index(("form",))
    assert not [action for action in plan.actions[0][formation:] if action[0] in ("absent", "break")]


# Dropouts of at least 625 symbols, each ending 5 symbols after a frame start. The next one
# starts 600 symbols later, or 40 symbols later, before the next frame start and so before
# the pair can form again.
DROPOUT_RUNS = [
    (150, 100, arrival_cycle, (0, 1, 0), (False, True)),
    (-200, 100, arrival_cycle, (1, 0, 1, 0), (True, False, True)),
    (200, 128, arrival_cycle, (0, 0, 1, 1, 0), (True, False, True, False)),
    (-175, 100, arrival_cycle, (1, 1, 0, 0, 1, 0), (False, True, False, True, True)),
    (200, 100, every_fourth_cycle, (1, 0, 1), (True, True)),
    (-150, 64, every_fourth_cycle, (0, 1, 1, 0, 1, 0), (True, False, True, False, True)),
    (180, 100, nine_in_32_cycles, (0, 1, 0, 1), (False, True, True)),
]


@pytest.mark.parametrize("skew, frame, cycle_of, order, quick", DROPOUT_RUNS)
def test_dropouts_refuse_no_word(skew, frame, cycle_of, order, quick):
    gaps = [[], []]
    start = 1537
    for number, stream in enumerate(order):
        stop = -(-(start + 620) // frame) * frame + 5
        gaps[stream].append((start, stop))
        start = stop + (40 if number < len(quick) and quick[number] else 600)
    count = start + 1500
    top, plan = run_slow(frame, skew, cycle_of, count, gaps)
    check_same_frame(top, plan)
    assert max(plan.peak) <= abs(skew) + BACKLOG_PEAK

    # A quick dropout starts before any symbol after the return is read paired.
    paired = {identity(own)[1] * frame + identity(own)[0] for own, _ in paired_partners(top, plan, 0)}
    dropouts = sorted(gap for stream in (0, 1) for gap in gaps[stream])
    for (_, stop), (following, _), fast in zip(dropouts, dropouts[1:], quick):
        assert fast == (not any(stop <= symbol < following for symbol in paired))


def test_hold_waits_add_to_measured_backlog(recorded):
    # H holds at frame 0 while V, 200 symbols behind, reads the two frames before it. V runs at
    # 28 Msym/s for 54 words and catches up with 36 words 2 rx cycles apart, so its reads during
    # the hold measure a backlog of 14. V then stops for 700 symbols. Its draining reads measure
    # nothing, and one slot with V unreadable brings the backlog to 15, so H declares V absent in
    # the next. H then keeps 15 words fewer than a wait of 16 slots would leave, and runs more
    # than a frame ahead of V when V returns, so the pair forms on frame 8 and not on frame 7.
    frame = 100
    periods = [4] * 54 + [2] * 36 + [3.2] * 1600
    start = [round(sum(periods[:k])) for k in range(len(periods))]
    rx = [schedule(frame_symbols(0, 1500, frame, mode_cycle), 0),
          schedule(frame_symbols(-200, 1300, frame, mode_cycle), 0, ((-107, 593),),
                   lambda index, delay: start[index + 200])]
    top = XpicTop()
    plan = top.run_traffic(rx + [[], []])
    assert plan.lost == [0, 0, 0, 0]
    assert plan.peak[1] == 17 + 14
    assert unpaired_waits(recorded[0]) == [(0, 1, (0,))]
    first = identity(paired_partners(top, plan, 0)[0][0])
    assert first == (0, 8)
