#!/usr/bin/env python3
"""Map of a routed level: macros and partitions, the sensor's clear regions and corridors, and the spares."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (16, 16, 16)
OUTLINE = (120, 120, 120)
MACRO = (70, 70, 90)
CELL = (45, 60, 45)
KEEPOUT = (40, 120, 230)
SPARE = (240, 60, 60)


def fail(reason):
    print(f"FAIL spare-map: {reason}")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    name = None
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    cells = []
    in_components = False
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", text)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif text.startswith("COMPONENTS"):
            in_components = True
        elif text.startswith("END COMPONENTS"):
            break
        elif in_components and text.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                fail(f"unread component line: {text[:80]}")
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((name, master, float(x) / units, float(y) / units, width, height))
    if units is None or die is None:
        fail(f"no units or die area in {path}")
    return tuple(value / units for value in die), cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--keepout", required=True, help="the level's .keepout file from its views")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file, sizes)
    boxes = [tuple(map(float, line.split())) for line in Path(args.keepout).read_text().splitlines() if line.strip()]
    if not boxes or any(len(box) != 4 for box in boxes):
        fail(f"unread keep-out file {args.keepout}")

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x1, y1, x2, y2, colour, minimum=1):
        left = int((x1 - die[0]) * scale)
        right = max(left + minimum, int((x2 - die[0]) * scale))
        top = height - max(int((y1 - die[1]) * scale) + minimum, int((y2 - die[1]) * scale))
        bottom = height - int((y1 - die[1]) * scale)
        for row in range(max(0, top), min(height, bottom)):
            start = row * width
            for column in range(max(0, left), min(width, right)):
                pixels[(start + column) * 3:(start + column) * 3 + 3] = bytes(colour)

    spares = 0
    for name, master, x, y, cell_width, cell_height in cells:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith("spare_"):
            continue
        large = cell_width * cell_height > 50
        fill(x, y, x + cell_width, y + cell_height, MACRO if large else CELL)
    for box in boxes:
        fill(*box, KEEPOUT, minimum=2)
    for name, master, x, y, cell_width, cell_height in cells:
        if name.startswith("spare_"):
            fill(x, y, x + cell_width, y + cell_height, SPARE, minimum=3)
            spares += 1
    fill(die[0], die[1], die[2], die[1] + 1 / scale, OUTLINE)
    fill(die[0], die[3] - 1 / scale, die[2], die[3], OUTLINE)
    fill(die[0], die[1], die[0] + 1 / scale, die[3], OUTLINE)
    fill(die[2] - 1 / scale, die[1], die[2], die[3], OUTLINE)
    write_png(args.out, width, height, pixels)
    print(f"spare-map: {spares} spares and {len(boxes)} keep-out regions drawn in {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
