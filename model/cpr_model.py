from collections import deque
from dataclasses import dataclass, field


# SIZE
ESTIMATOR_LANES = 1
LANE_POSITION = {1: (0,), 2: (0, 2), 3: (0, 1, 2)}
WINDOW_WORDS = 256
FIR_TAPS = 33
FIR_COEFFICIENTS = 9                    # c0, then one per pair of taps on each side
FIR_REACH = (FIR_TAPS - 1) // 2         # cycles on each side of the filtered one

# LATENCY
# Only LOOP_LATENCY changes the numbers. The others are kept here so that the
# package check and the case table read them from one place.
BROADCAST_LATENCY = 1
FREQ_LATENCY = 10
LOOP_LATENCY = 32
STAGE1_DELAY = 43
ML_LATENCY = 20
OUTPUT_LATENCY_BASE = 77

# The step of a cycle rests on a full window once WINDOW_WORDS + LOOP_LATENCY
# cycles have been accepted, and the FIR reads cycle sums back to FIR_REACH
# cycles before the one it filters. At a = 0 the loop has settled from this
# cycle on. A larger a goes on improving the step for a few times 2^a words.
SETTLE_CYCLES = WINDOW_WORDS + LOOP_LATENCY + FIR_REACH

# CORDIC micro-rotation angles, 65536 units for 2 pi
CORDIC_ANGLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# SLICER thresholds, 8 K times 10, 20, 30 (64-QAM) and 22 (16-QAM)
SLICE_THRESHOLD = (132, 263, 395)
SLICE_THRESHOLD_16QAM = 290

# AMPLITUDE weights, round(256 * ((index + 0.5) / 32) ^ (exponent / 2)), half to even
AMPLITUDE_WEIGHT = (
    (256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256,
     256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256, 256),
    (32, 55, 72, 85, 96, 106, 115, 124, 132, 139, 147, 153, 160, 166, 172, 178,
     184, 189, 195, 200, 205, 210, 215, 219, 224, 229, 233, 237, 242, 246, 250, 254),
    (4, 12, 20, 28, 36, 44, 52, 60, 68, 76, 84, 92, 100, 108, 116, 124,
     132, 140, 148, 156, 164, 172, 180, 188, 196, 204, 212, 220, 228, 236, 244, 252),
    (0, 3, 6, 9, 14, 18, 23, 29, 35, 41, 48, 55, 62, 70, 78, 86,
     95, 104, 113, 122, 131, 141, 151, 161, 172, 182, 193, 204, 215, 227, 238, 250),
    (0, 1, 2, 3, 5, 8, 11, 14, 18, 23, 28, 33, 39, 46, 53, 60,
     68, 77, 86, 95, 105, 116, 127, 138, 150, 163, 176, 189, 203, 218, 233, 248),
    (0, 0, 0, 1, 2, 3, 5, 7, 9, 12, 16, 20, 24, 30, 35, 42,
     49, 57, 65, 74, 84, 95, 106, 118, 131, 145, 160, 175, 192, 209, 227, 246),
    (0, 0, 0, 0, 1, 1, 2, 3, 5, 7, 9, 12, 15, 19, 24, 29,
     35, 42, 49, 58, 67, 78, 89, 101, 115, 130, 145, 162, 181, 201, 222, 244),
    (0, 0, 0, 0, 0, 1, 1, 2, 2, 4, 5, 7, 10, 12, 16, 20,
     25, 31, 38, 45, 54, 64, 75, 87, 101, 116, 132, 151, 171, 193, 216, 242),
    (0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 3, 4, 6, 8, 11, 14,
     18, 23, 29, 35, 43, 52, 63, 74, 88, 103, 120, 140, 161, 185, 211, 240),
)


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    format: int = 1                     # 0 for 16-QAM, 1 for 64-QAM
    freq_exponent: int = 8
    lane_exponent: int = 4
    taps: tuple = (64,) * FIR_COEFFICIENTS
    block_cycles: int = 8               # W as written, clamped where used
    hold: int = 0
    average_exponent: int = 14          # a, CONTROL[11:8]


def freq_exponent_in_force(config):
    return min(config.freq_exponent & 15, 8)


def lane_exponent_in_force(config):
    return min(config.lane_exponent & 7, 4)


def average_exponent_in_force(config):
    return config.average_exponent & 15


def block_cycles_in_force(config, lanes=ESTIMATOR_LANES):
    return max(1, min(config.block_cycles & 63, 32 // lanes))


def config_schedule(config, changes, cycles):
    """Configuration of every cycle; a change holds from its cycle on."""
    schedule = [config] * cycles
    for start, changed in sorted(changes, key=lambda change: change[0]):
        for cycle in range(max(start, 0), cycles):
            schedule[cycle] = changed
    return schedule


# ARITHMETIC

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fold(value):
    return sext(value, 8)


class WidthError(ArithmeticError):
    pass


def signed(value, bits):
    """Raise where the hardware register of this width would wrap."""
    limit = 1 << (bits - 1)
    if value >= limit or value < -limit:
        raise WidthError("%d does not fit %d bits" % (value, bits))
    return value


def rotate(vi, vq, phase, gain_shift, iterations=8):
    xi = vi << gain_shift
    xq = vq << gain_shift
    quadrant = (phase >> 8) & 3
    if quadrant == 1:
        xi, xq = -xq, xi
    elif quadrant == 2:
        xi, xq = -xi, -xq
    elif quadrant == 3:
        xi, xq = xq, -xi
    z = (phase & 255) << 6
    for i in range(iterations):
        if z >= 0:
            xi, xq, z = xi - (xq >> i), xq + (xi >> i), z - CORDIC_ANGLE[i]
        else:
            xi, xq, z = xi + (xq >> i), xq - (xi >> i), z + CORDIC_ANGLE[i]
    return xi, xq


def vector(hi, hq, iterations):
    if hi < 0:
        xi, xq, z = -hi, -hq, 32768
    else:
        xi, xq, z = hi, hq, 0
    for i in range(iterations):
        if xq < 0:
            xi, xq, z = xi - (xq >> i), xq + (xi >> i), z - CORDIC_ANGLE[i]
        else:
            xi, xq, z = xi + (xq >> i), xq - (xi >> i), z + CORDIC_ANGLE[i]
    return z & 0xFFFF


def weight_index(symbol):
    return min(31, (symbol[0] * symbol[0] + symbol[1] * symbol[1]) >> 6)


def slice_axis(y, qam64):
    if qam64:
        low, middle, high = SLICE_THRESHOLD
        if y < 0:
            return -7 if y < -high else -5 if y < -middle else -3 if y < -low else -1
        return 1 if y < low else 3 if y < middle else 5 if y < high else 7
    if y < 0:
        return -3 if y < -SLICE_THRESHOLD_16QAM else -1
    return 1 if y < SLICE_THRESHOLD_16QAM else 3


def clamp_output(value):
    return max(-127, min(127, (value + 2) >> 2))


# FREQUENCY LANE

def frequency_product(word, exponent):
    x0, x1 = word[0], word[1]
    di = signed(x1[0] * x0[0] + x1[1] * x0[1], 15)
    dq = signed(x1[1] * x0[0] - x1[0] * x0[1], 15)

    si = signed((signed(di * di - dq * dq, 28) + 2048) >> 12, 16)
    sq = signed((signed(2 * di * dq, 28) + 2048) >> 12, 16)
    fi = signed((signed(si * si - sq * sq, 32) + 2048) >> 12, 18)
    fq = signed((signed(2 * si * sq, 32) + 2048) >> 12, 18)

    row = AMPLITUDE_WEIGHT[exponent]
    weight = (row[weight_index(x1)] * row[weight_index(x0)]) >> 8
    return signed((fi * weight + 128) >> 8, 18), signed((fq * weight + 128) >> 8, 18)


def frequency_products(words, valid, schedule):
    products = []
    for cycle, word in enumerate(words):
        if valid[cycle]:
            products.append(frequency_product(word, freq_exponent_in_force(schedule[cycle])))
        else:
            products.append((0, 0))
    return products


# ESTIMATOR LANE

def lane_sample(symbol, ramp10, exponent):
    xi, xq = symbol
    si = signed(xi * xi - xq * xq, 15)
    sq = signed(2 * xi * xq, 15)
    fi = signed(signed(sq * sq - si * si, 28) >> 12, 16)
    fq = signed(signed(-2 * si * sq, 28) >> 12, 16)

    weight = AMPLITUDE_WEIGHT[exponent][weight_index(symbol)]
    fi = signed((fi * weight) >> 8, 16)
    fq = signed((fq * weight) >> 8, 16)
    gi, gq = rotate(fi, fq, wrap(-4 * ramp10, 10), 0, 8)
    return signed(gi, 18), signed(gq, 18)


def cycle_sum(symbols, ramp, step, positions, exponent):
    total_i = 0
    total_q = 0
    for position in positions:
        gi, gq = lane_sample(symbols[position], ramp_phase10(ramp, step, position), exponent)
        total_i += gi
        total_q += gq
    return signed(total_i, 20), signed(total_q, 20)


def filtered_residual(sums, cycle, taps):
    """Residual of one cycle from the cycle sums around it; sums outside the list count as zero."""
    def sum_at(index):
        return sums[index] if 0 <= index < len(sums) else (0, 0)

    centre = sum_at(cycle)
    hi = (taps[0] & 255) * centre[0]
    hq = (taps[0] & 255) * centre[1]

    # PAIRED TAPS
    for k in range(1, FIR_COEFFICIENTS):
        pair_i = 0
        pair_q = 0
        for index in (cycle + 2 * k - 1, cycle + 2 * k, cycle - 2 * k + 1, cycle - 2 * k):
            pair_i += sum_at(index)[0]
            pair_q += sum_at(index)[1]
        hi += (taps[k] & 255) * pair_i
        hq += (taps[k] & 255) * pair_q
    hi = signed(signed(hi, 31) >> 12, 19)
    hq = signed(signed(hq, 31) >> 12, 19)
    theta = wrap((vector(hi, hq, 12) + 8) >> 4, 12)
    return sext(theta, 12) >> 4


def ramp_phase10(ramp, step, position):
    return wrap(ramp + position * step, 16) >> 6


# PARTITION

@dataclass
class TributaryRun:
    lanes: int
    block_cycles: int
    accepted: list = field(default_factory=list)      # cycle of every accepted word
    out: list = field(default_factory=list)           # four (I, Q) per accepted word
    freq: list = field(default_factory=list)          # (freq_i, freq_q) per accepted word
    phase1: list = field(default_factory=list)        # four stage-1 phases per accepted word
    phase2: list = field(default_factory=list)        # stage-2 phase per accepted word
    sums: list = field(default_factory=list)          # cycle sum a(n) per cycle
    residual: list = field(default_factory=list)      # res(n) per cycle, None if not accepted
    reference: list = field(default_factory=list)     # u(n), the unwrap reference after every cycle


def run_tributary(words, valid, ramp, step, config, lanes=ESTIMATOR_LANES, changes=()):
    cycles = len(words)
    positions = LANE_POSITION[lanes]
    schedule = config_schedule(config, changes, cycles)
    block_cycles = block_cycles_in_force(config, lanes)
    run = TributaryRun(lanes=lanes, block_cycles=block_cycles)

    # CYCLE SUMS
    sums = [(0, 0)] * cycles
    for cycle in range(cycles):
        if valid[cycle]:
            sums[cycle] = cycle_sum(words[cycle], ramp[cycle], step[cycle], positions,
                                    lane_exponent_in_force(schedule[cycle]))
    run.sums = sums

    # FIR, ARCTANGENT AND UNWRAP
    # A residual depends on the sums of the 16 cycles on each side. After a
    # change of the taps or the lane exponent the residuals take those 33
    # cycles to settle, but the unwrap may have moved by a quarter turn
    # meanwhile and keeps it, so the phase need not match a run that started
    # with the new values.
    reference = 0
    for cycle in range(cycles):
        residual = None
        if valid[cycle]:
            residual = filtered_residual(sums, cycle, schedule[cycle].taps)
            reference = wrap(reference + fold(residual - reference), 10)
        run.residual.append(residual)
        run.reference.append(reference)

    # STAGE-1 PHASE
    phase1 = {}
    for cycle in range(cycles):
        if not valid[cycle]:
            continue
        start = run.reference[cycle]
        difference = 0
        if cycle + 1 < cycles and valid[cycle + 1]:
            difference = sext(run.reference[cycle + 1] - start, 10)
        phases = []
        for position in range(4):
            residual = wrap(start + ((difference * position) >> 2), 10)
            phases.append(wrap(ramp_phase10(ramp[cycle], step[cycle], position) + residual, 10))
        phase1[cycle] = phases

    # ML STAGE
    first_cycle = next((cycle for cycle in range(cycles) if valid[cycle]), 0)
    block_sums = {}
    for cycle, phases in phase1.items():
        block = (cycle - first_cycle) // block_cycles
        qam64 = schedule[cycle].format & 1
        total = block_sums.setdefault(block, [0, 0])
        for position in positions:
            symbol = words[cycle][position]
            yi, yq = rotate(symbol[0], symbol[1], wrap(-phases[position], 10), 3, 8)
            signed(yi, 12)
            signed(yq, 12)
            ci = slice_axis(yi, qam64)
            cq = slice_axis(yq, qam64)
            total[0] = signed(total[0] + signed(yi * ci + yq * cq, 17), 22)
            total[1] = signed(total[1] + signed(yq * ci - yi * cq, 17), 22)
    block_phase = {block: wrap((vector(total[0], total[1], 12) + 32) >> 6, 10)
                   for block, total in block_sums.items()}

    # OUTPUT ROTATOR
    for cycle, phases in phase1.items():
        phase2 = block_phase[(cycle - first_cycle) // block_cycles]
        word = []
        for position in range(4):
            symbol = words[cycle][position]
            oi, oq = rotate(symbol[0], symbol[1], wrap(-(phases[position] + phase2), 10), 3, 8)
            word.append((clamp_output(oi), clamp_output(oq)))
        run.accepted.append(cycle)
        run.out.append(tuple(word))
        run.phase1.append(tuple(phases))
        run.phase2.append(phase2)
        run.freq.append(frequency_product(words[cycle], freq_exponent_in_force(schedule[cycle])))
    return run


# FREQUENCY LOOP

@dataclass
class FrequencyEstimate:
    window: list              # window sum V after every cycle, None before the first accepted word
    average: list             # average Y after every cycle, likewise
    step: list                # step computed from Y after every cycle, likewise


def frequency_estimate(products, valid, schedule):
    """Window sum, its average and the step that the average gives, cycle by cycle."""
    cycles = len(products)
    estimate = FrequencyEstimate(window=[None] * cycles, average=[None] * cycles,
                                 step=[None] * cycles)
    window = deque()
    sum_i = 0
    sum_q = 0
    average = None
    step = None
    for cycle in range(cycles):
        if valid[cycle]:
            window.append(products[cycle])
            sum_i += products[cycle][0]
            sum_q += products[cycle][1]
            if len(window) > WINDOW_WORDS:
                oldest = window.popleft()
                sum_i -= oldest[0]
                sum_q -= oldest[1]
            signed(sum_i, 28)
            signed(sum_q, 28)

            # AVERAGE
            if average is None:
                average = (sum_i << 16, sum_q << 16)
            else:
                exponent = average_exponent_in_force(schedule[cycle])
                average = (average[0] + (((sum_i << 16) - average[0]) >> exponent),
                           average[1] + (((sum_q << 16) - average[1]) >> exponent))
            signed(average[0], 44)
            signed(average[1], 44)
            step = sext(vector(average[0] >> 16, average[1] >> 16, 14), 16) >> 2
        if average is not None:
            estimate.window[cycle] = (sum_i, sum_q)
            estimate.average[cycle] = average
            estimate.step[cycle] = step
    return estimate


def frequency_loop(products, valid, schedule):
    """Step in force and ramp value of every cycle, from the combined products."""
    computed = frequency_estimate(products, valid, schedule).step
    steps = []
    ramps = []
    step = 0
    ramp = 0
    for cycle in range(len(products)):
        source = cycle - LOOP_LATENCY
        if schedule[cycle].hold & 1:
            pass
        elif source < 0 or computed[source] is None:
            step = 0
        else:
            step = computed[source]
        steps.append(step)
        ramps.append(ramp)
        if valid[cycle]:
            ramp = wrap(ramp + 4 * step, 16)
    return steps, ramps


# TOP

@dataclass
class TopRun:
    accepted: list
    out: list                 # per accepted word, four tributary words
    step: list                # step in force per cycle
    ramp: list                # ramp value per cycle
    products: list            # combined product F per cycle
    tributaries: list


def run_top(words, valid, config, lanes=ESTIMATOR_LANES, changes=()):
    """words[cycle][tributary] holds the four symbols of that tributary."""
    cycles = len(words)
    schedule = config_schedule(config, changes, cycles)
    combined = [(0, 0)] * cycles
    for tributary in range(4):
        column = [word[tributary] for word in words]
        for cycle, product in enumerate(frequency_products(column, valid, schedule)):
            combined[cycle] = (combined[cycle][0] + product[0], combined[cycle][1] + product[1])
    for product in combined:
        signed(product[0], 20)
        signed(product[1], 20)
    steps, ramps = frequency_loop(combined, valid, schedule)

    tributaries = []
    for tributary in range(4):
        column = [word[tributary] for word in words]
        tributaries.append(run_tributary(column, valid, ramps, steps, config, lanes, changes))
    out = [tuple(run.out[index] for run in tributaries)
           for index in range(len(tributaries[0].out))]
    return TopRun(accepted=tributaries[0].accepted, out=out, step=steps, ramp=ramps,
                  products=combined, tributaries=tributaries)
