import math
import statistics
import sys
from dataclasses import dataclass, replace
from functools import lru_cache
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import cpr_model as model
from model.channel import Channel, make_rng, pack_words, transmit

OUTPUT_GAIN = 2 * math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(8))
PHASE_UNITS = 1024 / (2 * math.pi)
STEP_UNITS = 65536

# Constant-amplitude points keep the fourth power free of modulation noise, so
# only the interpolation decides the mean error at a position without a lane.
CONSTANT_AMPLITUDE = (-33, 33)

QAM64_CONFIG = model.Config()
QAM16_CONFIG = model.Config(format=0, freq_exponent=5, block_cycles=4)


# HELPERS

def tributary_run(channel, valid, step_error, lanes, config, seed, junk=False):
    """One tributary with a fixed step, so the step error is known exactly."""
    rng = make_rng(seed)
    sent = transmit(channel, 4 * sum(valid), rng)
    words = pack_words(sent.received, valid, make_rng(seed + 1) if junk else None)
    step = round(channel.frequency_offset * STEP_UNITS) + step_error
    ramps = []
    ramp = 0
    for flag in valid:
        ramps.append(ramp)
        ramp = model.wrap(ramp + 4 * step * flag, 16)
    run = model.run_tributary(words, valid, ramps, [step] * len(valid), config, lanes)
    return run, sent


def phase_error(phase, true_phase):
    return model.fold(round(phase - true_phase * PHASE_UNITS))


def decide(value, qam64):
    spacing = 10 if qam64 else 22
    largest = 7 if qam64 else 3
    level = 2 * round((2 * value / OUTPUT_GAIN / spacing - 1) / 2) + 1
    return max(-largest, min(largest, level)) * spacing // 2


def symbol_errors(out, sent, qam64, skip, chunk=64):
    """Each chunk takes its best quadrant, as a differential decoder would."""
    errors = 0
    for start in range(skip, len(out), chunk):
        best = None
        for turns in range(4):
            count = 0
            for index in range(start, min(start + chunk, len(out))):
                decision = (decide(out[index][0], qam64), decide(out[index][1], qam64))
                point = sent[index]
                for _ in range(turns):
                    point = (-point[1], point[0])
                count += decision != point
            best = count if best is None else min(best, count)
        errors += best
    return errors, len(out) - skip


def test_decision_levels():
    for qam64, levels in ((True, (-35, -25, -15, -5, 5, 15, 25, 35)), (False, (-33, -11, 11, 33))):
        for level in levels:
            oi, oq = model.rotate(level, -level, 0, 3, 8)
            assert decide(model.clamp_output(oi), qam64) == level
            assert decide(model.clamp_output(oq), qam64) == -level


# STAGE-1 PHASE WITH A STEP ERROR

# 32 units (0.0005 cycles per symbol) is the step error that the 33-cycle
# filter is meant to tolerate, and 64 units is about the largest that the
# averaged loop leaves at 64-QAM once it has settled.
@pytest.mark.parametrize("lanes", (1, 2, 3))
@pytest.mark.parametrize("step_error", (32, -32, 64, -64))
def test_stage1_phase_tracks_every_position(lanes, step_error):
    channel = Channel(qam64=False, frequency_offset=0.03, linewidth_ts=1e-5, snr_db=24.0,
                      axis_levels=CONSTANT_AMPLITUDE)
    run, sent = tributary_run(channel, [1] * 600, step_error, lanes,
                              replace(model.Config(), format=0), seed=7)
    skip = 2 * model.FIR_REACH
    stage1 = []
    total = []
    for position in range(4):
        stage1.append(statistics.mean(
            phase_error(run.phase1[index][position], sent.phase[4 * index + position])
            for index in range(skip, len(run.phase1))))
        total.append([phase_error(run.phase1[index][position] + run.phase2[index],
                                  sent.phase[4 * index + position])
                      for index in range(skip, len(run.phase1))])
    means = [statistics.mean(errors) for errors in total]
    rms = [math.sqrt(statistics.mean(error * error for error in errors)) for errors in total]
    summary = ", ".join("position %d mean %.2f RMS %.1f" % (position, means[position], rms[position])
                        for position in range(4))
    assert max(abs(mean) for mean in means) <= 2.5 and max(rms) <= 16.0, summary

    # Stage 1 may leave one common offset for the ML stage, never one per position.
    spread = max(stage1) - min(stage1)
    assert spread <= 1.0, "stage-1 mean errors %s units" % ", ".join("%.2f" % e for e in stage1)


# FREQUENCY LANE

def rounded_shift(value, shift):
    return (value + (1 << (shift - 1))) // (1 << shift)


def specified_product(x0, x1, exponent):
    """The specification's frequency lane, written with floor division."""
    di = x1[0] * x0[0] + x1[1] * x0[1]
    dq = x1[1] * x0[0] - x1[0] * x0[1]
    si = rounded_shift(di * di - dq * dq, 12)
    sq = rounded_shift(2 * di * dq, 12)
    fi = rounded_shift(si * si - sq * sq, 12)
    fq = rounded_shift(2 * si * sq, 12)
    row = model.AMPLITUDE_WEIGHT[exponent]
    weight = row[model.weight_index(x1)] * row[model.weight_index(x0)] // 256
    return rounded_shift(fi * weight, 8), rounded_shift(fq * weight, 8)


def test_frequency_product_rounds():
    rng = make_rng(17)
    for _ in range(300):
        x0 = (rng.randint(-64, 63), rng.randint(-64, 63))
        x1 = (rng.randint(-64, 63), rng.randint(-64, 63))
        for exponent in range(9):
            word = (x0, x1, (0, 0), (0, 0))
            assert model.frequency_product(word, exponent) == specified_product(x0, x1, exponent), (
                "x0 %s x1 %s exponent %d" % (x0, x1, exponent))


# PAIRED FIR TAPS

def per_tap_residual(sums, cycle, taps):
    """The FIR written tap by tap, tap m taking c[ceil(|m| / 2)]."""
    hi = 0
    hq = 0
    for offset in range(-model.FIR_REACH, model.FIR_REACH + 1):
        if 0 <= cycle + offset < len(sums):
            coefficient = taps[(abs(offset) + 1) // 2]
            hi += coefficient * sums[cycle + offset][0]
            hq += coefficient * sums[cycle + offset][1]
    theta = model.wrap((model.vector(hi >> 12, hq >> 12, 12) + 8) >> 4, 12)
    return model.sext(theta, 12) >> 4


def test_paired_taps_match_the_tap_by_tap_filter():
    rng = make_rng(23)
    cycles = 80
    for _ in range(20):
        taps = tuple(rng.randint(0, 255) for _ in range(model.FIR_COEFFICIENTS))
        sums = [(rng.randint(-60000, 60000), rng.randint(-60000, 60000)) for _ in range(cycles)]
        for cycle in range(cycles):
            assert model.filtered_residual(sums, cycle, taps) == per_tap_residual(sums, cycle, taps), (
                "cycle %d taps %s" % (cycle, taps))


def impulse(offset):
    sums = [(0, 0)] * model.FIR_TAPS
    sums[model.FIR_REACH + offset] = (0, 40000)
    return sums


def test_each_coefficient_serves_two_taps_a_side():
    assert 2 * (model.FIR_COEFFICIENTS - 1) == model.FIR_REACH
    centre_taps = [255] + [0] * (model.FIR_COEFFICIENTS - 1)
    expected = model.filtered_residual(impulse(0), model.FIR_REACH, centre_taps)
    for k in range(1, model.FIR_COEFFICIENTS):
        taps = [0] * model.FIR_COEFFICIENTS
        taps[k] = 255
        for offset in range(-model.FIR_REACH, model.FIR_REACH + 1):
            residual = model.filtered_residual(impulse(offset), model.FIR_REACH, taps)
            paired = offset in (-2 * k, -2 * k + 1, 2 * k - 1, 2 * k)
            assert (residual == expected) == paired, "c%d at offset %d" % (k, offset)


# FREQUENCY LOOP

def estimate(products, valid, exponent):
    schedule = [model.Config(average_exponent=exponent)] * len(products)
    return model.frequency_estimate(products, valid, schedule)


def test_average_update_by_hand():
    products = [(1, -1)] * 3
    assert estimate(products, [1, 1, 1], 1).average == [
        (65536, -65536), (98304, -98304), (147456, -147456)]

    # The shift floors, so a negative difference moves one unit further.
    assert estimate(products, [1, 1, 1], 15).average == [
        (65536, -65536), (65538, -65538), (65541, -65542)]


def test_average_counts_accepted_words_only():
    valid = [0, 1, 0, 0, 1, 1, 0]
    products = [(1, -1) if flag else (1000, 1000) for flag in valid]
    result = estimate(products, valid, 1)
    assert result.average == [None, (65536, -65536), (65536, -65536), (65536, -65536),
                              (98304, -98304), (147456, -147456), (147456, -147456)]
    assert result.window == [None, (1, -1), (1, -1), (1, -1), (2, -2), (3, -3), (3, -3)]


def test_zero_exponent_follows_the_window():
    rng = make_rng(19)
    cycles = 700
    valid = [int(rng.random() < 0.8) for _ in range(cycles)]
    products = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) if flag else (0, 0)
                for flag in valid]
    result = estimate(products, valid, 0)
    for cycle in range(cycles):
        window = result.window[cycle]
        if window is None:
            continue
        assert result.average[cycle] == (window[0] << 16, window[1] << 16)
        assert result.step[cycle] == model.sext(model.vector(window[0], window[1], 14), 16) >> 2


def test_step_waits_for_the_loop_latency():
    cycles = 200
    first = 5
    valid = [0] * first + [1] * (cycles - first)
    products = [(0, 0)] * first + [(300, 200)] * (cycles - first)
    schedule = [model.Config()] * cycles
    steps, ramps = model.frequency_loop(products, valid, schedule)
    computed = model.frequency_estimate(products, valid, schedule).step
    latency = model.LOOP_LATENCY
    assert steps[:first + latency] == [0] * (first + latency)
    assert steps[first + latency:] == computed[first:cycles - latency]
    assert steps[first + latency] != 0
    assert ramps[:first + latency + 1] == [0] * (first + latency + 1)


def test_hold_keeps_the_step_and_not_the_ramp():
    channel = Channel(qam64=False, frequency_offset=0.03, linewidth_ts=1e-5, snr_db=20.0)
    cycles = 700
    rng = make_rng(5)
    valid = [1] * cycles
    config = QAM16_CONFIG
    column = pack_words(transmit(channel, 4 * cycles, rng).received, valid)
    products = model.frequency_products(column, valid, [config] * cycles)
    schedule = model.config_schedule(config, ((400, replace(config, hold=1)),), cycles)
    steps, ramps = model.frequency_loop(products, valid, schedule)
    assert steps[400:] == [steps[399]] * (cycles - 400)
    assert len(set(steps[300:400])) > 1
    for cycle in range(400, cycles - 1):
        assert ramps[cycle + 1] == model.wrap(ramps[cycle] + 4 * steps[399], 16)


# LONG RUNS

# The average has a time constant of 2^14 accepted words at the default a.
# These runs last three time constants and are measured over the last one.
# The top's loop runs bit-exact on four tributaries. Decisions come from
# tributary 0 alone, run as if its partition had been reset a little before
# the measured stretch, with the ramp and step that the top gives it.
LONG_RUN_CYCLES = 3 << 14
SETTLED_CYCLE = 2 << 14
STRETCH_MARGIN = 2 * model.FIR_REACH
REPORT_INTERVAL = 1 << 13

# The 33-cycle stage-1 filter tolerates a step error of about 0.0005 cycles
# per symbol, and the averaged step must stay inside it once settled.
STEP_TOLERANCE = 0.0005

# At 1e-2 the bit error rate stays under the 1.9e-2 limit that Table I of the
# reference uses, because most symbol errors cost one bit.
QAM64_LIMIT = 1e-2
QAM16_LIMIT = 1e-3

LONG_RUNS = (
    (True, 0.01, 31),
    (True, 0.05, 32),
    (True, -0.08, 33),
    (False, -0.08, 34),
)


# The lane count acts only on the decisions, so runs at other lane counts
# reuse the loop of the same channel and seed.
LANE_RUNS = (
    (True, 0.01, 31, 1),
    (True, 0.01, 31, 3),
)


@dataclass
class LoopRun:
    columns: list             # (words, sent points) of every tributary
    steps: list
    ramps: list
    step_error: list          # step in force minus the offset, every cycle
    window_error: list        # error of the step from the window alone (a = 0), full windows only


@dataclass
class LongRun:
    step_error: list
    window_error: list
    errors: int
    symbols: int


def long_run_config(qam64):
    return QAM64_CONFIG if qam64 else QAM16_CONFIG


@lru_cache(maxsize=None)
def loop_run(qam64, offset, seed):
    cycles = LONG_RUN_CYCLES
    config = long_run_config(qam64)
    channel = Channel(qam64=qam64, frequency_offset=offset, linewidth_ts=1e-5,
                      snr_db=24.0 if qam64 else 20.0)
    rng = make_rng(seed)
    valid = [1] * cycles
    schedule = [config] * cycles
    combined = [(0, 0)] * cycles
    columns = []
    for tributary in range(4):
        sent = transmit(channel, 4 * cycles, rng)
        column = pack_words(sent.received, valid)
        columns.append((column, sent.sent))
        for cycle, product in enumerate(model.frequency_products(column, valid, schedule)):
            combined[cycle] = (combined[cycle][0] + product[0], combined[cycle][1] + product[1])
    steps, ramps = model.frequency_loop(combined, valid, schedule)
    window = model.frequency_estimate(combined, valid,
                                      [replace(config, average_exponent=0)] * cycles)
    return LoopRun(columns=columns, steps=steps, ramps=ramps,
                   step_error=[step / STEP_UNITS - offset for step in steps],
                   window_error=[step / STEP_UNITS - offset
                                 for step in window.step[model.WINDOW_WORDS:]])


@lru_cache(maxsize=None)
def long_run(qam64, offset, seed, lanes=model.ESTIMATOR_LANES):
    loop = loop_run(qam64, offset, seed)
    start = SETTLED_CYCLE - STRETCH_MARGIN
    column, points = loop.columns[0]
    valid = [1] * (LONG_RUN_CYCLES - start)
    run = model.run_tributary(column[start:], valid, loop.ramps[start:], loop.steps[start:],
                              long_run_config(qam64), lanes)
    out = [symbol for word in run.out for symbol in word]
    errors, symbols = symbol_errors(out, points[4 * start:], qam64, skip=4 * STRETCH_MARGIN)
    return LongRun(step_error=loop.step_error, window_error=loop.window_error,
                   errors=errors, symbols=symbols)


def long_run_id(case):
    return "%s_%+.2f" % ("qam64" if case[0] else "qam16", case[1])


@pytest.mark.parametrize("case", LONG_RUNS, ids=long_run_id)
def test_step_error_settles(case):
    errors = long_run(*case).step_error
    history = ", ".join("%d: %+.5f" % (cycle, errors[cycle])
                        for cycle in range(REPORT_INTERVAL, LONG_RUN_CYCLES, REPORT_INTERVAL))
    settled = errors[SETTLED_CYCLE:]
    rms = math.sqrt(statistics.mean(error * error for error in settled))
    largest = max(abs(error) for error in settled)
    assert largest <= STEP_TOLERANCE, "settled step error RMS %.5f largest %.5f (%s)" % (
        rms, largest, history)


@pytest.mark.parametrize("case", LONG_RUNS, ids=long_run_id)
def test_symbol_error_rate_once_settled(case):
    run = long_run(*case)
    rate = run.errors / run.symbols
    limit = QAM64_LIMIT if case[0] else QAM16_LIMIT
    assert rate <= limit, "symbol error rate %.4f (%d of %d)" % (rate, run.errors, run.symbols)


def lane_run_id(case):
    return "%s_lanes%d" % (long_run_id(case), case[3])


@pytest.mark.parametrize("case", LANE_RUNS, ids=lane_run_id)
def test_symbol_error_rate_at_other_lane_counts(case):
    run = long_run(*case)
    rate = run.errors / run.symbols
    assert rate <= QAM64_LIMIT, "symbol error rate %.4f (%d of %d)" % (rate, run.errors,
                                                                       run.symbols)


# Section II.B of the reference gives a 95% range of 0.002 (16-QAM) and 0.003
# (64-QAM) for 10,000 products. The window holds 1,024, so the range widens by
# the square root of the ratio.
WINDOW_SCALE = math.sqrt(10000 / (4 * model.WINDOW_WORDS))


def percentile95(values):
    ordered = sorted(values)
    return ordered[int(0.95 * len(ordered))]


@pytest.mark.parametrize("qam64, reference_range", ((True, 0.003), (False, 0.002)))
def test_window_estimate_matches_the_reference(qam64, reference_range):
    errors = []
    for case in LONG_RUNS:
        if case[0] == qam64:
            errors += [abs(error) for error in long_run(*case).window_error]
    within = percentile95(errors)
    assert within <= reference_range * WINDOW_SCALE, "95%% of window errors within %.5f" % within


# SYMBOL ERRORS WITH A FIXED STEP

# The same decisions without the frequency loop, at the exact step and at the
# step error that stage 1 is meant to tolerate.
TOLERANCE_UNITS = round(STEP_TOLERANCE * STEP_UNITS)
FIXED_STEP_CASES = [(True, 24.0, QAM64_CONFIG, QAM64_LIMIT, error)
                    for error in (0, TOLERANCE_UNITS, -TOLERANCE_UNITS)]
FIXED_STEP_CASES += [(False, 20.0, QAM16_CONFIG, QAM16_LIMIT, error)
                     for error in (0, TOLERANCE_UNITS, -TOLERANCE_UNITS)]


def fixed_step_id(case):
    return "%s_error%+d" % ("qam64" if case[0] else "qam16", case[4])


@pytest.mark.parametrize("case", FIXED_STEP_CASES, ids=fixed_step_id)
def test_symbol_error_rate_with_fixed_step(case):
    qam64, snr_db, config, limit, step_error = case
    channel = Channel(qam64=qam64, frequency_offset=0.02, linewidth_ts=1e-5, snr_db=snr_db)
    errors = 0
    symbols = 0
    for seed in (21, 22, 23):
        run, sent = tributary_run(channel, [1] * 1200, step_error, model.ESTIMATOR_LANES, config,
                                  seed)
        out = [symbol for word in run.out for symbol in word]
        counts = symbol_errors(out, sent.sent, qam64, skip=4 * 2 * model.FIR_REACH)
        errors += counts[0]
        symbols += counts[1]
    rate = errors / symbols
    assert rate <= limit, "symbol error rate %.4f (%d of %d)" % (rate, errors, symbols)


# INVALID WORDS AROUND A GAP

def gap_pattern(rng, cycles):
    valid = []
    while len(valid) < cycles:
        valid += [1] * rng.randint(3, 20)
        valid += [0] * rng.randint(1, 12)
    return valid[:cycles]


@pytest.mark.parametrize("lanes", (1, 2, 3))
def test_invalid_words_leave_the_reference(lanes):
    channel = Channel(qam64=False, frequency_offset=0.02, linewidth_ts=1e-5, snr_db=26.0,
                      axis_levels=CONSTANT_AMPLITUDE)
    config = replace(model.Config(), format=0)
    valid = gap_pattern(make_rng(3), 1500)
    run, sent = tributary_run(channel, valid, 32, lanes, config, seed=3, junk=True)
    clean, _ = tributary_run(channel, valid, 32, lanes, config, seed=3)

    assert run.out == clean.out, "the content of invalid words reached the output"
    last = 0
    for cycle, flag in enumerate(valid):
        if flag:
            last = run.reference[cycle]
        else:
            assert run.sums[cycle] == (0, 0), "invalid word in cycle %d entered the FIR" % cycle
            assert run.reference[cycle] == last, "invalid word in cycle %d moved the reference" % cycle

    # The stage-1 phase keeps its quadrant against the true phase across every gap.
    quadrants = set()
    for index in range(len(run.accepted)):
        error = model.sext(round(run.phase1[index][0] - sent.phase[4 * index] * PHASE_UNITS), 10)
        quadrants.add(round(error / 256) % 4)
    assert len(quadrants) == 1, "stage-1 phase changed quadrant"


# FORMAT CHANGE IN MID-TRAFFIC

@pytest.mark.parametrize("lanes", (1, 2, 3))
def test_format_change_settles_at_the_next_block(lanes):
    channel = Channel(qam64=False, frequency_offset=0.03, linewidth_ts=1e-5, snr_db=20.0)
    config = model.Config(block_cycles=5)
    changed = replace(config, format=0)
    valid = [1] * 400
    rng = make_rng(9)
    words = pack_words(transmit(channel, 4 * len(valid), rng).received, valid)
    step = round(channel.frequency_offset * STEP_UNITS)
    ramps = [model.wrap(4 * step * cycle, 16) for cycle in range(len(valid))]
    steps = [step] * len(valid)
    before = model.run_tributary(words, valid, ramps, steps, config, lanes)
    after = model.run_tributary(words, valid, ramps, steps, changed, lanes)
    block_cycles = before.block_cycles
    for change in (200, 203):
        mixed = model.run_tributary(words, valid, ramps, steps, config, lanes, ((change, changed),))
        first_mixed = change - change % block_cycles
        assert mixed.out[:first_mixed] == before.out[:first_mixed]
        assert mixed.out[first_mixed + block_cycles:] == after.out[first_mixed + block_cycles:]


# DATAPATH WIDTHS

def test_widths_hold_at_full_scale():
    # The largest symbol magnitude gives the largest products and lane samples.
    corners = [(-64, -64), (-64, 63), (63, -64), (63, 63)]
    for x0 in corners:
        for x1 in corners:
            for exponent in (0, 8):
                model.frequency_product((x0, x1, x0, x1), exponent)
    for corner in corners:
        for ramp10 in range(0, 1024, 8):
            for exponent in range(5):
                model.cycle_sum((corner,) * 4, ramp10 << 6, 0, model.LANE_POSITION[3], exponent)
    word = (corners[0],) * 4
    sums = [model.cycle_sum(word, 0, 0, model.LANE_POSITION[3], 0)] * model.FIR_TAPS
    model.filtered_residual(sums, model.FIR_REACH, (255,) * model.FIR_COEFFICIENTS)

    # A full window of the largest combined products, then its opposite.
    largest = (1 << 19) - 1
    products = [(largest, -largest)] * 300 + [(-largest, largest)] * 300
    for exponent in (0, 1, 15):
        estimate(products, [1] * len(products), exponent)
    with pytest.raises(model.WidthError):
        model.signed(1 << 17, 18)


# CONFIGURATION CLAMPS

@pytest.mark.parametrize("lanes, largest", ((1, 32), (2, 16), (3, 10)))
def test_block_cycles_clamp(lanes, largest):
    assert model.block_cycles_in_force(model.Config(block_cycles=0), lanes) == 1
    assert model.block_cycles_in_force(model.Config(block_cycles=largest), lanes) == largest
    assert model.block_cycles_in_force(model.Config(block_cycles=63), lanes) == largest


def test_exponent_clamps():
    assert model.freq_exponent_in_force(model.Config(freq_exponent=15)) == 8
    assert model.freq_exponent_in_force(model.Config(freq_exponent=8)) == 8
    assert model.lane_exponent_in_force(model.Config(lane_exponent=7)) == 4
    assert model.lane_exponent_in_force(model.Config(lane_exponent=3)) == 3
    assert model.average_exponent_in_force(model.Config(average_exponent=15)) == 15
    assert model.average_exponent_in_force(model.Config(average_exponent=0)) == 0


def test_defaults_match_the_register_reset():
    assert model.Config().taps == (0x40,) * model.FIR_COEFFICIENTS
    control = 0xE01
    assert model.Config().format == control & 1
    assert model.Config().hold == (control >> 1) & 1
    assert model.Config().average_exponent == (control >> 8) & 15
