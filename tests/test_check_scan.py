import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
# The trial stitch needs a placed database whose chains are still open.
PLACED = Path(os.environ.get("SCAN_CASE_ODB", ROOT / "build" / "cpr_tributary" / "3_3_place_gp.odb"))
# The top's placed database, whose chains the flow stitched after detailed placement.
TOP_PLACED = Path(os.environ.get("SCAN_TOP_ODB", ROOT / "build" / "cpr" / "3_place.odb"))


def openroad_python(script, *arguments):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(script), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)


def run_check(database, level="partition"):
    return openroad_python(ROOT / "scripts" / "check_scan.py", "--odb", database, "--level", level)


def make_case(source, target, *options):
    result = openroad_python(ROOT / "tests" / "make_scan_case.py", "--odb", source, "--out", target, *options)
    assert result.returncode == 0 and Path(target).is_file(), result.stdout + result.stderr
    return result


@pytest.fixture(scope="module")
def stitched(tmp_path_factory):
    assert PLACED.is_file(), f"{PLACED} is missing: run make ci-flow first"
    folder = tmp_path_factory.mktemp("scan")
    make_case(PLACED, folder / "stitched.odb", "--stitch")
    return folder / "stitched.odb"


def test_trial_stitch_passes(stitched):
    result = run_check(stitched)

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 0, result.stdout
    assert "SCAN CHECK PASSED" in result.stdout

    lengths = [int(length) for length in re.findall(r"^NOTE chain \d: (\d+) flops", result.stdout, re.M)]
    report = (stitched.parent / "scan_chains.rpt").read_text()
    reported = [int(length) for length in re.findall(r"^\d\s+(\d+)\s", report, re.M)]
    assert sorted(lengths) == sorted(reported) and len(lengths) == 8


def test_cut_hop_fails(stitched, tmp_path):
    make_case(stitched, tmp_path / "cut.odb", "--fault", "cut")

    result = run_check(tmp_path / "cut.odb")

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 1
    assert "FAIL scan.chain3" in result.stdout
    assert "FAIL scan.members" in result.stdout
    assert "PASS scan.chain2" in result.stdout


def test_unbalanced_chains_fail(stitched, tmp_path):
    make_case(stitched, tmp_path / "unbalanced.odb", "--fault", "unbalance")

    result = run_check(tmp_path / "unbalanced.odb")

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 1
    assert "FAIL scan.balance" in result.stdout
    assert "PASS scan.members" in result.stdout
    assert "PASS scan.count" in result.stdout


def test_synchronizer_end_fails(stitched, tmp_path):
    make_case(stitched, tmp_path / "synchronizer.odb", "--fault", "synchronizer_end")

    result = run_check(tmp_path / "synchronizer.odb")

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 1
    assert "FAIL scan.ends" in result.stdout
    assert "PASS scan.count" in result.stdout


# TOP
@pytest.fixture(scope="module")
def top_stitched():
    assert TOP_PLACED.is_file(), f"{TOP_PLACED} is missing: run make place-cpr first"
    return TOP_PLACED


def top_case(top_stitched, tmp_path, fault):
    make_case(top_stitched, tmp_path / f"{fault}.odb", "--level", "top", "--fault", fault)
    result = run_check(tmp_path / f"{fault}.odb", "top")
    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    return result


def test_top_chains_pass(top_stitched):
    result = run_check(top_stitched, "top")

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 0, result.stdout
    assert "SCAN CHECK PASSED" in result.stdout
    assert len(re.findall(r"^PASS scan\.chain\d+:", result.stdout, re.M)) == 36


def test_top_crossing_without_lockup_fails(top_stitched, tmp_path):
    result = top_case(top_stitched, tmp_path, "bypass_crossing")

    assert result.returncode == 1
    assert "FAIL scan.lockups" in result.stdout
    assert "PASS scan.members" in result.stdout


def test_top_partition_hop_without_lockup_fails(top_stitched, tmp_path):
    result = top_case(top_stitched, tmp_path, "bypass_partition_lockup")

    assert result.returncode == 1
    assert "FAIL scan.chain23" in result.stdout
    assert "PASS scan.chain22" in result.stdout


def test_top_lockup_off_channel_fails(top_stitched, tmp_path):
    result = top_case(top_stitched, tmp_path, "lockup_off_channel")

    assert result.returncode == 1
    assert re.search(r"^FAIL scan\.chain17: .*outside the channel below u_tributary1", result.stdout, re.M)


def test_top_unbalanced_chains_fail(top_stitched, tmp_path):
    result = top_case(top_stitched, tmp_path, "unbalance_top")

    assert result.returncode == 1
    assert "FAIL scan.balance" in result.stdout
    assert "PASS scan.hops" in result.stdout
