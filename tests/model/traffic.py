import cmath

from xpic_arith import RESET_SCALE, half_spacing, levels
from xpic_model import Timing, make_word, to_signed

RX_PERIOD = Timing().rx_period


def identity(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


def frame_symbols(first, stop, frame, mode_of=None):
    """Transmitted symbols first to stop-1 as (index, word). I holds the offset in the frame, Q the frame."""
    symbols = []
    for index in range(first, stop):
        number, offset = divmod(index, frame)
        mode = mode_of(number) if mode_of else 1
        symbols.append((index, make_word(offset, number, sof=offset == 0, seq=number % 8, mode=mode)))
    return symbols


def coupled_symbols(generator, count, frame, mode, coupling=0.1 * cmath.exp(0.4j), sigma=2.0):
    """H and V symbols of one mode, each with the partner's previous symbol coupled in."""
    h = half_spacing(*RESET_SCALE[mode])
    k_levels = levels(mode)
    points = [[complex(2 * generator.randrange(k_levels) - k_levels + 1, 2 * generator.randrange(k_levels) - k_levels + 1)
               for _ in range(count)] for _ in (0, 1)]
    streams = ([], [])
    for x in (0, 1):
        for index in range(count):
            value = points[x][index] * h + complex(generator.gauss(0, sigma), generator.gauss(0, sigma))
            if index:
                value += coupling * points[1 - x][index - 1] * h
            i = max(-2048, min(2047, round(value.real)))
            q = max(-2048, min(2047, round(value.imag)))
            number, offset = divmod(index, frame)
            streams[x].append((index, make_word(i, q, sof=offset == 0, seq=number % 8, mode=mode)))
    return streams


def arrival_cycle(index, delay):
    """rx cycle of a symbol's arrival, one symbol every 3.2 cycles (35 Msym/s)."""
    return (index + delay) * 16 // 5


def every_fourth_cycle(index, delay):
    """One symbol every 4 rx cycles (28 Msym/s)."""
    return 4 * (index + delay)


def nine_in_32_cycles(index, delay):
    """A symbol at each rx cycle e at which floor(9e/32) changes (31.5 Msym/s)."""
    return -(-32 * (index + delay) // 9)


def schedule(symbols, delay, gaps=(), cycle_of=arrival_cycle):
    """rx entries (idle, word) of the symbols that arrive, delay symbols late, none in the gaps."""
    entries = []
    previous = -1
    for index, word in symbols:
        if any(start <= index < stop for start, stop in gaps):
            continue
        cycle = cycle_of(index, delay)
        entries.append((cycle - previous - 1, word))
        previous = cycle
    return entries


def paired_partners(top, plan, stream):
    """(own word, partner word) of every paired read of a stream."""
    partner = stream ^ 1
    return [(plan.accepted[stream][index], plan.accepted[partner][partner_index])
            for index, paired, partner_index in top.trace[stream] if paired]
