import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "checks" / "flat"


def run_check(work, *options, top_netlist=CASE / "cpr.v", partition_netlist=CASE / "cpr_tributary.v",
              partition_spef=CASE / "cpr_tributary.spef"):
    command = [sys.executable, str(ROOT / "scripts" / "check_flat_timing.py"),
               "--top-netlist", str(top_netlist), "--top-spef", str(CASE / "cpr.spef"),
               "--partition-netlist", str(partition_netlist), "--partition-spef", str(partition_spef),
               "--constraints", str(CASE / "constraints"), "--work", str(work), *options]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_small_hierarchy_meets_timing(tmp_path):
    result = run_check(tmp_path, "--modes", "func")

    assert result.returncode == 0, result.stdout + result.stderr
    for item in ["setup/func/slow", "hold/func/slow", "setup/func/fast", "hold/func/fast"]:
        assert f"PASS {item}: worst slack" in result.stdout
    assert "u_tributary0/" in result.stdout


def test_broken_mode_fails(tmp_path):
    result = run_check(tmp_path, "--modes", "func", "broken")

    assert result.returncode == 1
    assert "PASS setup/func/slow" in result.stdout
    assert "FAIL setup/broken/slow: worst slack -" in result.stdout
    assert "FAIL hold/broken/fast: worst slack -" in result.stdout


def test_partition_without_parasitics_fails(tmp_path):
    result = run_check(tmp_path, "--modes", "func", partition_spef=CASE / "cpr.spef")

    assert result.returncode == 1
    assert "FAIL parasitics.func/slow: 4 drivers with a load have no parasitics" in result.stdout
    assert "SPEF lines could not be read (cpr.spef line 26 instance freq_reg:CLK not found" in result.stdout


def test_drivers_without_load_pass(tmp_path):
    result = run_check(tmp_path, "--modes", "func", top_netlist=CASE / "cpr_spare.v",
                       partition_netlist=CASE / "cpr_tributary_spare.v",
                       partition_spef=CASE / "cpr_tributary_spare.spef")

    assert result.returncode == 0, result.stdout + result.stderr
    for corner in ["slow", "fast"]:
        assert f"NOTE parasitics.func/{corner}: 6 drivers without parasitics have no load" in result.stdout
        assert f"NOTE parasitics.func/{corner}: 2 SPEF lines on 2 partition pins that the top leaves open" \
            in result.stdout
    log = (tmp_path / "func_slow.log").read_text()
    for driver in ["low_address[1]", "u_tributary1/clock_load/Y", "u_tributary1/u_spare.buffer\\[0\\]$_BUF_/Y"]:
        assert f"DRIVER {driver} 0" in log


def test_driver_with_load_without_parasitics_fails(tmp_path):
    result = run_check(tmp_path, "--modes", "func", top_netlist=CASE / "cpr_spare.v",
                       partition_netlist=CASE / "cpr_tributary_spare.v",
                       partition_spef=CASE / "cpr_tributary_spare_no_delayed.spef")

    assert result.returncode == 1
    for corner in ["slow", "fast"]:
        assert f"NOTE parasitics.func/{corner}: 6 drivers without parasitics have no load" in result.stdout
        assert (f"FAIL parasitics.func/{corner}: 2 drivers with a load have no parasitics"
                " (u_tributary0/delay_buffer/Y, u_tributary1/delay_buffer/Y)") in result.stdout
    assert "PASS setup/func/slow" in result.stdout


def test_missing_views_fail(tmp_path):
    result = run_check(tmp_path, "--modes", "func", partition_spef=tmp_path / "6_final.spef")

    assert result.returncode == 1
    assert f"FAIL inputs: {tmp_path / '6_final.spef'} does not exist" in result.stdout


def test_violation_behind_a_met_group_fails(tmp_path):
    result = run_check(tmp_path, "--modes", "two_groups")

    assert result.returncode == 1
    assert "FAIL setup/two_groups/slow: worst slack -" in result.stdout
    assert "FAIL setup/two_groups/fast: worst slack -" in result.stdout
