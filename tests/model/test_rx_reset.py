import random

import pytest

from traffic import RX_PERIOD, arrival_cycle, coupled_symbols, frame_symbols, schedule
from xpic_model import XpicTop, Timing, is_sof, word_seq
from xpic_registers import STATUS_SHORT_FRAME

CORE_PERIOD = Timing().core_period
FRAME = 64
BASE = 40                     # symbols before the first arrival


def carrier_events(top, plan, carrier):
    """Reads of one carrier after its flush as (stream, word, fec word, paired, references used)."""
    pair = (2 * carrier, 2 * carrier + 1)
    actions = plan.actions[carrier]
    flush = max(n for n, action in enumerate(actions) if action[0] == "flush")
    reads_before = {stream: 0 for stream in pair}
    for action in actions[:flush]:
        if action[0] == "read":
            for x, _ in action[1]:
                reads_before[pair[x]] += 1
    events = []
    for stream in pair:
        for n in range(reads_before[stream], len(top.trace[stream])):
            index, paired, _ = top.trace[stream][n]
            word = plan.accepted[stream][index]
            events.append((stream, word, top.fec[stream][n], paired, top.reference_counts[stream][n]))
    return actions[flush:], events


def check_clean_formation(events, stream, ntaps=8):
    """Reads up to the formation leave unchanged, and the symbols after it use only new references."""
    own = [event for event in events if event[0] == stream]
    first = next(n for n, event in enumerate(own) if event[3])
    for _, word, fec, _, _ in own[:first + 1]:
        assert fec == word
    assert is_sof(own[first][1])
    for j in range(ntaps):
        assert own[first + j][4] <= j
    return own[first][1]


# SHORT RX RESET
@pytest.mark.parametrize("phase", range(10))
def test_six_cycle_rx_reset_breaks_every_pair(phase):
    count = 40 * FRAME
    h_symbols, v_symbols = coupled_symbols(random.Random(phase), count, FRAME, 1)
    rx = [schedule(h_symbols, BASE), schedule(v_symbols, BASE)] * 2
    start = arrival_cycle(20 * FRAME + 10, BASE) * RX_PERIOD + phase * 2.857
    length = 6 * CORE_PERIOD + 0.05 + 0.2 * phase
    top = XpicTop()
    plan = top.run_traffic(rx, resets=[(start, length)])

    released = start + length + 2 * RX_PERIOD
    for carrier in (0, 1):
        actions, events = carrier_events(top, plan, carrier)
        assert ("break", "flush", None) in actions
        formed = [check_clean_formation(events, stream) for stream in (2 * carrier, 2 * carrier + 1)]

        # the pair forms again on the first frame start written after the release
        first = next(index for index, word in h_symbols
                     if is_sof(word) and arrival_cycle(index, BASE) * RX_PERIOD >= released)
        assert formed == [h_symbols[first][1], v_symbols[first][1]]
        assert plan.paired[carrier]
    assert top.status == 0xF00


# FORMATION WITHOUT AN UNPAIRED READ
@pytest.mark.parametrize("cycles", [30, 45, 60])
def test_formation_after_rx_reset_clears_references(cycles):
    # Both demodulators stop at the reset and restart together on a frame start after it.
    count = 40 * FRAME
    h_symbols, v_symbols = coupled_symbols(random.Random(cycles), count, FRAME, 1)
    stop = 20 * FRAME + 30
    restart = 24 * FRAME
    start = arrival_cycle(stop, BASE) * RX_PERIOD
    length = cycles * CORE_PERIOD
    assert arrival_cycle(restart, BASE) * RX_PERIOD > start + length + 2 * RX_PERIOD
    gaps = [(stop, restart)]
    rx = [schedule(h_symbols, BASE, gaps), schedule(v_symbols, BASE, gaps), [], []]
    top = XpicTop()
    plan = top.run_traffic(rx, resets=[(start, length)])

    actions, events = carrier_events(top, plan, 0)
    first_reads = next(action for action in actions if action[0] == "read")
    assert first_reads == ("read", ((0, True), (1, True)))
    for stream, symbols in zip((0, 1), (h_symbols, v_symbols)):
        assert check_clean_formation(events, stream) == symbols[restart][1]


def test_formation_after_absence_clears_references():
    # V stops 15 symbols after a frame start, so that frame start heads its 16 kept words,
    # and resumes with H eight frames later, when H's next frame start has the same seq.
    # The kept words are read unpaired, and the pair forms on the first fresh frame start.
    count = 40 * FRAME
    h_symbols, v_symbols = coupled_symbols(random.Random(3), count, FRAME, 1)
    stop = 12 * FRAME + 16
    resume = 20 * FRAME
    rx = [schedule(h_symbols, BASE), schedule(v_symbols, BASE, [(stop, resume)]), [], []]
    top = XpicTop()
    plan = top.run_traffic(rx)

    assert top.status >> 18 & 1
    trace = top.trace[1]
    first_after = next(n for n, (index, _, _) in enumerate(trace) if index >= stop - 16)
    formation = next(n for n in range(first_after, len(trace)) if trace[n][1])
    for n in range(first_after, formation + 1):
        assert top.fec[1][n] == plan.accepted[1][trace[n][0]]
    index, _, partner_index = trace[formation]
    word = plan.accepted[1][index]
    assert is_sof(word) and word == v_symbols[resume][1]
    assert word_seq(word) == word_seq(plan.accepted[0][partner_index])
    for j in range(8):
        assert top.reference_counts[1][formation + j] <= j


# FRAME LENGTH
@pytest.mark.parametrize("frame, short", [(63, True), (64, False)])
def test_short_frame_bit(frame, short):
    symbols = frame_symbols(0, 20 * frame, frame)
    top = XpicTop()
    top.run_traffic([schedule(symbols, BASE), [], [], []])
    assert bool(top.status >> STATUS_SHORT_FRAME & 1) == short


# PARTNER NOT YET STARTED
@pytest.mark.parametrize("lag", [1, 2, 3])
def test_first_stream_waits_for_unstarted_partner(lag):
    # After an rx reset both demodulators restart on the same frame start, V a few symbols late.
    count = 40 * FRAME
    h_symbols, v_symbols = coupled_symbols(random.Random(lag), count, FRAME, 1)
    stop = 20 * FRAME + 30
    restart = 24 * FRAME
    start = arrival_cycle(stop, BASE) * RX_PERIOD
    length = 40 * CORE_PERIOD
    rx = [schedule(h_symbols, BASE, [(stop, restart)]), schedule(v_symbols, BASE + lag, [(stop, restart)]), [], []]
    top = XpicTop()
    plan = top.run_traffic(rx, resets=[(start, length)])

    actions, events = carrier_events(top, plan, 0)
    assert ("absent", 0) not in actions
    for stream, symbols in zip((0, 1), (h_symbols, v_symbols)):
        assert check_clean_formation(events, stream) == symbols[restart][1]


def test_partner_that_never_starts_is_declared_absent():
    symbols = frame_symbols(0, 20 * FRAME, FRAME)
    top = XpicTop()
    plan = top.run_traffic([schedule(symbols, BASE), [], [], []])
    assert plan.actions[0][0] == ("absent", 0)
    assert top.status >> 18 & 1
    assert len(top.trace[0]) == 20 * FRAME - 16
