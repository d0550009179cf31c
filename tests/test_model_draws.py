import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run_script(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "model_draws.py"), *arguments]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_too_few_draws_fail(tmp_path):
    out = tmp_path / "draws.csv"
    result = run_script("--draws", "3", "--out", str(out))

    assert result.returncode == 2
    assert "at least 4 draws a case are needed" in result.stderr
    assert not out.exists()


def test_no_process_fails(tmp_path):
    out = tmp_path / "draws.csv"
    result = run_script("--jobs", "0", "--out", str(out))

    assert result.returncode == 2
    assert "at least one process is needed" in result.stderr
    assert not out.exists()
