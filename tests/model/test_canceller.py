import cmath
import math
import random

import pytest

from traffic import frame_symbols, schedule
from xpic_arith import POWER_SHIFT
from xpic_model import Canceller, ModeWindow, XpicTop, exchange, make_word, to_signed

HALF_SPACING = (768, 384, 256, 192, 128, 96, 64, 48, 32, 24)
LEVELS = (2, 4, 6, 8, 12, 16, 24, 32, 48, 64)
CORNERS = (0, 0, 1, 0, 2, 0, 4, 0, 8, 0)
COUPLING = (0.15 * cmath.exp(0.5j), 0.06 * cmath.exp(-0.9j), 0.03j)


def random_level(generator, mode):
    k_levels = LEVELS[mode]
    edge = k_levels - 1 - 2 * CORNERS[mode]
    while True:
        u_i = 2 * generator.randrange(k_levels) - k_levels + 1
        u_q = 2 * generator.randrange(k_levels) - k_levels + 1
        if not (CORNERS[mode] and abs(u_i) > edge and abs(u_q) > edge):
            return complex(u_i, u_q)


def channel(generator, modes_own, levels_own, levels_partner, sigma=2.0):
    """Own symbols plus the partner's earlier symbols coupled in level units, plus noise."""
    words = []
    for n, mode in enumerate(modes_own):
        h = HALF_SPACING[mode]
        value = levels_own[n] * h
        value += h * sum(g * levels_partner[n - 1 - k] for k, g in enumerate(COUPLING) if n - 1 - k >= 0)
        value += complex(generator.gauss(0, sigma), generator.gauss(0, sigma))
        i = max(-2048, min(2047, round(value.real)))
        q = max(-2048, min(2047, round(value.imag)))
        sof = n == 0 or mode != modes_own[n - 1]
        words.append(make_word(i, q, sof=sof, seq=0, mode=mode))
    return words


def run_pair(words, cancellers, log=None):
    """Read both streams paired, symbol for symbol, with the partner exchange between them."""
    outputs = ([], [])
    windows = (ModeWindow(cancellers[0].ntaps), ModeWindow(cancellers[1].ntaps))
    for n in range(len(words[0])):
        results = []
        for x in (0, 1):
            z, error = cancellers[x].process(words[x][n], True)
            outputs[x].append(z)
            results.append((z, cancellers[x].mode))
            windows[x].push(cancellers[x].mode)
            if log is not None:
                log[x].append((list(cancellers[x].taps), list(cancellers[x].last_references), error,
                               [None if s is None else tuple(s) for s in cancellers[x].snapshot]))
        for x in (0, 1):
            following = words[x][n + 1] if n + 1 < len(words[x]) else None
            z, mode = results[1 - x]
            receiver_mode = cancellers[x].next_mode(following)
            cancellers[x].push_reference(exchange(z, mode, receiver_mode, cancellers[x].scales),
                                         windows[1 - x].correction(receiver_mode))
    return outputs


@pytest.mark.parametrize("ntaps", [6, 8, 10])
def test_lms_converges_on_synthetic_channel(ntaps):
    generator = random.Random(7)
    count = 3000
    modes = [1] * count
    levels = ([random_level(generator, 1) for _ in range(count)], [random_level(generator, 1) for _ in range(count)])
    words = (channel(generator, modes, levels[0], levels[1]), channel(generator, modes, levels[1], levels[0]))
    outputs = run_pair(words, (Canceller(ntaps), Canceller(ntaps)))

    for x in (0, 1):
        residual = [abs(complex(*z) - levels[x][n] * HALF_SPACING[1]) ** 2 for n, z in enumerate(outputs[x])]
        before = sum(residual[:100]) / 100
        after = sum(residual[-500:]) / 500
        assert 10 * math.log10(before / after) >= 15.0


SWITCHES = [
    (1, 5, 3),   # up
    (5, 1, 3),   # down
    (3, 4, 3),   # square to cross
    (4, 3, 5),   # cross to square
    (2, 6, 1),   # cross to cross
    (7, 8, 8),   # 0111 to 1000
    (9, 0, 6),   # widest step
]


@pytest.mark.parametrize("old_mode, new_mode, partner_mode", SWITCHES)
def test_own_switch_uses_new_scale_references(old_mode, new_mode, partner_mode):
    generator = random.Random(old_mode * 100 + new_mode)
    count = 40
    partner_values = []
    for _ in range(2 * count):
        magnitude = generator.randrange(300, 1500)
        angle = generator.random() * 2 * math.pi
        partner_values.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    partner_words = [make_word(i, q, sof=n == 0, mode=partner_mode) for n, (i, q) in enumerate(partner_values)]
    own_words = [make_word(0, 0, sof=n in (0, count), mode=old_mode if n < count else new_mode)
                 for n in range(2 * count)]

    own = Canceller()
    own.freeze = True
    partner = Canceller()
    partner.enable = False
    log = ([], [])
    run_pair((own_words, partner_words), (own, partner), log)

    h_partner = HALF_SPACING[partner_mode]
    for symbol, mode in ((count - 1, old_mode), (count, new_mode)):
        references = log[0][symbol][1]
        for k, reference in enumerate(references):
            source = partner_values[symbol - 1 - k]
            ratio = HALF_SPACING[mode] / h_partner
            tolerance = 3 * HALF_SPACING[new_mode] / HALF_SPACING[old_mode] + 4
            for axis in (0, 1):
                exact = source[axis] * ratio
                assert abs(reference[axis] - exact) <= abs(exact) / 32 + tolerance, (symbol, k, axis)


def spec_update_delta(error, references, step):
    bias = 1 << (step - 1)
    deltas = []
    for r_i, r_q in references:
        p_i = error[0] * r_i + error[1] * r_q
        p_q = error[1] * r_i - error[0] * r_q
        deltas.append(((p_i + bias) >> step, (p_q + bias) >> step))
    return deltas


STEP_SHIFT = (10, 10, 11, 11, 12, 12, 13, 13, 14, 14)
G_EXPECTED = (1, 3, 4, 5, 6, 7, 8, 9, 10, 11)


def test_own_switch_snapshot_and_dropped_updates():
    generator = random.Random(11)
    plan = [1] * 400 + [3] * 150 + [1] * 150 + [3] * 150 + [1] * 100
    count = len(plan)
    partner_modes = [1] * count
    levels_own = [random_level(generator, mode) for mode in plan]
    levels_partner = [random_level(generator, 1) for _ in range(count)]
    words = (channel(generator, plan, levels_own, levels_partner),
             channel(generator, partner_modes, levels_partner, levels_own))
    own = Canceller()
    log = ([], [])
    run_pair(words, (own, Canceller()), log)
    depth = own.delay

    # the partner stays in 16-QAM, so the step follows the own mode alone
    def shift(mode):
        return STEP_SHIFT[mode] + G_EXPECTED[1] - G_EXPECTED[mode]
    assert depth == 3

    switches = [n for n in range(1, count) if plan[n] != plan[n - 1]]
    written_back = {}
    for n in switches:
        old_mode, new_mode = plan[n - 1], plan[n]
        taps_at_swap = log[0][n - 1][0]

        # the written-back snapshot is exactly the taps at the swap
        assert log[0][n][3][old_mode] == tuple(taps_at_swap)

        # the active bank after the swap, restored or kept
        taps_after_swap = log[0][n][0]
        assert taps_after_swap == written_back.get(new_mode, taps_at_swap)
        written_back[old_mode] = taps_at_swap

        # the D updates from old-mode symbols n-D to n-1 reach neither bank
        dropped = [spec_update_delta(log[0][m][2], log[0][m][1], shift(old_mode)) for m in range(n - depth, n)]
        assert any(delta != (0, 0) for deltas in dropped for delta in deltas)
        for j in range(depth):
            assert log[0][n + j][0] == taps_after_swap
            assert log[0][n + j][3][old_mode] == tuple(taps_at_swap)

        # the update from the first new-mode symbol lands with symbol n+D
        delta = spec_update_delta(log[0][n][2], log[0][n][1], shift(new_mode))
        expected = [(max(-32768, min(32767, w_i - d_i)), max(-32768, min(32767, w_q - d_q)))
                    for (w_i, w_q), (d_i, d_q) in zip(taps_after_swap, delta)]
        assert log[0][n + depth][0] == expected


# STEP FOLLOWS THE PARTNER'S CONSTELLATION
FRAME = 64


def frame_words(generator, modes, count, sigma):
    words = []
    for n in range(count):
        mode = modes[n // FRAME]
        h = HALF_SPACING[mode]
        point = random_level(generator, mode) * h
        i = max(-2048, min(2047, round(point.real + generator.gauss(0, sigma))))
        q = max(-2048, min(2047, round(point.imag + generator.gauss(0, sigma))))
        words.append(make_word(i, q, sof=n % FRAME == 0, seq=n // FRAME, mode=mode))
    return words


def nearest_error(word, fec, mode):
    """Distance of the output from the transmitted point, which the small noise leaves nearest to the input."""
    h = HALF_SPACING[mode]
    point = []
    for value in (to_signed(word >> 12, 12), to_signed(word, 12)):
        level = 2 * math.floor(value / (2 * h)) + 1
        level = max(-LEVELS[mode] + 1, min(LEVELS[mode] - 1, level))
        point.append(level * h)
    return abs(complex(to_signed(fec >> 12, 12) - point[0], to_signed(fec, 12) - point[1]))


def test_no_coupling_stays_at_noise_for_every_partner_constellation():
    # Carrier 0 is QPSK with 256-QAM, carrier 1 QPSK with 4096-QAM, nothing to cancel.
    generator = random.Random(27)
    count = 3000
    modes = (0, 5, 0, 9)
    rx = [schedule(list(enumerate(frame_words(generator, [mode] * (count // FRAME + 1), count, 6.0))), 40)
          for mode in modes]
    top = XpicTop()
    plan = top.run_traffic(rx)
    for stream, mode in enumerate(modes):
        tail = range(len(top.fec[stream]) - 1000, len(top.fec[stream]))
        words = [plan.accepted[stream][top.trace[stream][n][0]] for n in tail]
        rms = math.sqrt(sum(nearest_error(word, top.fec[stream][n], mode) ** 2 for word, n in zip(words, tail)) / 1000)
        assert rms < 12, (stream, rms)


def run_switching(seed, count):
    """Both polarizations switch among all ten modes on their own frames, coupling 0.02 in level units."""
    generator = random.Random(seed)
    frames = count // FRAME
    modes = [[generator.randrange(10) for _ in range(frames)] for _ in (0, 1)]
    plan = [[modes[x][n // FRAME] for n in range(count)] for x in (0, 1)]
    levels = [[random_level(generator, mode) for mode in plan[x]] for x in (0, 1)]
    noise = [[complex(generator.gauss(0, 2.0), generator.gauss(0, 2.0)) for _ in range(count)] for _ in (0, 1)]
    words, coupled = ([], []), ([], [])
    for x in (0, 1):
        for n in range(count):
            h = HALF_SPACING[plan[x][n]]
            value = levels[x][n] * h + noise[x][n] + (0.02 * cmath.exp(0.5j) * levels[1 - x][n - 1] * h if n else 0)
            i = max(-2048, min(2047, round(value.real)))
            q = max(-2048, min(2047, round(value.imag)))
            coupled[x].append(complex(i, q) - levels[x][n] * h - noise[x][n])
            words[x].append(make_word(i, q, sof=n % FRAME == 0, seq=n // FRAME, mode=plan[x][n]))
    outputs = run_pair(words, (Canceller(), Canceller()))
    ratios = []
    for x in (0, 1):
        tail = range(count - 2000, count)
        residual = sum(abs(complex(*outputs[x][n]) - levels[x][n] * HALF_SPACING[plan[x][n]] - noise[x][n]) ** 2
                       for n in tail)
        ratios.append(residual / sum(abs(coupled[x][n]) ** 2 for n in tail))
    return ratios


def test_step_window_keeps_the_largest_partner_mode_for_ntaps_symbols():
    window = ModeWindow(8)
    window.push(0)
    assert window.correction(0) == 0
    for _ in range(8):
        window.push(9)
    for _ in range(7):
        window.push(0)
        assert window.correction(0) == POWER_SHIFT[9] - POWER_SHIFT[0]
    window.push(0)
    assert window.correction(0) == 0
    assert window.correction(5) == POWER_SHIFT[0] - POWER_SHIFT[5]


def test_step_window_starts_again_at_formation(monkeypatch):
    # V switches to 4096-QAM and then to QPSK, and the pair breaks 3 symbols after the
    # second switch. Without a restart the window would still hold 4096-QAM when the
    # pair forms again in 16-QAM.
    frame = 64
    modes = {9: 9, 10: 0}
    count = 30 * frame
    h_symbols = frame_symbols(0, count, frame)
    v_symbols = frame_symbols(0, count, frame, lambda number: modes.get(number, 1))
    gap = (10 * frame + 19, 20 * frame)
    rx = [schedule(h_symbols, 300), schedule(v_symbols, 300, [gap]), [], []]

    corrections = []
    original = ModeWindow.correction

    def logged(window, receiver_mode):
        value = original(window, receiver_mode)
        corrections.append((window, value))
        return value

    monkeypatch.setattr(ModeWindow, "correction", logged)
    top = XpicTop()
    plan = top.run_traffic(rx)
    assert [action for action in plan.actions[0] if action[0] != "read"] == [
        ("form",), ("break", "absent", 0), ("form",)]

    h_paired = [index for index, paired, _ in top.trace[0] if paired]
    h_corrections = [value for window, value in corrections if window is top.windows[1]]
    assert len(h_corrections) == len(h_paired)
    after = [value for index, value in zip(h_paired, h_corrections) if index >= 20 * frame]
    assert after[:8] == [0] * 8


@pytest.mark.parametrize("own, partner", [(0, 5), (5, 0), (1, 7), (7, 1), (1, 9), (4, 8)])
def test_small_coupling_cancelled_in_steady_pairs(own, partner):
    generator = random.Random(own * 10 + partner)
    count = 4000
    plan = ([own] * count, [partner] * count)
    levels = [[random_level(generator, mode) for mode in plan[x]] for x in (0, 1)]
    words = []
    for x in (0, 1):
        h = HALF_SPACING[plan[x][0]]
        stream = []
        for n in range(count):
            value = levels[x][n] * h + (0.02 * cmath.exp(0.5j) * levels[1 - x][n - 1] * h if n else 0)
            value += complex(generator.gauss(0, 2.0), generator.gauss(0, 2.0))
            stream.append(make_word(round(value.real), round(value.imag), sof=n % FRAME == 0, seq=n // FRAME,
                                    mode=plan[x][n]))
        words.append(stream)
    outputs = run_pair(words, (Canceller(), Canceller()))
    for x in (0, 1):
        h = HALF_SPACING[plan[x][0]]
        tail = range(count - 1000, count)
        residual = sum(abs(complex(*outputs[x][n]) - complex(to_signed(words[x][n] >> 12, 12), to_signed(words[x][n], 12))
                           + 0.02 * cmath.exp(0.5j) * levels[1 - x][n - 1] * h) ** 2 for n in tail)
        assert residual / sum(abs(0.02 * levels[1 - x][n - 1] * h) ** 2 for n in tail) < 0.5, x


@pytest.mark.parametrize("seed", range(4))
def test_small_coupling_cancelled_with_independent_switching(seed):
    assert max(run_switching(seed, 94 * FRAME)) < 0.5
