#!/usr/bin/env python3
"""Compare the RTL with the digest recorded at the last approved change."""

import argparse
import csv
import hashlib
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def rtl_digest(folder):
    digest = hashlib.sha256()
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.suffix in {".sv", ".v", ".svh"})
    if not files:
        raise ValueError(f"no RTL files under {folder}")
    for path in files:
        digest.update(path.relative_to(folder).as_posix().encode() + b"\0")
        digest.update(path.read_bytes() + b"\0")
    return digest.hexdigest(), len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--record", type=Path, default=ROOT / "runs" / "rtl_freeze.csv")
    parser.add_argument("--print-digest", action="store_true")
    args = parser.parse_args()

    digest, count = rtl_digest(args.rtl)
    if args.print_digest:
        print(digest)
        return 0

    with open(args.record, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or any(not row.get("digest") or not row.get("reason") for row in rows):
        print(f"RTL FREEZE FAIL record {args.record} has no rows or a row without digest or reason")
        return 1

    last = rows[-1]
    if digest != last["digest"]:
        print(f"RTL FREEZE FAIL {count} files digest {digest} differ from the last recorded change "
              f"({last['commit']}, {last['digest']}); record the change with its reason")
        return 1
    print(f"RTL FREEZE PASS {count} files match the change recorded at {last['commit']} ({last['reason']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
