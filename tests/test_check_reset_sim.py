import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLACED = Path(os.environ.get("CPR_PLACED_ODB", ROOT / "build" / "cpr_tributary" / "3_place.odb"))
TOP_NETLIST = Path(os.environ.get("CPR_TOP_NETLIST", ROOT / "build" / "cpr" / "1_synth.v"))
PARTITION_STUB = ROOT / "tests" / "cases" / "checks" / "reset" / "cpr_tributary_stub.v"


def run_check(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "check_reset_sim.py"), *map(str, arguments)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)


def cut_port(netlist, port, target):
    """Leave every pin that a port drives unconnected."""
    text, count = re.subn(rf"\.(\w+)\(\s*{port}\s*\)", r".\1(1'bz)", Path(netlist).read_text())
    assert count > 0, f"{port} drives no pin in {netlist}"
    Path(target).write_text(text)


@pytest.fixture(scope="module")
def partition_run(tmp_path_factory):
    assert PLACED.is_file(), f"{PLACED} is missing: run make place-cpr_tributary first"
    work = tmp_path_factory.mktemp("partition")
    return work, run_check("partition", "--odb", PLACED, "--work", work)


def test_placed_partition_resets(partition_run):
    work, result = partition_run

    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "RESET SIM PASS"
    for output in ["out_valid", "freq_valid", "bist_done", "bist_fail"]:
        assert f"PASS {output}: known and 0" in result.stdout


def test_partition_without_reset_fails(partition_run, tmp_path):
    work, _ = partition_run
    cut_port(work / "cpr_tributary.v", "rst_n", tmp_path / "cut.v")

    result = run_check("partition", "--netlist", tmp_path / "cut.v", "--work", tmp_path / "work")

    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "RESET SIM FAIL"
    assert "FAIL out_valid: unknown" in result.stdout


def test_top_without_trst_fails(tmp_path):
    assert TOP_NETLIST.is_file(), f"{TOP_NETLIST} is missing: run make synth-cpr first"
    cut_port(TOP_NETLIST, "trst_n", tmp_path / "cut.v")

    intact = run_check("top", "--netlist", TOP_NETLIST, "--partition-netlist", PARTITION_STUB,
                       "--work", tmp_path / "intact")
    cut = run_check("top", "--netlist", tmp_path / "cut.v", "--partition-netlist", PARTITION_STUB,
                    "--work", tmp_path / "cut")

    assert "PASS tdo: known and 0" in intact.stdout, intact.stdout + intact.stderr
    assert "PASS reg_clk_out.rate" in intact.stdout
    assert cut.returncode == 1
    assert "FAIL tdo: unknown" in cut.stdout
    assert "FAIL reg_clk_out.rate" in cut.stdout


def test_missing_netlist_fails(tmp_path):
    result = run_check("partition", "--netlist", tmp_path / "6_final.v", "--work", tmp_path)

    assert result.returncode == 1
    assert "FAIL reset_sim: cannot read the netlist" in result.stdout
