#!/usr/bin/env python3
"""Draws the file that flow/scripts/detour_dump.tcl writes as a PNG: the die
in white, macros in grey, the guides of detoured signal nets in red and of
detoured clock nets in blue.

    python3 scripts/plot_detours.py DUMP PNG [--scale PIXELS_PER_UM]
"""
import argparse
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=2.0)
    args = parser.parse_args()
    die = None
    boxes = []
    count = None
    with open(args.dump) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die" and len(fields) == 5:
                die = [float(v) for v in fields[1:]]
            elif fields[0] == "macro" and len(fields) == 5:
                boxes.append(((170, 170, 170), [float(v) for v in fields[1:]]))
            elif fields[0] == "guide" and len(fields) == 7:
                colour = (30, 60, 230) if fields[1] == "CLOCK" else (220, 30, 30)
                boxes.append((colour, [float(v) for v in fields[3:]]))
            elif fields[0] == "count" and len(fields) == 3:
                count = (int(fields[1]), int(fields[2]))
            else:
                sys.exit(f"{args.dump}:{number}: unparsed line: {line.strip()}")
    if die is None or count is None:
        sys.exit(f"{args.dump}: no die or no count line")
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    rows = [[255] * (3 * width) for _ in range(height)]
    for colour, (x0, y0, x1, y1) in boxes:
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = rows[height - 1 - y]
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                row[3 * x:3 * x + 3] = colour
    write_png(args.png, width, height, rows)
    print(f"{args.png}: {width} by {height} pixels, {count[0]} detoured nets, {count[1]} clock nets")


if __name__ == "__main__":
    main()
