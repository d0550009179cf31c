#!/usr/bin/env python3
"""Write a sign-off run's main figures into runs/signoff.csv.

The sign-off check 'record' compares a run's figures with this file. The
rows of a level are replaced by the same figures from the run's
report.json; a figure that the report lacks stops the script, so a row is
never left stale or dropped in silence.

    python3 scripts/record_figures.py LEVEL build/signoff/LEVEL/report.json
"""
import csv
import json
import sys
from pathlib import Path

RECORD = Path(__file__).resolve().parent.parent / "runs" / "signoff.csv"


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    level, report = argv[1], Path(argv[2])
    figures = json.loads(report.read_text())["figures"]
    with RECORD.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    names = [row["figure"] for row in rows if row["name"] == level]
    if not names:
        sys.exit(f"record_figures: {RECORD} has no rows for {level}")
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"record_figures: {report} lacks {', '.join(missing)}")
    for row in rows:
        if row["name"] == level:
            value = figures[row["figure"]]
            row["value"] = f"{value:g}" if isinstance(value, float) else str(value)
    with RECORD.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record_figures: {len(names)} figures of {level} from {report}")


if __name__ == "__main__":
    main(sys.argv)
