import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks" / "views"
ARCS = ["scan_in[0:1]:clk:setup_rising+hold_rising", "scan_out[0:1]:clk:rising_edge", "tdo:tck:rising_edge"]


def run_check(lib):
    command = [sys.executable, str(ROOT / "scripts" / "check_view_arcs.py"), "--lib", str(lib)]
    for arc in ARCS:
        command += ["--arc", arc]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_view_with_scan_arcs_passes():
    result = run_check(CASES / "with_scan.lib")

    assert result.returncode == 0, result.stdout + result.stderr
    assert "view_arcs with_scan.lib: 7 arcs checked" in result.stdout
    assert "VIEW ARCS PASS" in result.stdout


def test_functional_view_fails():
    result = run_check(CASES / "functional.lib")

    assert result.returncode == 1
    assert "scan_in[1] has no hold_rising arc from clk" in result.stdout
    assert "scan_out[0] has no rising_edge arc from clk" in result.stdout
    assert "tdo has no rising_edge arc from tck" in result.stdout
    assert "VIEW ARCS FAIL (7)" in result.stdout


def test_truncated_or_missing_view_fails(tmp_path):
    truncated = run_check(CASES / "truncated.lib")
    missing = run_check(tmp_path / "cpr_slow.lib")

    assert truncated.returncode == 1
    assert "has no closing brace" in truncated.stdout
    assert missing.returncode == 1
    assert "no such file" in missing.stdout


def test_choice_of_related_pin_or_edge():
    command = [sys.executable, str(ROOT / "scripts" / "check_view_arcs.py"), "--lib", str(CASES / "with_scan.lib"),
               "--arc", "scan_out[0:1]:tck|clk:falling_edge|rising_edge", "--arc", "tdo:clk:rising_edge|falling_edge"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)

    assert result.returncode == 1
    assert "scan_out" not in result.stdout.replace("view_arcs with_scan.lib: 3 arcs checked", "")
    assert "tdo has no rising_edge|falling_edge arc from clk" in result.stdout
