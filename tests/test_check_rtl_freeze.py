import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_rtl_freeze.py"


def run_check(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *args], cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_rtl_matches_record():
    result = run_check()
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith("RTL FREEZE PASS")


def test_changed_rtl_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    victim = sorted(rtl.glob("*.sv"))[0]
    victim.write_text(victim.read_text() + "\n")

    result = run_check("--rtl", str(rtl))

    assert result.returncode == 1
    assert result.stdout.startswith("RTL FREEZE FAIL")


def test_record_without_reason_fails(tmp_path):
    record = tmp_path / "freeze.csv"
    digest = run_check("--print-digest").stdout.strip()
    record.write_text(f"commit,digest,reason\nabc1234,{digest},\n")

    result = run_check("--record", str(record))

    assert result.returncode == 1
    assert "without digest or reason" in result.stdout
