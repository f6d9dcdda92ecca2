import pytest

from xpic_model import XpicTop, make_word, to_signed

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


def identity(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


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
