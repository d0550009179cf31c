import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def tracked_files(root):
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True)
    return [root / name for name in listing.stdout.decode().split("\0") if name]


def restore(root, record_path, files):
    record = {}
    if record_path.is_file():
        record = json.loads(record_path.read_text())

    restored = 0
    updated = {}
    for path in files:
        if not path.is_file() or path.is_symlink():
            continue
        name = str(path.relative_to(root))
        content = digest(path)
        previous = record.get(name)
        if previous and previous["sha256"] == content:
            if path.stat().st_mtime_ns != previous["mtime_ns"]:
                os.utime(path, ns=(previous["mtime_ns"], previous["mtime_ns"]))
                restored += 1
            updated[name] = previous
        else:
            updated[name] = {"sha256": content, "mtime_ns": path.stat().st_mtime_ns}

    record_path.parent.mkdir(parents=True, exist_ok=True)
    temporary = record_path.with_suffix(".tmp")
    temporary.write_text(json.dumps(updated, indent=0, sort_keys=True))
    temporary.replace(record_path)
    return restored


def main():
    parser = argparse.ArgumentParser(description="Give every tracked file whose content is unchanged the date it had "
                                                 "when that content was first seen, so that a fresh checkout reruns "
                                                 "only the flow stages whose inputs changed.")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--record", required=True, type=Path, help="JSON file of contents and dates, kept in the build folder")
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    restored = restore(root, arguments.record, tracked_files(root))
    if restored:
        print(f"restore_dates: {restored} files given back the dates of their content", file=sys.stderr)


if __name__ == "__main__":
    main()
