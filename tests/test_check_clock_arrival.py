import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "checks" / "flat"
PLACED = Path(os.environ.get("CPR_PLACED_ODB", ROOT / "build" / "cpr_tributary" / "3_place.odb"))


def run_check(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "check_clock_arrival.py"), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)


def run_flat(work, partition_netlist):
    return run_check("flat", "--top-netlist", CASE / "cpr.v", "--top-spef", CASE / "cpr.spef",
                     "--partition-netlist", partition_netlist, "--partition-spef", CASE / "cpr_tributary.spef",
                     "--constraints", CASE / "constraints", "--work", work)


def test_balanced_hierarchy_passes(tmp_path):
    result = run_flat(tmp_path, CASE / "cpr_tributary.v")

    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS insertion.u_tributary1.fast:" in result.stdout
    assert "PASS skew.u_tributary0.link_out.slow:" in result.stdout


def test_late_partition_clock_fails(tmp_path):
    result = run_flat(tmp_path, CASE / "cpr_tributary_late_clock.v")

    assert result.returncode == 1
    assert re.search(r"^FAIL insertion\.u_tributary0\.slow: mean arrival of 4 flip-flops \+\d", result.stdout, re.M)
    assert "FAIL skew.u_tributary1.symbol_in.fast:" in result.stdout
    assert "PASS skew.u_tributary1.link_in.fast:" in result.stdout


def test_placed_partition_without_tree_fails(tmp_path):
    assert PLACED.is_file(), f"{PLACED} is missing: run make place-cpr_tributary first"

    result = run_check("partition", "--odb", PLACED, "--work", tmp_path)

    assert "NOTE insertion.slow: mean clock arrival" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 1
    for group in ["symbol_in", "symbol_out", "link_in", "link_out"]:
        assert re.search(rf"^FAIL skew\.{group}\.slow: \d+ flip-flops arrive", result.stdout, re.M)


def test_missing_views_fail(tmp_path):
    result = run_check("partition", "--odb", tmp_path / "4_cts.odb", "--work", tmp_path)

    assert result.returncode == 1
    assert "FAIL inputs:" in result.stdout
