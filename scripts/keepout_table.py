#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_keepout import PROJECT_DIR, LefError, keep_out_box, read_macro  # noqa: E402

# DEF orientation, its name in OpenDB, and the box (x1, y1, x2, y2) of a rectangle of the block once
# the block of width w and height h is placed that way, before its offset.
ORIENTATIONS = {
    "N": ("R0", lambda x1, y1, x2, y2, w, h: (x1, y1, x2, y2)),
    "FS": ("MX", lambda x1, y1, x2, y2, w, h: (x1, h - y2, x2, h - y1)),
    "FN": ("MY", lambda x1, y1, x2, y2, w, h: (w - x2, y1, w - x1, y2)),
    "S": ("R180", lambda x1, y1, x2, y2, w, h: (w - x2, h - y2, w - x1, h - y1)),
}


def placements(path, master):
    """Instance name, x, y and DEF orientation of each component of the master, in DEF units."""
    units = None
    found = []
    statement = ""
    in_components = False
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) > 2 and words[0] == "-" and words[2] == master:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if not match:
                    raise LefError(f"{words[1]} is not placed")
                found.append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))
    if units is None:
        raise LefError(f"no UNITS in {path}")
    return units, found


def main():
    parser = argparse.ArgumentParser(
        description="Prints the keep-out of every placed partition in the coordinates of the top.")
    parser.add_argument("def_file", type=Path, help="the top's final DEF")
    parser.add_argument("--lef", type=Path, required=True, help="the partition's abstract LEF, for its size")
    parser.add_argument("--master", default="pdcch_part")
    parser.add_argument("--config", type=Path, default=PROJECT_DIR / "flow/pdcch_part/config.mk")
    arguments = parser.parse_args()
    try:
        size, _ = read_macro(arguments.lef, arguments.master)
        width, height = (value / 1000 for value in size)
        box = keep_out_box(arguments.config)
        units, found = placements(arguments.def_file, arguments.master)
        if not found:
            raise LefError(f"no instance of {arguments.master} in {arguments.def_file}")
        print("| instance | orientation | x1 (um) | y1 (um) | x2 (um) | y2 (um) |")
        print("| --- | --- | --- | --- | --- | --- |")
        for name, x, y, orientation in sorted(found):
            if orientation not in ORIENTATIONS:
                raise LefError(f"{name} has orientation {orientation}")
            label, turn = ORIENTATIONS[orientation]
            x1, y1, x2, y2 = turn(*box, width, height)
            corners = (x / units + x1, y / units + y1, x / units + x2, y / units + y2)
            print(f"| {name} | {label} | " + " | ".join(f"{value:.3f}" for value in corners) + " |")
    except (LefError, OSError, ValueError) as error:
        print(f"FAIL keepout_table: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
