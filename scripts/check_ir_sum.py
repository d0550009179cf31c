import argparse
import json
import sys
from pathlib import Path

# LIMIT
# Specification, section Power: at most 3% per rail at 1.25 times the
# measured power. Static drop is linear in current, so the two levels'
# drops at the measured power must add up to at most 3% / 1.25 = 2.4%.
IR_LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["cpr_tributary", "cpr"]

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def level_drop(level, path):
    """Return the worst rail's drop in percent from a level's sign-off report, or None."""
    try:
        result = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        report(False, f"report.{level}", f"cannot read {path} ({error})")
        return None
    name = result.get("name", "")
    if name != level and not name.startswith(f"{level}-"):
        report(False, f"report.{level}", f"{path} is the report of '{name}', wanted {level}")
        return None
    check = result.get("checks", {}).get("ir")
    if "ir" in result.get("not_run", []) or check is None:
        report(False, f"report.{level}", f"{path} has no ir check (verdict {result.get('verdict')})")
        return None
    drop = result.get("figures", {}).get("ir_drop_pct")
    if drop is None:
        drop = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(drop, (int, float)):
        report(False, f"report.{level}", f"{path} gives no ir_drop_pct (ir check {check.get('status')})")
        return None
    print(f"NOTE {level}: {drop:.3f}% of the supply on its worst rail, ir check {check.get('status')}, from {path}")
    return float(drop)


def main():
    parser = argparse.ArgumentParser(description="Add the two levels' static IR drop and hold it to the block's limit.")
    parser.add_argument("--partition", default=ROOT / "build" / "signoff" / "cpr_tributary" / "report.json",
                        help="the partition's sign-off report.json")
    parser.add_argument("--top", default=ROOT / "build" / "signoff" / "cpr" / "report.json",
                        help="the top's sign-off report.json")
    arguments = parser.parse_args()

    # Each level's report gives only its worst rail, so the sum can overstate
    # a rail's drop, never understate it.
    drops = [level_drop(level, path) for level, path in zip(LEVELS, [arguments.partition, arguments.top])]
    if None not in drops:
        total = sum(drops)
        limit = IR_LIMIT_PCT / LOAD_FACTOR
        report(total <= limit, "ir_sum",
               f"partition {drops[0]:.3f}% + top {drops[1]:.3f}% = {total:.3f}% at the measured power"
               f" ({total * LOAD_FACTOR:.3f}% at {LOAD_FACTOR} times) against {limit:.2f}%"
               f" ({IR_LIMIT_PCT:.0f}% at {LOAD_FACTOR} times)")

    if failures:
        print(f"IR SUM CHECK FAILED: {len(failures)} findings")
        sys.exit(1)
    print("IR SUM CHECK PASSED")


main()
