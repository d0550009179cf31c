#!/usr/bin/env python3
"""Check that a Liberty timing view has the arcs that the chip needs."""

import argparse
import re
import sys
from pathlib import Path


def groups(text, kind):
    found = []
    for match in re.finditer(r'\b' + kind + r'\s*\(\s*"?([^")\s]*)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"{kind} {match.group(1)} has no closing brace")
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def arcs(body):
    found = set()
    for _, timing in groups(body, "timing"):
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', timing)
        kind = re.search(r'timing_type\s*:\s*"?([^";\s]+)"?', timing)
        found.add((related.group(1) if related else "", kind.group(1) if kind else "combinational"))
    return found


def expand(ports):
    match = re.fullmatch(r'([^\[]+)\[(\d+):(\d+)\]', ports)
    if not match:
        return [ports]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--arc", action="append", required=True,
                        help="PORTS:RELATED:TYPE[+TYPE], each of RELATED and TYPE with | between choices,"
                             " e.g. scan_in[0:35]:clk:setup_rising+hold_rising")
    args = parser.parse_args()

    failures = 0
    for lib in args.lib:
        if not lib.is_file():
            print(f"FAIL view_arcs {lib}: no such file")
            failures += 1
            continue
        text = lib.read_text()
        if not re.search(r'\bcell\s*\(', text):
            print(f"FAIL view_arcs {lib}: no cell group")
            failures += 1
            continue
        try:
            pins = dict(groups(text, "pin"))
        except ValueError as error:
            print(f"FAIL view_arcs {lib}: {error}")
            failures += 1
            continue
        checked = 0
        for entry in args.arc:
            fields = entry.split(":")
            if len(fields) < 3:
                print(f"FAIL view_arcs: cannot read --arc {entry}")
                failures += 1
                continue
            kinds = fields[-1].split("+")
            related = fields[-2]
            ports = ":".join(fields[:-2])
            for port in expand(ports):
                if port not in pins:
                    print(f"FAIL view_arcs {lib.name}: no pin {port}")
                    failures += 1
                    continue
                found = arcs(pins[port])
                for kind in kinds:
                    checked += 1
                    wanted = {(pin, choice) for pin in related.split("|") for choice in kind.split("|")}
                    if not wanted & found:
                        print(f"FAIL view_arcs {lib.name}: {port} has no {kind} arc from {related}")
                        failures += 1
        print(f"view_arcs {lib.name}: {checked} arcs checked")

    print("VIEW ARCS PASS" if failures == 0 else f"VIEW ARCS FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
