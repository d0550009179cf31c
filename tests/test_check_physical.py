import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLACED = Path(os.environ.get("CPR_PLACED_ODB", ROOT / "build" / "cpr_tributary" / "3_place.odb"))
MAKE_CASE = ROOT / "tests" / "cases" / "checks" / "make_physical_case.py"


def openroad_python(script, *arguments):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(script), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def run_check(level, database):
    return openroad_python(ROOT / "scripts" / "check_physical.py", level, "--odb", database)


def make_case(*arguments):
    result = openroad_python(MAKE_CASE, *arguments)
    assert result.returncode == 0, result.stdout + result.stderr


def test_placed_partition_passes(tmp_path):
    # The check reads a routed partition. CI has only the global placement,
    # so the area that run 27 added after it (7.76%) is added as buffers.
    assert PLACED.is_file(), f"{PLACED} is missing: run make place-cpr_tributary first"
    make_case("grown", "--odb", PLACED, "--growth", "0.0776", "--out", tmp_path / "grown.odb")

    result = run_check("partition", tmp_path / "grown.odb")

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 0, result.stdout
    for item in ["utilization", "outline", "slvt_share", "hold_buffers"]:
        assert f"PASS {item}:" in result.stdout


def test_spoiled_partition_fails(tmp_path):
    make_case("partition", "--odb", PLACED, "--out", tmp_path / "spoiled.odb")

    result = run_check("partition", tmp_path / "spoiled.odb")

    assert "NOTE database:" in result.stdout, result.stdout + result.stderr
    assert result.returncode == 1
    for item in ["utilization", "outline", "slvt_share", "hold_buffers"]:
        assert f"FAIL {item}:" in result.stdout


def test_top_channels(tmp_path):
    make_case("top", "--channels", "6.48", "6.48", "6.48", "--out", tmp_path / "good.odb")
    make_case("top", "--channels", "6.48", "10.8", "6.48", "--out", tmp_path / "wide.odb")

    good = run_check("top", tmp_path / "good.odb")
    wide = run_check("top", tmp_path / "wide.odb")

    assert good.returncode == 0, good.stdout + good.stderr
    assert "PASS channel.u_tributary1.u_tributary2: 6.48 um" in good.stdout
    assert wide.returncode == 1, wide.stdout + wide.stderr
    assert "FAIL channel.u_tributary1.u_tributary2: 10.80 um" in wide.stdout
    assert "PASS channel.u_tributary2.u_tributary3" in wide.stdout


def test_missing_database_fails(tmp_path):
    result = run_check("top", tmp_path / "6_final.odb")

    assert result.returncode == 1
    assert "FAIL database:" in result.stdout
