#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_keepout import PART, corridor_height, placements, top_regions  # noqa: E402
from layout_files import ODB_NAMES, SCALE, LayoutError, read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Prints the sensor box of every placed partition and the two sensor corridors in the "
                    "coordinates of the top.")
    parser.add_argument("def_file", type=Path, help="the top's final DEF")
    parser.add_argument("--lef", type=Path, required=True, help="the partition's abstract LEF, for its size")
    parser.add_argument("--corridor", type=float, help="SENSOR_CORRIDOR in um, else from the top's config.mk")
    arguments = parser.parse_args()
    try:
        size = read_lef([arguments.lef], [PART], shapes=False)[PART].size
        layout = read_def(arguments.def_file)
        boxes, regions = top_regions(layout, size, corridor_height(arguments.corridor))
        orients = {copy.name: ODB_NAMES[copy.orient] for copy in placements(layout)}
        print("| keep-out | orientation | x1 (um) | y1 (um) | x2 (um) | y2 (um) |")
        print("| --- | --- | --- | --- | --- | --- |")
        rows = [(name, orients[name], box) for name, box in boxes]
        rows += [(name, "", rect) for name, rect in regions if name.endswith("corridor")]
        for name, orient, rect in rows:
            print(f"| {name} | {orient} | " + " | ".join(f"{value / SCALE:.3f}" for value in rect) + " |")
    except (LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL keepout_table: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
