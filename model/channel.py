import math
import random
from dataclasses import dataclass


QAM16_LEVELS = (-33, -11, 11, 33)
QAM64_LEVELS = (-35, -25, -15, -5, 5, 15, 25, 35)


@dataclass(frozen=True)
class Channel:
    qam64: bool = True
    frequency_offset: float = 0.0       # cycles per symbol
    linewidth_ts: float = 1e-5          # linewidth times symbol period
    snr_db: float = 24.0                # Es/N0
    initial_phase: float = None         # radians, drawn when None
    axis_levels: tuple = None           # overrides the format's nominal levels


@dataclass
class Transmission:
    sent: list                          # nominal (I, Q) points
    received: list                      # (I, Q) after rounding and clipping
    phase: list                         # carrier phase of every symbol, radians


def levels(channel):
    if channel.axis_levels:
        return channel.axis_levels
    return QAM64_LEVELS if channel.qam64 else QAM16_LEVELS


def symbol_energy(points):
    return 2 * sum(level * level for level in points) / len(points)


def quantize(value):
    return max(-64, min(63, math.floor(value + 0.5)))


def transmit(channel, count, rng):
    points = levels(channel)
    noise = math.sqrt(symbol_energy(points) / (2 * 10 ** (channel.snr_db / 10)))
    walk = math.sqrt(2 * math.pi * channel.linewidth_ts)
    turn = 2 * math.pi * channel.frequency_offset
    phase = channel.initial_phase
    if phase is None:
        phase = rng.uniform(-math.pi, math.pi)
    sent = list(zip(rng.choices(points, k=count), rng.choices(points, k=count)))

    # Gaussian pairs are drawn here by Box-Muller, because random.gauss is
    # several times slower and the long model runs spend most of their time
    # in this loop.
    uniform = rng.random
    cos = math.cos
    sin = math.sin
    log = math.log
    sqrt = math.sqrt
    received = []
    phases = []
    spare = None
    for index, (si, sq) in enumerate(sent):
        theta = phase + turn * index
        cosine = cos(theta)
        sine = sin(theta)
        radius = noise * sqrt(-2.0 * log(1.0 - uniform()))
        angle = 2 * math.pi * uniform()
        ri = si * cosine - sq * sine + radius * cos(angle)
        rq = si * sine + sq * cosine + radius * sin(angle)
        received.append((quantize(ri), quantize(rq)))
        phases.append(theta)

        # PHASE WALK
        if spare is None:
            radius = walk * sqrt(-2.0 * log(1.0 - uniform()))
            angle = 2 * math.pi * uniform()
            phase += radius * cos(angle)
            spare = radius * sin(angle)
        else:
            phase += spare
            spare = None
    return Transmission(sent=sent, received=received, phase=phases)


def junk_word(rng):
    return tuple((rng.randint(-64, 63), rng.randint(-64, 63)) for _ in range(4))


def pack_words(symbols, valid, rng=None):
    """Four consecutive symbols to every valid cycle; other cycles get zeros or junk."""
    words = []
    index = 0
    for flag in valid:
        if flag:
            words.append(tuple(symbols[index:index + 4]))
            index += 4
        elif rng is None:
            words.append(((0, 0),) * 4)
        else:
            words.append(junk_word(rng))
    return words


def make_rng(seed):
    return random.Random(seed)
