import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks" / "ir"


def run_check(partition, top):
    command = [sys.executable, str(ROOT / "scripts" / "check_ir_sum.py"), "--partition", str(partition),
               "--top", str(top)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_sum_within_limit_passes():
    result = run_check(CASES / "partition.json", CASES / "top.json")

    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS ir_sum: partition 0.350% + top 1.810% = 2.160%" in result.stdout


def test_sum_over_limit_fails():
    result = run_check(CASES / "partition.json", CASES / "top_high.json")

    assert result.returncode == 1
    assert "FAIL ir_sum: partition 0.350% + top 2.120% = 2.470%" in result.stdout


def test_report_without_drop_fails():
    result = run_check(CASES / "partition.json", CASES / "top_without_ir.json")

    assert result.returncode == 1
    assert "FAIL report.cpr:" in result.stdout
    assert "ir_sum" not in result.stdout


def test_swapped_or_missing_reports_fail(tmp_path):
    result = run_check(CASES / "top.json", tmp_path / "report.json")

    assert result.returncode == 1
    assert "FAIL report.cpr_tributary: " in result.stdout and "wanted cpr_tributary" in result.stdout
    assert "FAIL report.cpr: cannot read" in result.stdout
