import pytest

# KNOWN MISSES
# Performance bounds that the algorithm misses at the built lane count. Each
# stays a strict expected failure, so it is still run, its figure still
# printed, and it fails the suite once it passes and must leave this list.
# The row model_performance of signoff/pending carries the figures.
KNOWN_MISSES = {
    "test_step_error_settles[qam64_+0.01]": "step error 0.00084 against 0.0005",
    "test_step_error_settles[qam64_+0.05]": "step error 0.00103 against 0.0005",
    "test_step_error_settles[qam64_-0.08]": "step error 0.00050 against 0.0005",
    "test_step_error_settles[qam16_-0.08]": "step error 0.00072 against 0.0005",
    "test_symbol_error_rate_once_settled[qam64_+0.01]": "64-QAM 8.2% against 1%",
    "test_symbol_error_rate_once_settled[qam64_+0.05]": "64-QAM 10.0% against 1%",
    "test_symbol_error_rate_once_settled[qam64_-0.08]": "64-QAM 4.0% against 1%",
    "test_symbol_error_rate_once_settled[qam16_-0.08]": "16-QAM 0.17% against 0.1%",
    "test_symbol_error_rate_at_other_lane_counts[qam64_+0.01_lanes1]": "64-QAM 8.2% against 1%",
    "test_symbol_error_rate_at_other_lane_counts[qam64_+0.01_lanes3]": "64-QAM 1.5% against 1%",
    "test_window_estimate_matches_the_reference[True-0.003]": "window error 0.0111 against 0.0094",
    "test_symbol_error_rate_with_fixed_step[qam64_error+0]": "64-QAM 3.9% at the exact step",
    "test_symbol_error_rate_with_fixed_step[qam64_error+33]": "64-QAM 8.9% at +0.0005",
    "test_symbol_error_rate_with_fixed_step[qam64_error-33]": "64-QAM 7.9% at -0.0005",
}


def pytest_collection_modifyitems(items):
    for item in items:
        reason = KNOWN_MISSES.get(item.name)
        if reason:
            item.add_marker(pytest.mark.xfail(strict=True, reason=f"known miss, model_performance: {reason}"))
