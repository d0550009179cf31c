import math
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import cpr_model as model

PACKAGE = ROOT / "rtl" / "cpr_pkg.sv"


# PACKAGE PARSING

@pytest.fixture(scope="module")
def package():
    text = PACKAGE.read_text()
    return re.sub(r"//[^\n]*", "", text)


def scalar(text, name):
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    assert match, "%s not found in the package" % name
    return int(match.group(1))


def array_body(text, name):
    match = re.search(r"localparam\s+[^;=]*\b%s\b[^=]*=\s*'?\{(.*?)\}\s*;" % name, text, re.S)
    assert match, "%s not found in the package" % name
    return match.group(1)


def numbers(body):
    return [int(value) for value in re.findall(r"(?:\d+'d)?(\d+)", body)]


def rows(body):
    return [numbers(row) for row in re.findall(r"'?\{([^{}]*)\}", body)]


# FORMULAS

def rounded_weight(exponent, index):
    """round() of the formula, with an exact tie going to the even value."""
    value = 256 * ((index + 0.5) / 32) ** (exponent / 2)
    lower = math.floor(value)
    if abs(value - lower - 0.5) < 1e-9:
        # A tie is exact when (2 * lower + 1)^2 * 64^e == 512^2 * (2 * index + 1)^e.
        if (2 * lower + 1) ** 2 * 64 ** exponent == 512 ** 2 * (2 * index + 1) ** exponent:
            return lower if lower % 2 == 0 else lower + 1
    return round(value)


def cordic_gain(iterations=8):
    return math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(iterations))


# TABLES

def test_amplitude_weight(package):
    table = rows(array_body(package, "AMPLITUDE_WEIGHT"))
    assert len(table) == 9
    for exponent, row in enumerate(table):
        assert len(row) == 32
        expected = [rounded_weight(exponent, index) for index in range(32)]
        assert row == expected, "package row %d" % exponent
        assert list(model.AMPLITUDE_WEIGHT[exponent]) == expected, "model row %d" % exponent
        assert max(row) < 512


def test_weight_ties_are_known():
    # Only two entries fall exactly halfway, and they decide the rounding rule.
    assert rounded_weight(3, 0) == 0
    assert rounded_weight(3, 12) == 62


def test_cordic_angle(package):
    angles = numbers(array_body(package, "CORDIC_ANGLE"))
    expected = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]
    assert angles == expected
    assert list(model.CORDIC_ANGLE) == expected


def test_slicer_thresholds(package):
    # Boundaries lie midway between levels (10, 20, 30 and 22) times the 8 K of the ML rotation.
    scale = 8 * cordic_gain()
    expected = [round(scale * 10), round(scale * 20), round(scale * 30)]
    found = [scalar(package, "SLICE_THRESHOLD_%d" % number) for number in (1, 2, 3)]
    assert found == expected
    assert list(model.SLICE_THRESHOLD) == expected
    assert scalar(package, "SLICE_THRESHOLD_16QAM") == round(scale * 22)
    assert model.SLICE_THRESHOLD_16QAM == round(scale * 22)


# CONSTANTS SHARED WITH THE MODEL

@pytest.mark.parametrize("name", ("ESTIMATOR_LANES", "BROADCAST_LATENCY", "FREQ_LATENCY",
                                  "LOOP_LATENCY", "STAGE1_DELAY", "ML_LATENCY",
                                  "OUTPUT_LATENCY_BASE", "FIR_TAPS", "FIR_COEFFICIENTS"))
def test_constant(package, name):
    assert scalar(package, name) == getattr(model, name)


def test_lane_positions(package):
    table = rows(array_body(package, "LANE_POSITION"))
    assert len(table) == 3
    for lanes, row in enumerate(table, start=1):
        assert tuple(row[:lanes]) == model.LANE_POSITION[lanes]
